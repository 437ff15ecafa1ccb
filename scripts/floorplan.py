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


def chain_of(cell):
    # Carry cells are renamed by the packer, so a whole chain is found through
    # its carry nets and placed by the names of the nets it touches.
    chain, pending = [], [cell]
    seen = {cell.name}
    while pending:
        member = pending.pop()
        chain.append(member)
        for port_name, port in member.ports:
            if str(port_name) not in ("FCI", "FCO") or port.net is None:
                continue
            net = port.net
            neighbours = [net.driver.cell] + users_of(net)
            for neighbour in neighbours:
                if neighbour is not None and neighbour.name not in seen \
                        and cell_mode(neighbour) == "CCU2":
                    seen.add(neighbour.name)
                    pending.append(neighbour)
    return chain


def chain_region(chain):
    votes = {}
    for member in chain:
        for port_name, port in member.ports:
            if port.net is None:
                continue
            net = port.net
            names = [str(net.name)]
            if net.driver.cell is not None:
                names.append(str(net.driver.cell.name))
            names += [str(user.name) for user in users_of(net) if user is not None]
            for name in names:
                region = region_of(name)
                if region is not None:
                    votes[region] = votes.get(region, 0) + 1
    if not votes:
        return None
    return max(votes, key=votes.get)


for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

counts = {region: 0 for region in REGIONS}
chained = set()
for name, cell in ctx.cells:
    if cell_mode(cell) == "CCU2":
        if name in chained:
            continue
        chain = chain_of(cell)
        chained.update(member.name for member in chain)
        region = chain_region(chain)
        if region is None:
            continue
        for member in chain:
            ctx.constrainCellToRegion(member.name, region)
            counts[region] += 1
        continue
    region = region_of(name)
    if region is None:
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
if min(counts.values()) == 0:
    raise SystemExit("floorplan: a region is empty, cell names have changed")
