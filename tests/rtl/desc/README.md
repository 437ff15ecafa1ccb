# Descriptor unit smoke tests

These developer tests drive the register bus and the descriptor unit of port 0 together
(`tb_desc.sv`) under Icarus with cocotb. They are not the independent top-level testbench.

Run every test, or name some:

```
python3 tests/rtl/desc/run.py
python3 tests/rtl/desc/run.py chain_loops fast_completion
```

The runner prints `N passed, N failed` and exits non-zero when a test fails. The build goes to
`build/desc/tb_icarus`.

## Models

`desc_models.py` holds the models that stand around the unit.

| Model | Behaviour |
|---|---|
| host memory | sparse bytes, descriptor tables written by the tests |
| completion router | serves every MRD after a random delay, cut into pieces at random points or at 64-byte boundaries, pieces of all tags in random order, 16-byte writes at host alignment, drops pieces of an old link epoch, error status for configured address ranges |
| splitter | takes each segment command, consumes up to the frame end, answers after 1 to 6 cycles |
| transport | reports every frame after a delay, drops it unreported when the queue's replay epoch moved on, and checks that no queue has more than WINDOW frames outstanding; planted frame errors report READ_ERROR or PARITY at once and RETRY_LIMIT when the frame is the oldest, and drop the queue's later frames |
| management and counter units | answer forwarded register accesses after 40 and 6 cycles, reads return a pattern with the offset, one offset is refused |
| reference walk | replays the chain walk of one START in Python, Brent's method included, and gives the segment commands, work requests and error |

Each test compares the segment commands of every queue and the posted writes (status entries
and interrupts) with the reference exactly, checks that every descriptor read stays within one
512-byte window and within the pointers of a table, and reads QUEUE_STATUS back.

## Tests

| Test | Covers |
|---|---|
| register_access_rules | ID, masks, write-only, read-only and unmapped addresses, dropped write count, port and timer defaults, LINK_STATUS cause, MDIO, flash and counter forwarding with refused writes counted, soft reset alias, receive counters of a port in reset, reset status |
| single_queue_chain | two linked tables, work requests across frames and across the link, done-all and LAST_PTR entries, interrupts |
| many_queues_random | four queues with random work requests, table splits, alignment and control bits |
| descriptor_errors | BAD_MAGIC, ZERO_LENGTH, LENGTH_MISMATCH (three ways), MISSING_HEADER, DESC_READ_ERROR, misaligned link, LAST_PTR below FIRST_PTR |
| error_inside_frame | an error in the middle of a frame closes it with the one-byte request |
| chain_loops | self loop, loop to the first table, loop to a later table, twelve distinct tables, two tables reused with START |
| walk_errors_after_transfer | CHAIN_LOOP and BAD_POINTER after the linking descriptor's transfer: inside a frame (filler), at a header, at a frame end, and at the end of a work request (DONE entry, then DONE and ERROR) |
| frame_errors | READ_ERROR, PARITY and RETRY_LIMIT from frame_done: earlier work requests complete, the error entry goes to the failed work request's header, an earlier failure reported later replaces the error, restart |
| start_pending_reject | START while running, third START rejected, window write while running, pending START taken |
| fence_and_restart | link down in mid-traffic, fence_done, no host request while down, restart with a new generation |
| fast_completion | frame completions reported right behind the segment commands |
| restart_while_draining | START on a stopped queue whose frames are still in flight |
| window_limit | WINDOW 2 limits the unacknowledged frames of two queues |
| core_reset | a core reset keeps the generations, a running and pending queue reads STOPPED with RESET, an idle one reads zero, the next START opens the next generation |

Each test begins with a board reset: the rows that a core reset keeps are cleared through the
simulator, as configuration would clear them.

## Planted faults

`run.py` builds from another tree when `DESC_RTL_ROOT` is set (and `DESC_BUILD` names the
build folder), so a copy with one fault can be tested without touching the sources. Each fault
below was planted in a copy and caught.

| Fault | Caught by |
|---|---|
| Brent comparison never matches | chain_loops (queue never goes idle) |
| fetch window bound one too large | many_queues_random (read crosses 512 bytes) |
| status entry takes the next descriptor's ID | single_queue_chain |
| pending START never rejected | start_pending_reject |
| zero length accepted | descriptor_errors |
| TABLE_LO low bits writable | register_access_rules |
| fenced queues report RESET instead of LINK_DOWN | fence_and_restart |
| WINDOW limit removed | window_limit |
| generation cleared by a core reset | core_reset |
| running queue not marked active for a core reset | core_reset |
| walk error entry without DONE after a completed work request | walk_errors_after_transfer, chain_loops |
| earlier frame error does not replace a later one | frame_errors |
| frame error does not wait for the earlier work requests | frame_errors |

A first version of the Brent fault changed only the state transition after the comparison;
the loop was still reported, so it was not a fault and was replaced by the one above.
