# one partition's clock root cut from an inv_8 to an inv_1
replace_cell u_beam0/clkbuf_0_clk_core sg13g2_inv_1
