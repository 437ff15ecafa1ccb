# ============================================================================
# ooc_clocks.py : nextpnr clock targets for the transport OOC run
# ============================================================================
# each clock a third above its rate
targets = {"core_clk": 125, "eth_tx_clk": 167, "eth_rx_clk": 167}

for name, mhz in targets.items():
    if name not in ctx.nets:
        raise RuntimeError(f"clock net {name} not in the netlist")
    ctx.addClock(name, mhz)
