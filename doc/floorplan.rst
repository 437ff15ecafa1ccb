.. ============================================================================
.. floorplan.rst : floorplan of the adapter on the LFE5U-85F
.. ============================================================================

=========
Floorplan
=========

1 Placement
===========

The design is placed by nextpnr-ecp5's static placer with one placement
region per port and one for the link's receive side, set by the pre-place
script ``scripts/floorplan.py``. The pin plan fixes where each interface
meets the fabric, and the regions keep each port's units together near its
block RAM rows. The device is 126 tiles wide (x, left to right) and 95
tiles high (y, top to bottom), with block RAM rows at y = 22, 46, 70 and
82.

Synthesis keeps each port engine (``ports[N].engine``) as a module of its
own and flattens everything else. Yosys therefore never shares or merges
logic of two ports, and every cell of a port engine carries the engine's
instance path in the netlist that nextpnr reads. The script constrains a
cell to a region when its name lies under that region's units and no cell
that drives it or loads it lies under another region's units. A cell or
carry chain that serves two regions is left free, and the script prints
how many there are. Both rules are needed because the whole design used to
be flattened, and Yosys then named gates shared by two ports after either
of them, so that the name-only script put the worst core_clk path of the
release through another port's region (Section 3).

The interfaces are fixed at the edges as given in the following table
(pin and bank plan, Section 1).

==========================  ==========  ======================
Interface                   Side, bank  Tiles
==========================  ==========  ======================
Link receive                left, 6     x = 0, y = 47 to 92
Link transmit and sideband  right, 2    x = 126, y = 17 to 44
RGMII ports 0 and 1         left, 7     x = 0, y = 11 to 47
RGMII ports 2 and 3         right, 3    x = 126, y = 47 to 92
Reference clock and LEDs    top, 1      y = 0
Configuration flash         bottom, 8   y = 95
==========================  ==========  ======================

The regions are given in the following table, in tiles, with both corners
included. Neighbouring port regions overlap by 14 columns and 11 rows, so
that the shared units and the placer keep some freedom at the seams. The
script prints the cells it constrains and the sites of each region, and the
table gives the figures for the netlist of commit 2999e16, in which no cell
serves two regions. Sites in an overlap are counted in every region that
holds them, and the cells are the packed logic and flip-flop cells.

=========  ==========  ========  ==========  =========  =====  ==============================================
Region     x           y         Cells       LUT sites  EBR    Units
=========  ==========  ========  ==========  =========  =====  ==============================================
port0      1 to 69     1 to 52   23,289      25,568     58     ``ports[0].engine``
port1      18 to 69    42 to 93  23,553      19,968     66     ``ports[1].engine``
port2      56 to 125   1 to 52   23,566      25,944     56     ``ports[2].engine``
port3      56 to 125   42 to 93  23,334      26,496     84     ``ports[3].engine``
link_rx    1 to 24     44 to 93  3,631       8,464      30     ``host_link.rx_link``, ``host_link.rx_phy``
=========  ==========  ========  ==========  =========  =====  ==============================================

A port uses 32 block RAMs and the link's receive side 3 in that netlist.
With the 64-entry descriptor cache of release 1.3 a port uses 45 (23 in
its descriptor unit) and the design 190 of the 208. The regions of ports
0 and 2 cover rows 22 and 46, 104 block RAMs for their 90, and row 46 lies
in all four port regions.
Port 1 has the fewest logic sites, and much of its region is shared with
port 0, port 3 and link_rx.

The MAC and RGMII side of each transport unit (``mac_tx``, ``mac_rx``,
``rgmii_tx``, ``rgmii_rx`` and ``port_mac_sync``) runs on the Ethernet clocks
and is left free, so that it can sit by its pins, which lie on the left
edge for ports 0 and 1 and on the right edge for ports 2 and 3. A carry
chain must stay in one piece, so the script finds each chain through its
carry nets and judges it as one cell, by the names of its members and of
the cells it connects to. The script fails when a region ends up empty,
which is what a change of the hierarchy names would cause.

Port 1 lies at the bottom left rather than next to its pins at the top left,
because ports 0 and 1 both have their pins on the upper left edge and only
the Ethernet side of a port needs to be near them. Port 1's region leaves
the left 17 columns to the link's receive side, whose 150 MHz paths missed
their clock when port 1 covered that corner (sixth full run).

The following table gives where each unit was placed in seed 3 of the
fourth full run (commit 931b91d), before the regions,, as the range that holds the middle 80 %
of its cells in each direction and the median.

=====================  =======  ===================  ===================
Unit                   Cells    x, median            y, median
=====================  =======  ===================  ===================
Port 0                 21,447   20 to 79, 47         8 to 43, 27
Port 1                 21,908   5 to 113, 75         4 to 45, 20
Port 2                 22,384   56 to 120, 104       41 to 88, 57
Port 3                 23,012   31 to 98, 69         57 to 90, 77
Link receive side      3,445    2 to 14, 6           60 to 89, 72
Link transmit side     2,480    78 to 123, 118       28 to 44, 37
Completion router      1,982    11 to 22, 17         63 to 77, 71
Register bus           981      26 to 88, 50         42 to 71, 49
Counters               3,784    26 to 40, 33         32 to 74, 63
Management and flash   1,306    12 to 24, 17         79 to 92, 87
=====================  =======  ===================  ===================

