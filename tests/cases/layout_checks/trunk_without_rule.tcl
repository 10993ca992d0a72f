# the partition's clock root net off the trunk rule
[[ord::get_db_block] findNet clknet_0_clk_core] setNonDefaultRule NULL
