# Host link smoke test

## 1 Runs

`tests/rtl/hlink/run.sh [verilator|icarus]` builds `hlink` with the ECP5
simulation models and `bridge_phy`, and runs `hlink_tb`. The bridge model
skews the 12 data lanes by -3,100 ps to +4,700 ps against the frame lane and
runs its clock 150 ppm fast. The test trains the link, sends six CPL pieces
(0, 1, 9, 64, 200 and 512 bytes) with a router sink that stalls one cycle in
three, an RWR and an RRD, checks the RCPL, the returned completion and
register credits, one MRD from each port and an MWR, then sends a CPL with a
bad CRC. That must take the link down with the CRC cause and a new epoch,
deliver no entry of the bad packet, and retrain, after which a CPL and an MRD
pass again. The last line is `hlink smoke test: 1 passed, 0 failed`, and a
failure exits non-zero.

The table below gives the results of the final RTL.

| Simulator | Result | Simulated | Wall time |
|---|---|---|---|
| Verilator 5.046 `--timing` | 1 passed, 0 failed | 371 µs | 34 s with the build |
| Icarus 13 | 1 passed, 0 failed | 371 µs | 67 s |

Training to link up takes 146 µs after reset and 146 µs again after the
retrain, most of it the lane scan of 12 µs per lane.

## 2 Planted bugs

`tests/rtl/hlink/mutate.sh` copies the sources, plants one bug per copy and
runs the smoke test on it. The table below gives the outcome.

| Mutant | Edit | First run | After the fix |
|---|---|---|---|
| last_flag | `rx_entry_last` taken from the first flag | caught | caught |
| commit_bad_crc | packet committed whatever its CRC | not caught | caught |
| credit_grant | 503 completion credits granted instead of 504 | caught | caught |
| epoch | epoch not incremented at link down | caught | caught |

The bad-CRC packet was first checked only by counting whole packets at the
router, and the link-down reset usually emptied the RX FIFO before the last
entry of the committed packet was read. The test now counts every entry read
between the bad packet and the link down, and it caught one entry.

## 3 Not covered

The smoke test does not exercise a reset of one domain alone, clock loss,
`link_alert_n`, a training timeout, credit overflow, framing, type or length
errors, request credit exhaustion, a full TX FIFO or arbitration fairness.
The Icarus run needed two fixes in the models before it passed: the bridge
model now writes its CRC bytes one at a time, because Icarus mishandled a
concatenation of dynamic array elements as an assignment target, and the
lane delays use timed queues, because Verilator dropped edges of delayed
nonblocking assignments.
