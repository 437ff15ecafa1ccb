# ============================================================================
# floorplan.py : port placement regions for nextpnr-ecp5
# ============================================================================
#
# Run by nextpnr-ecp5 --pre-place. The ctx object is given by nextpnr.

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Tile rectangles (x0, y0, x1, y1), inclusive. Neighbouring port regions
# overlap by 14 columns and 11 rows so that the shared units and the placer
# keep some freedom at the seams. The link's receive side keeps a strip by
# its pins on the left edge, because its 150 MHz paths fail when port 1
# pushes it towards the middle.
REGIONS = {
    "port0":   (1, 1, 69, 52),
    "port1":   (18, 42, 69, 93),
    "port2":   (56, 1, 125, 52),
    "port3":   (56, 42, 125, 93),
    "link_rx": (1, 44, 24, 93),
}

LINK_RX_UNITS = ("host_link.rx_link.", "host_link.rx_phy.")

# The RGMII side of each transport unit runs on the PHY clocks and stays
# free, so that it can sit by its pins.
FREE_UNITS = ("xport_unit.mac_tx", "xport_unit.mac_rx", "xport_unit.rgmii_tx",
              "xport_unit.rgmii_rx", "xport_unit.port_mac_sync")


def region_of(name):
    if name.startswith(LINK_RX_UNITS):
        return "link_rx"
    if not name.startswith("ports["):
        return None
    index = int(name[6:name.index("]")])
    rest = name[name.index("]") + 2:]
    if not rest.startswith("engine."):
        return None
    if any(rest[len("engine."):].startswith(unit) for unit in FREE_UNITS):
        return None
    return "port%d" % index


def cell_mode(cell):
    for key, value in cell.params:
        if str(key) == "MODE":
            return str(value)
    return None


def users_of(net):
    # the user iterator of the Python bindings cannot be used in a for loop
    iterator = net.users.__iter__()
    cells = []
    while True:
        try:
            cells.append(next(iterator).cell)
        except StopIteration:
            return cells


def neighbours_of(cell):
    # the cells that drive its inputs and the cells that load its outputs
    found = []
    for port_name, port in cell.ports:
        net = port.net
        if net is None:
            continue
        driver = net.driver.cell
        if driver is not None and driver.name == cell.name:
            found += [user for user in users_of(net) if user is not None]
        elif driver is not None:
            found.append(driver)
    return found


def chain_of(cell):
    # The packer can rename carry cells, so a whole chain is found through its
    # carry nets and placed with the cells it connects to.
    chain, pending = [], [cell]
    seen = {cell.name}
    while pending:
        member = pending.pop()
        chain.append(member)
        for port_name, port in member.ports:
            if str(port_name) not in ("FCI", "FCO") or port.net is None:
                continue
            net = port.net
            for neighbour in [net.driver.cell] + users_of(net):
                if neighbour is not None and neighbour.name not in seen \
                        and cell_mode(neighbour) == "CCU2":
                    seen.add(neighbour.name)
                    pending.append(neighbour)
    return chain


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A cell is constrained only when its own name, where it names a region, and
# every neighbour that names one agree on a single region. A cell that serves
# two regions is left free, so that a gate shared or misnamed by synthesis
# cannot pull a path through the wrong port.

for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

# the cell iterator of the Python bindings cannot be used in a comprehension
cells, named = [], {}
for name, cell in ctx.cells:
    cells.append((str(name), cell))
    named[str(name)] = region_of(str(name))

counts = {region: 0 for region in REGIONS}
shared = []
chained = set()
for name, cell in cells:
    if cell_mode(cell) == "CCU2":
        if name in chained:
            continue
        chain = chain_of(cell)
        members = {member.name for member in chain}
        chained.update(members)
        regions = {named.get(str(member.name)) for member in chain}
        regions |= {named.get(str(neighbour.name)) for member in chain
                    for neighbour in neighbours_of(member) if neighbour.name not in members}
        regions.discard(None)
        if len(regions) > 1:
            shared.append(name)
        if len(regions) != 1:
            continue
        region = regions.pop()
        for member in chain:
            ctx.constrainCellToRegion(member.name, region)
            counts[region] += 1
        continue
    region = named[name]
    if region is None:
        continue
    regions = {named.get(str(neighbour.name)) for neighbour in neighbours_of(cell)}
    regions.discard(None)
    if regions - {region}:
        shared.append(name)
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1

# logic and block RAM sites of each region, shared ones counted in each
sites = {region: {"TRELLIS_COMB": 0, "DP16KD": 0} for region in REGIONS}
for bel in ctx.getBels():
    bel_type = str(ctx.getBelType(bel))
    if bel_type not in ("TRELLIS_COMB", "DP16KD"):
        continue
    location = ctx.getBelLocation(bel)
    for region, (x0, y0, x1, y1) in REGIONS.items():
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            sites[region][bel_type] += 1

for region, count in counts.items():
    print("floorplan: region %s %s holds %d cells, has %d LUT sites and %d block RAMs"
          % (region, REGIONS[region], count, sites[region]["TRELLIS_COMB"],
             sites[region]["DP16KD"]))
print("floorplan: %d cells or carry chains serve more than one region and are left free"
      % len(shared))
for name in sorted(shared)[:20]:
    print("floorplan: left free %s" % name)
if min(counts.values()) == 0:
    raise SystemExit("floorplan: a region is empty, cell names have changed")
