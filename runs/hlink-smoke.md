# Host link smoke test

## 1 Runs

`tests/rtl/hlink/run.sh [verilator|icarus]` builds `hlink` with the ECP5
simulation models and `bridge_phy`, and runs `hlink_tb`. The bridge model
skews the 12 data lanes by -3,100 ps to +4,700 ps against the frame lane and
runs its clock 150 ppm fast. The test trains the link, sends six CPL pieces
(0, 1, 9, 64, 200 and 512 bytes) with a router sink that stalls one cycle in
three, an RWR and an RRD, checks the RCPL, the returned completion and
register credits, one MRD from each port and an MWR, then sends a CPL with a
bad CRC. That must take the link down with the CRC cause and a new epoch, and
retrain, after which a CPL and an MRD pass again. The bad packet must be
removed from the RX FIFO and never committed, which the test counts at the
FIFO's commit and rewind events, and no entry of it may reach the router.

The test then holds a 512-byte CPL and an RWR in the RX FIFO with the sink
paused and raises `link_alert_n`. No entry may be offered to the core while
the link is held, and the first packet after the retrain must start with a
first entry. A core reset with the link up must then step the epoch and the
link-down count to 3, a second core reset during training must leave them,
and a board reset must clear them. `link_monitor` sits beside the unit, and
its CRC error count must read 1 after the bad packet and 0 after the core
reset. The last line is `hlink smoke test: 1 passed, 0 failed`, and a
failure exits non-zero.

The table below gives the results of the final RTL.

| Simulator | Result | Simulated | Wall time |
|---|---|---|---|
| Verilator 5.046 `--timing` | 1 passed, 0 failed | 696 µs | 39 s with the build |
| Icarus 13 | 1 passed, 0 failed | 696 µs | 143 s |

Training to link up takes 146 µs after reset and about 146 µs after each of
the three retrains, most of it the lane scan of 12 µs per lane.

## 2 Planted bugs

`tests/rtl/hlink/mutate.sh` copies the sources, plants one bug per copy and
runs the smoke test on it. The table below gives the outcome.

| Mutant | Edit | First run | Current test |
|---|---|---|---|
| last_flag | `rx_entry_last` taken from the first flag | caught | caught |
| commit_bad_crc | packet committed whatever its CRC | not caught | caught |
| credit_grant | 503 completion credits granted instead of 504 | caught | caught |
| epoch | link-down count, and so the epoch, not stepped | caught | caught |
| core_reset_epoch | a core reset does not step the count | | caught |
| fifo_read_reset | RX FIFO core half reset through its handshake only | | caught |

The bad-CRC packet was first checked only by counting whole packets at the
router, and the link-down reset usually emptied the RX FIFO before the last
entry of the committed packet was read. Counting every entry read between
the bad packet and the link down caught it until the RX FIFO output register
was added. From then on the reset always won the race and `commit_bad_crc`
passed. The test now counts the commits at the FIFO's write side, which does
not depend on the race:

    mutant commit_bad_crc: caught (214181.320 ns FAIL: packet with a bad CRC was committed to the RX FIFO)
    mutant core_reset_epoch: caught (537071.966 ns FAIL: epoch 2 and count 2 after a core reset, not 3 and 3)
    mutant fifo_read_reset: caught (378927.976 ns FAIL: RX FIFO offers an entry while the link is held)

The last mutant is the RTL before the fix of Section 3. Planted-bug row P001
(completion credits cleared instead of counted) was also applied by hand to
a copy and is still caught (`completion credits 504, expected 577`).

## 3 Link down with entries waiting

At a link down the RX FIFO used to be reset only through its own handshake,
which reaches the core half a few cycles after `link_down`. The completion
router, cleared by `link_down`, went on taking entries until then and could
be left inside a packet. The first packet after the retrain, often a stale
completion of the old epoch, was then a framing fault and took the link down
again, which is what the top-level tests `test_corrupt_completion_never_sent`
and `test_link_drop_mid_message` showed (`router fault hdr 0 len 0 frame 1`
in the first cycle of the new session). The core half of the RX FIFO is now
reset by `link_hold` as well, so it offers nothing from the cycle of the link
down. The out-of-context run of `hlink_rx_link` gives the same figures before
and after (seed 1, `core_clk` 165.29 MHz, `link_rx_clk` 205.21 MHz), because
the change is only in what drives the reset input.

## 4 Not covered

The smoke test does not exercise clock loss, a reset of the link domains
alone, a training timeout, credit overflow, framing, type or length errors,
request credit exhaustion, a full TX FIFO or arbitration fairness. Stale
completions are not sent, because the completion router is not part of the
test.
The Icarus run needed two fixes in the models before it passed: the bridge
model now writes its CRC bytes one at a time, because Icarus mishandled a
concatenation of dynamic array elements as an assignment target, and the
lane delays use timed queues, because Verilator dropped edges of delayed
nonblocking assignments.
