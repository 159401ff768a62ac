ctx.addClock("clk_eth", 166.0)
ctx.addClock("clk_hk", 66.0)
