proc read_config {path} {
  set config [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set equals [string first = $line]
    dict set config [string trim [string range $line 0 $equals-1]] \
      [string trim [string range $line $equals+1 end]]
  }
  close $handle
  return $config
}
