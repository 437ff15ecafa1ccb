# ============================================================================
# test_floorplan.py : port regions of the nextpnr pre-place script
# ============================================================================

import runpy
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "floorplan.py"


# ----------------------------------------------------------------------------
# Stand-in for the nextpnr Python context
# ----------------------------------------------------------------------------
class Net:
    def __init__(self, name):
        self.name = name
        self.driver = PortRef(None)
        self.users = []


class PortRef:
    def __init__(self, cell):
        self.cell = cell


class Port:
    def __init__(self, net):
        self.net = net


class Cell:
    def __init__(self, name, mode=None):
        self.name = name
        self.type = "TRELLIS_COMB"
        self.params = [("MODE", mode)] if mode else []
        self.ports = []

    def drive(self, port_name, net):
        net.driver = PortRef(self)
        self.ports.append((port_name, Port(net)))

    def use(self, port_name, net):
        net.users.append(PortRef(self))
        self.ports.append((port_name, Port(net)))


class Context:
    def __init__(self, cells):
        self.cells = [(cell.name, cell) for cell in cells]
        self.regions = {}
        self.placed = {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def getBels(self):
        return []

    def constrainCellToRegion(self, cell, region):
        assert region in self.regions
        assert cell not in self.placed
        self.placed[cell] = region


def one_cell_per_port():
    return [Cell(f"ports[{port}].engine.desc_unit.engine.step_TRELLIS_FF_Q") for port in range(4)] + \
        [Cell("host_link.rx_link.deframe.word_q_TRELLIS_FF_Q")]


def run(cells):
    ctx = Context(cells)
    runpy.run_path(str(SCRIPT), init_globals={"ctx": ctx})
    return ctx


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def test_port_units_go_to_their_region():
    cells = one_cell_per_port() + [
        Cell("ports[2].engine.rob_unit.retire_slot_TRELLIS_FF_Q"),
        Cell("ports[1].engine.xport_unit.gbn.timer_LUT4_Z"),
    ]
    ctx = run(cells)
    assert ctx.placed["ports[2].engine.rob_unit.retire_slot_TRELLIS_FF_Q"] == "port2"
    assert ctx.placed["ports[1].engine.xport_unit.gbn.timer_LUT4_Z"] == "port1"
    for port in range(4):
        assert ctx.placed[f"ports[{port}].engine.desc_unit.engine.step_TRELLIS_FF_Q"] == f"port{port}"


def test_mac_side_and_shared_units_stay_free():
    cells = one_cell_per_port() + [
        Cell("ports[0].engine.xport_unit.mac_tx.state_TRELLIS_FF_Q"),
        Cell("ports[3].engine.xport_unit.rgmii_rx.data$IOL"),
        Cell("ports[2].port_link_epoch_TRELLIS_FF_Q"),
        Cell("host_link.tx_link.crc_LUT4_Z"),
    ]
    ctx = run(cells)
    for name in ("ports[0].engine.xport_unit.mac_tx.state_TRELLIS_FF_Q",
                 "ports[3].engine.xport_unit.rgmii_rx.data$IOL",
                 "ports[2].port_link_epoch_TRELLIS_FF_Q", "host_link.tx_link.crc_LUT4_Z"):
        assert name not in ctx.placed


def test_renamed_carry_chain_follows_its_logic():
    first = Cell("$nextpnr_CCU2C_7$CCU2_COMB0", "CCU2")
    second = Cell("$nextpnr_CCU2C_7$CCU2_COMB1", "CCU2")
    carry = Net("$nextpnr_CCU2C_7$CCU2_FCI_INT")
    first.drive("FCO", carry)
    second.use("FCI", carry)
    source = Cell("ports[3].engine.split_unit.length_TRELLIS_FF_Q")
    operand = Net("$abc$1234$new_n5")
    source.drive("Q", operand)
    first.use("A", operand)
    ctx = run(one_cell_per_port() + [first, second, source])
    assert ctx.placed[first.name] == "port3"
    assert ctx.placed[second.name] == "port3"


def test_cell_named_for_one_port_serving_another_stays_free(capsys):
    # a gate named after port 1's moderation unit between two of port 0's registers
    source = Cell("ports[0].engine.split_unit.cut_length_TRELLIS_FF_Q")
    gate = Cell("ports[1].engine.desc_unit.moderator.timer_LUT4_Z")
    sink = Cell("ports[0].engine.desc_unit.engine.reads.count_TRELLIS_FF_Q")
    into, out = Net("ports[0].engine.split_unit.cut_length"), Net("$abc$812$new_n4")
    source.drive("Q", into)
    gate.use("A", into)
    gate.drive("Z", out)
    sink.use("DI", out)
    ctx = run(one_cell_per_port() + [source, gate, sink])
    assert gate.name not in ctx.placed
    # the registers on either side see port 1 in the gate's name and are freed too
    assert source.name not in ctx.placed
    assert sink.name not in ctx.placed
    assert "3 cells or carry chains serve more than one region" in capsys.readouterr().out


def test_cell_driven_from_another_port_stays_free():
    source = Cell("ports[2].engine.rob_unit.retire_slot_TRELLIS_FF_Q")
    gate = Cell("ports[3].engine.pack_unit.shift_LUT4_Z")
    net = Net("$abc$77$new_n9")
    source.drive("Q", net)
    gate.use("B", net)
    ctx = run(one_cell_per_port() + [source, gate])
    assert gate.name not in ctx.placed
    assert source.name not in ctx.placed


def test_shared_bus_keeps_its_loads_in_their_ports():
    router = Cell("completion_router.write_data_TRELLIS_FF_Q")
    bus = Net("completion_router.write_data")
    router.drive("Q", bus)
    loads = [Cell(f"ports[{port}].engine.rob_unit.write_q_TRELLIS_FF_Q") for port in range(4)]
    for load in loads:
        load.use("DI", bus)
    ctx = run(one_cell_per_port() + [router] + loads)
    assert router.name not in ctx.placed
    for port, load in enumerate(loads):
        assert ctx.placed[load.name] == f"port{port}"


def test_carry_chain_between_two_ports_stays_free():
    first = Cell("$nextpnr_CCU2C_9$CCU2_COMB0", "CCU2")
    second = Cell("$nextpnr_CCU2C_9$CCU2_COMB1", "CCU2")
    carry = Net("$nextpnr_CCU2C_9$CCU2_FCI_INT")
    first.drive("FCO", carry)
    second.use("FCI", carry)
    sources = []
    for port, member in ((2, first), (3, second)):
        source = Cell(f"ports[{port}].engine.split_unit.offset_TRELLIS_FF_Q")
        operand = Net(f"$abc${port}$new_n1")
        source.drive("Q", operand)
        member.use("A", operand)
        sources.append(source)
    ctx = run(one_cell_per_port() + [first, second] + sources)
    assert first.name not in ctx.placed
    assert second.name not in ctx.placed


def test_regions_lie_inside_the_fabric():
    ctx = run(one_cell_per_port())
    assert sorted(ctx.regions) == ["link_rx", "port0", "port1", "port2", "port3"]
    assert ctx.placed["host_link.rx_link.deframe.word_q_TRELLIS_FF_Q"] == "link_rx"
    for x0, y0, x1, y1 in ctx.regions.values():
        assert 1 <= x0 < x1 <= 125
        assert 1 <= y0 < y1 <= 93


def test_renamed_hierarchy_fails():
    cells = [Cell(f"port_engines[{port}].desc_unit.step_TRELLIS_FF_Q") for port in range(4)] + \
        [Cell("host_link.rx_link.deframe.word_q_TRELLIS_FF_Q")]
    with pytest.raises(SystemExit, match="region is empty"):
        run(cells)


def test_missing_port_fails():
    with pytest.raises(SystemExit, match="region is empty"):
        run(one_cell_per_port()[1:])


def test_missing_link_side_fails():
    with pytest.raises(SystemExit, match="region is empty"):
        run(one_cell_per_port()[:4])
