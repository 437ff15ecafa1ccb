# sirsasana-rnic

Production FPGA image of a four-port gigabit RDMA send adapter on an
LFE5U-85F-8BG381. Host software posts chained descriptor tables over a
source-synchronous LVDS link from the bridge chip, and every port gathers the
data, packs it into jumbo Ethernet frames with the transport header and sends
them through its RGMII PHY from a 93.75 MHz core.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | link, descriptor and frame formats, rules, internal interfaces, sizes, margins and interface timing |
| `doc/interface.rst` | top-level ports, registers, and the outcome where requests meet |
| `doc/mgmt_registers.rst`, `doc/counter_registers.rst` | management and counter register regions |
| `doc/pinout.rst`, `doc/pinout_table.rst` | pin and bank plan |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/protocol_models.rst` | Murphi models of the link and ROB protocols |
| `runs/` | records of the runs that decided something |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog by unit: `hlink`, `regbus`, `desc`, `port` (split, rob, pack), `xport`, `mon`, `mgmt`, `common`, `top` |
| `sim/ecp5/` | simulation models of the ECP5 primitives used (synthesis uses Yosys's own cells) |
| `model/rnicmodel/` | bit-exact Python reference model with host and peer models |
| `formal/` | Murphi protocol models, run by `make model` |
| `constraints/` | LPF pin plan and SDC clocks |
| `scripts/` | flow scripts and checks |
| `tests/` | unit tests of the model and the scripts, RTL smoke tests, top-level testbench, planted-bug table, test cases |

## Test command

CI runs `.ci/run`, which installs its packages and then runs

    make test

`make test` lints the RTL with Verilator, Icarus and Yosys read_slang, runs
the reference-model and script unit tests, the pin check, the RTL smoke tests
of every unit and the short top-level testbench, synthesizes the whole design,
packs it for the device with nextpnr, and runs the planted-bug table.

Full-size runs are outside CI:

| Target | Run |
|---|---|
| `make model` | both Murphi protocol models and their broken variants |
| `make rates` | full-length rate runs in Verilator |
| `make seeds` | place and route on seeds 1 to 4, with the timing sign-off check |
| `make flash-image` | dual-boot flash image and its layout check |
| `make release` | all of the above and the bitstream |

`build/` is a working folder, linked by hand to a folder under `/var/cache`,
and is never committed. Every stage reruns when the content of its inputs
changes.

## Status

STATUS-PLACEHOLDER

## Known issues

KNOWN-ISSUES-PLACEHOLDER