The link's receive side and the completion router sit at the left edge next
to the receive pins, and the transmit side at the right edge next to its
pins. Ports 0 and 1 share the upper half of the die and ports 2 and 3 the
lower half, and port 1 spreads across its whole width. The completion
router's write bus therefore reaches ports 2 and 3 across the lower half
and ports 0 and 1 across the middle of the die.

2 Paths across the die
======================

Every signal that a unit sends to units in other parts of the die leaves a
flop and arrives at a flop, with at most a gate or two on the way, as listed
in the following table.

===============================  ==========================================================
Path                             Stage
===============================  ==========================================================
Host requests, port to link      two-entry register slice at each port (Section 10.2)
Request arbiter, inside a port   grant held in a flop, so neither ready depends on a valid
Link state to the ports          one register per port (Section 10.2)
Core reset                       one register per port and one for the shared units
QUEUE_STATUS index               one register per port, with a wait state in the register
                                 bus
QUEUE_STATUS word                registered at the port and again in the register bus
Link errors, ports to the link   registered at the port and again at the top level, before
                                 the link state machine
Fence flags, ports to the link   registered at the top level and again in the link core,
                                 before the link state machine
===============================  ==========================================================

A register whose input is a bus shared by the four ports, such as the
completion bus or the START fields, loads only when the bus carries a
transfer for its own port. A register that loads a shared bus in every
cycle has the same inputs in every port, and in a flattened netlist Yosys
merges the four copies into one, which then feeds every port across the
die. The ROB's input stage, the descriptor slots and the descriptor
engine's START copies follow this rule. The port engines are now kept
apart in synthesis, so such copies can no longer merge, and the rule
remains as a safeguard for a flattened synthesis. The per-port link state
and reset copies lie in the top level, outside the engines, and keep their
``keep`` attribute, which stops the merge.

The completion bus has one register stage at the ROB input, and each
port's ``link_down`` has one register. A write sent in the cycle before the
link goes down therefore reaches the ROB before the fence empties its
slots. Any further stage added to the completion bus needs the same stage
on ``link_down``.

The protocol error and completion timeout flags of the four ports and the
router are gathered at the top level in one register before they reach the
link state machine. Without it, Yosys named the gates of the OR after the
ports, the pre-place script put them in the port regions, and the path from
one port's ROB through two other ports' regions into the link state machine
was the worst core_clk path of the full chip (94.31 MHz on seed 4 of commit
4d0d610). The link goes down one cycle later after such an error, and the
fence empties whatever reached the ports in that cycle with the rest of the
session.

The fence flags of the four ports and the two queue summaries of each port
(running, and stopped by an error) take a register of the top level in the
same way. Each is formed from LUTs inside its engine, so without the
register its OR crossed the die from a port region into the link state
machine or the register read logic, and made the worst core_clk path of
every seed in full place and route records 9 and 10. The link state
machine reads the fence flags only after its reset hold of 256 cycles, and
PORT_STATUS is read many cycles after a request, so neither extra cycle is
seen at the ports.

The top-level fence register is placed near the ports, so its path to the
link state machine still crossed the die with 8.1 to 8.6 ns of routing and
limited seeds 1 and 3 of commit a24ad07 (core clock path record). The link
core therefore registers the AND of the four flags once more beside the link
state machine, and the placer can put one register at each end. Spec. 8.1
gives the argument that the extra cycle cannot release the link early.

3 Checks of the regions
=======================

Three checks show whether a core_clk path can run from one port's region
into another's. They are listed in the following table.

=========================  ==================  ==============================================
Check                      Run by              Fails when
=========================  ==================  ==============================================
``check_port_paths.py``    ``make test``       the port engines are not modules of the
                                               netlist, or top-level gates lead from an
                                               output of one engine to an input of another
``scripts/floorplan.py``   each nextpnr run    a region is empty (it also prints how many
                                               cells serve two regions and are left free)
``check_timing.py``        each nextpnr run    the report has no readable core_clk path (it
                                               prints the ports that the worst core_clk path
                                               passes through)
=========================  ==================  ==============================================

The first check covers every path of the netlist, but not the placement.
The last sees only the worst core_clk path of each seed, because nextpnr
reports one path per pair of clocks. A path that passes through cells of
two ports is printed as a region crossing and is not a sign-off failure.

Before the port engines were kept apart, the whole design was flattened.
The worst core_clk path of seed 1 of release 1.0 (10.16 ns, 7.76 ns of it
routing) started at port 0's splitter, passed through gates named after
port 1's moderation unit and port 0's read counter, and returned to the
splitter. On that netlist the script with the present rule finds 1,028
cells and carry chains that serve two regions, all of which the rule of
release 1.0 had put in a region by name. With the engines kept apart it
finds none, and ``check_port_paths.py`` finds no gate path between two
engines (commit 426f286). In the ninth full run on that
netlist no worst core_clk path passed through two ports, and every seed
missed core_clk on port 2's ``fence_done``, an engine output driven by a
LUT that crosses the die into the link state machine (full place and route
record 9). With the fence flags and the queue summaries registered, the
release 1.1 runs met every clock on all four seeds, and no worst core_clk
path passed through two ports (release record).
