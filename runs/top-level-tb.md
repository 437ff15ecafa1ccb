# Top-level testbench runs, commits 478d2ac and be0dec1

## What was run

On commit 478d2ac the directed set (`make -C tests/tb all`, 37 tests) and
the coverage target were each run as four groups of tests, every group with
a build folder of its own (`make -C tests/tb BUILD=<folder> all
ALL_TESTS="<group>"`), and the coverage data of the four groups was merged
with `verilator_coverage` and judged by `tests/tb/scripts/coverage_figure.py`
as the coverage target does. `make netlist` and `make fourstate` were run
once each. On commit be0dec1 the directed set was run again in the same way.

## Results

| Run | Commit | Result |
|---|---|---|
| directed set | 478d2ac | 37 passed, 0 failed |
| directed set | be0dec1 | 37 passed, 0 failed |
| coverage | 478d2ac | 37 passed; 4,838 of 5,138 lines, 94.2 % against 90 % |
| netlist smoke test | 478d2ac | `test_single_frame_smoke` passed on the synthesized netlist |
| four-state run | 478d2ac | 62,000 samples, 0 with an unknown output |

The files with the lowest line coverage were the link's receive CRC
(`hlink_rx_crc.sv` 26.0 %, and the CRC include 33.3 %), the counter
block's top (`counters.sv` 72.3 %) and the receive link wrapper
(`hlink_rx_link.sv` 72.7 %).

Earlier on this branch the directed set gave 32 of 36 (three failures were
testbench faults: reset tests that did not wait for their SCRATCH write, and
a fence test that expected idle queues to read STOPPED; one was a port
deadlock in the request arbiter after a link drop), and before that the
netlist smoke test failed because Yosys's ECP5 library declares DP16KD only
as a black box, so every block RAM of the netlist read zero. The testbench
now takes the project's own models for such cells and fails if any cell of
the netlist has none.

## Not run

The coverage, netlist and four-state runs on commit be0dec1, and any
directed test with another seed.
