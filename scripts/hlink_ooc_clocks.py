# ============================================================================
# hlink_ooc_clocks.py : nextpnr clock targets for the link OOC runs
# ============================================================================
# The RX FIFO read side runs on core_clk, whose OOC target is 125 MHz. Every
# other clock takes the --freq target.
if "core_clk" in ctx.nets:
    ctx.addClock("core_clk", 125)
