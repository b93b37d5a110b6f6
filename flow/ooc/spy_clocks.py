# Spy buffer clocks a third above their own
ctx.addClock("link_clk", 96)
ctx.addClock("sram_clk", 134)
