# one partition's clock root 1 ns slower
set_assigned_delay -cell -from u_beam3/clkbuf_0_clk_core/A -to u_beam3/clkbuf_0_clk_core/Y 1.0
