# ============================================================================
# ooc_clocks.py : nextpnr clock targets for the counters OOC run
# ============================================================================
# core_clk a third above 93.75 MHz, each receive clock a third above 125 MHz
targets = {"core_clk": 125}
for port in range(4):
    targets[f"eth_rx_clk[{port}]"] = 167

for name, mhz in targets.items():
    if name not in ctx.nets:
        raise RuntimeError(f"clock net {name} not in the netlist")
    ctx.addClock(name, mhz)
