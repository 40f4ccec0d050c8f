# expect: unconstrained endpoints
delete_clock [get_clocks clk]
