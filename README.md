# sirsasana-rnic

Production FPGA image of a four-port gigabit RDMA send adapter on an
LFE5U-85F-8BG381. Host software posts chained descriptor tables over a
source-synchronous LVDS link from the bridge chip, and every port gathers the
data, packs it into jumbo Ethernet frames with the transport header and sends
them through its RGMII PHY at line rate from a 93.75 MHz core.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | link, descriptor and frame formats, rules, internal interfaces, sizes and margins |
| `doc/interface.rst` | top-level ports, registers, and the outcome where requests meet |
| `doc/pinout.rst` | pin and bank plan |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/protocol_models.rst` | Murphi models of the link and ROB protocols |
| `runs/` | records of the runs that decided something |

## Test command

CI runs `.ci/run`, which installs its packages and then runs

    make test

`make test` lints the RTL with Verilator, Icarus and Yosys read_slang, runs
the reference-model and pin-check unit tests, the RTL smoke tests and the short
top-level testbench, synthesizes the whole design and packs it for the device.

Full-size runs are outside CI:

| Target | Run |
|---|---|
| `make model` | both Murphi protocol models and their broken variants |
| `make rates` | full-length rate runs in Verilator |
| `make seeds` | place and route on four seeds |
| `make release` | all of the above and the bitstream, from a clean checkout |

`build/` is a working folder and is never committed.

## Status

The status below is that of the commit that carries this README.

### Met

- Specification of every interface and format, pin and bank plan with its
  checker.

### Open

- Everything else; see the known issues.

## Known issues

| Item | Reason |
|---|---|
| RTL of every unit | not yet built |
