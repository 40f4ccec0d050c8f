yosys -import

source $::env(FLOW_DIR)/config.tcl
set config [read_config $::env(CONFIG)]
set top [dict get $config top]
set out $::env(OUT_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner libraries, flops from LVT
set vt_libs {}
foreach vt {LVT RVT SLVT} {
  lappend vt_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram7_64x28.lib $lib_dir/fakeregfile_128x64.lib]

# DFFHQx4 has no scan equivalent, so every flop must map to DFFHQN
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach lib [concat $vt_libs $macro_libs] {
  lappend liberty_args -liberty $lib
}

# kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$vt_libs {*}$macro_libs

# sources
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach module [dict get $config blackboxes] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SOURCES)
setattr -unset init

hierarchy -check -top $top

# drop the black boxes' localparams, which netlist readers reject
foreach module [dict get $config blackboxes] {
  set dumped [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dumped] {
    setparam -unset $name t:$module
  }
}

# coarse synth steps without memory widening, which gave array registers the
# names of other bits. each step goes through the yosys command because Tcl's
# proc shadows the Yosys pass.
yosys proc
yosys check
yosys flatten
yosys opt_expr
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff
yosys fsm
yosys opt
yosys wreduce
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt
yosys memory -nomap -nowiden
yosys opt_clean
# with lcu, the carry networks of adders and compares ($alu, $lcu and $macc
# cells only) map to the named parallel-prefix network of Yosys's choices
# library in place of the generic Brent-Kung one. the path unit's compares of
# the scores with bound7, and the running sums behind them, were 25 cells
# deep at 9aac7de and missed setup by 41.3 ps after routing. the selection
# keeps the flops' mapping: the map applied to every cell turned 242 flops
# with a synchronous reset and an enable into flops with the reset in logic.
if {[dict exists $config lcu]} {
  techmap -map +/techmap.v -map +/choices/[dict get $config lcu].v {t:$alu} {t:$lcu} {t:$macc}
}
synth -top $top -flatten -noabc -run fine:
opt -purge

# name cells after the wires they drive, to keep the RTL register names
renames -wire

# flops, then logic
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero
abc -script $::env(FLOW_DIR)/abc.script -D [dict get $config clock_period_ps] \
  {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noexpr -nohex -nodec $out/synth.v
