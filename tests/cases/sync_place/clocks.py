ctx.addClock("clk_a", 80)
ctx.addClock("clk_b", 100)
