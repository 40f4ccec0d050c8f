# expect: an SDC command matches nothing
set_input_delay 100 -clock clk [get_ports no_such_port]
