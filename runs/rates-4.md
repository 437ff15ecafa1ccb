# Rate runs with other weights, and the short turns after the STARTs

## 1 Runs

The weighted rate tests were run on commit c8ed9ad, whose RTL is that of
commit 11f0f3a. `test_rate_weights_odd` gives each port four queues of
weights 1, 3, 5 and 7, every one below its WINDOW. `test_rate_weights_heavy`
gives them weights 1, 3, 17 and 255 with ACKs returned at once.
`test_rate_weights` was run again beside them with its load and judgement
unchanged. The three tests ran two at a time in one build folder, with
Verilator 5.046 and cocotb 2.1.0:

```
make -C tests/tb rates TB_PARALLEL=2 RATE_TESTS="test_rate_weights_heavy test_rate_weights_odd test_rate_weights" RATE_EXTRA_TESTS=
```

The `make` ended with exit 1, because `check_rates.py` lists the seven other
rate runs as not run. Its table of the three runs is quoted below. The
helpers that split the grants into turns were later moved unchanged from
`test_top.py` to `wire_checks.py` (commit ab5d05f).

| Test                      | Simulated | Frames  | Wall time |
|---------------------------|-----------|---------|-----------|
| `test_rate_weights`       | 5.37 ms   | 4 x 152 | 351 s     |
| `test_rate_weights_odd`   | 5.63 ms   | 4 x 160 | 368 s     |
| `test_rate_weights_heavy` | 7.63 ms   | 4 x 220 | 499 s     |

## 2 Results

All three tests passed, and every frame matched the reference model.

```
run                   frames     ms                 port 0                 port 1                 port 2                 port 3  verdict
                                       MB/s  longest  late    MB/s  longest  late    MB/s  longest  late    MB/s  longest  late
weights                  152   5.37    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
weights_odd              160   5.63    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
weights_heavy            220   7.63    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
```

The weights run gives the figures of the previous rate record again, with
the first whole round at grant 17 to 20 of each port.

### 2.1 Weights 1, 3, 5 and 7

Every port ran in exact weighted round-robin order from its first whole
round, at grant 14 to 20, to the end of the common window, 128 to 137
grants. Every share is within one turn of the formula. The shares of port 0
are given below.

| Queue | Weight | Granted of 128 | Share  | Formula |
|-------|--------|----------------|--------|---------|
| 0     | 5      | 40             | 31.2 % | 31.2 %  |
| 4     | 7      | 56             | 43.8 % | 43.8 %  |
| 6     | 1      | 8              | 6.2 %  | 6.2 %   |
| 15    | 3      | 24             | 18.8 % | 18.8 %  |

### 2.2 Weights 1, 3, 17 and 255

The queues of weight 1 and 3 received their weight in every turn from the
first whole round on, and the turns went in ascending queue order on every
port. The two heavy queues ended their turns at WINDOW, as the table below
shows for the 146 to 166 grants of the common window.

| Figure                               | Weight 17      | Weight 255     |
|--------------------------------------|----------------|----------------|
| Share, all four ports                | 36.5 to 41.1 % | 35.6 to 42.1 % |
| Formula                              | 6.2 %          | 92.4 %         |
| Turns after the first whole round    | 8 or 9         | 8 to 11        |
| First-round turns of 2 frames        | ports 0 and 2  | port 0         |

The grant log of port 0 shows the pattern (queue 0 has weight 17, queue 9
weight 255):

```
0, 0, 8, 9, 9, 14, 14, 0, 0, 8, 9, 9, 14, 14, 0, 0, 8, 9, 9, 14, 14, 14,
0, 0, 0, 0, 0, 0, 0, 0, 8, 9, 9, 9, 9, 9, 9, 9, 9, 14, 14, 14, ...
```

A scratch copy of the RTL with display statements in the descriptor unit
(readiness changes with their causes, fetch issues and grants) gave the same
grants in both new runs. In the weights run it shows the weight-8 queue at
its WINDOW right after the eighth frame of each turn, with no ACK yet for
the first:

```
TAKE  1117.803 us q=10
RDY   1118.166 us q=10 ready=0 frames=8 win=8 filled=10 reserved=0
RDY   1119.094 us q=10 ready=1 frames=7 win=8 filled=10 reserved=0
```

About eight frames of a port therefore lie between a grant and its
acknowledgement at line rate, and a longer turn meets WINDOW 8 whatever the
ACK delay. Spec. 6.1 now says so, and review finding W9 records it.

## 3 Short turns after the STARTs

The same trace explains the short turns of the first rounds. Each queue
starts with two fetches of 8 descriptors, about two messages of 256 to
1,024-byte segments. The next fetch is issued once 8 entries are free, after
the first frame of a turn, and in the first rounds it took 15 to 25 µs
against the 10 µs round trip of the host. The queue's cache then runs empty
at the end of the second frame, the scheduler finds the queue not ready and
ends the turn, and the fetch lands 0.3 to 1.6 µs later. Port 0 of the
weights run, queue 10 of weight 8:

```
TAKE   251.521 us q=10
FETCH  276.159 us q=10 count=8 filled=8 reserved=0
TAKE   277.098 us q=10
RDY    300.839 us q=10 ready=0 frames=2 filled=0 reserved=8
RDY    301.159 us q=10 ready=1 frames=2 filled=8 reserved=8
TAKE   301.810 us q=12
```

In these rounds all four ports read as fast as the link returns data, and
the grants come about every 25 µs instead of the 33.3 µs of the wire. Once the
frame buffers are full the grants follow the wire and every fetch lands in
time. Why the fetch took up to 25 µs was not traced beyond the descriptor
unit. The behaviour follows the rule of Spec. 6.1 that a queue which is not
ready ends its turn. Waiting for the fetch would let one queue hold the port,
so the RTL is left as it is. Spec. 6.1 now states the rule, and review
finding W8 records it. The weights tests keep judging the order from the
first whole round, which must come within three rounds.

| Item                         | Before                        | After                                       |
|------------------------------|-------------------------------|---------------------------------------------|
| Short turns after the STARTs | seen, cause not traced        | traced to fetches in flight, rule in 6.1    |
| Weights at line rate         | 1, 2, 4 and 8                 | also 1, 3, 5, 7 (judged) and 1, 3, 17, 255  |
| Heavy weights, ACKs at once  | not measured                  | turns of 8 to 11, rule in 6.1               |
| Weight change inside a turn  | not tested                    | scheduler, descriptor and top-level, pass   |

## 4 Weight change inside a turn

`test_wrr_weight_change_in_turn` ran on the same build in 129 s and passed.
On each port a START held as pending changed the weight of queue 2 from 4 to
2 right after the first read of a different frame of a turn. The turn under
way kept 4 frames on every port, and every later turn had 2.

| Port | START written after | Turns before the write | Turns after the read-back |
|------|---------------------|------------------------|---------------------------|
| 0    | frame 1             | 4, 4, 4, 4             | 2, 2, 2, 2, 2             |
| 1    | frame 2             | 4, 4, 4, 4             | 2, 2, 2, 2, 2, 2, 2       |
| 2    | frame 3             | 4, 4, 4, 4             | 2, 2, 2, 2, 2, 2          |
| 3    | frame 4             | 4, 4, 4, 4             | 2, 2, 2, 2, 2, 2, 2       |

`test_wrr_weights_share` and `test_wrr_weight_zero_and_restart` passed on
the same build.

In the descriptor bench (Icarus), `weight_change_in_turn` writes the pending
START at 38 offsets from the first grant of a turn. The handshake fell after
0, 1, 2, 3 and 4 grants of the turn 12, 4, 6, 4 and 12 times, and every turn
begun before it had 4 frames and every later one 2. The test takes 41 to 45 s.

## 5 Checks seen to fail

| Check | Bad input | Seen |
|---|---|---|
| shares of the new runs | the fabricated files of `tests/unit/test_check_rates.py`, the previous `check_rates.py`, and a scratch copy that judges every queue of the heavy run | exit 1 on each bad file; the previous script fails 8 tests and the scratch copy 6 |
| turn order of the heavy run | short, long, reordered and missing turns in `tests/unit/test_wire_checks.py` | each reports a problem |
| weight change in the scheduler bench | a scratch `desc_sched.sv` that counts a turn against the weight of the offered queue at each grant | 92 turns of the sweep wrong, exit 1 |
| weight change in the descriptor bench | the same scheduler in a copy of the tree given by `DESC_RTL_ROOT` | 12 of 38 offsets wrong, for example `queue 2 had 2 grants from cycle 1997, expected 4`, test failed |
| weight change at the top level | the same scheduler in a scratch build | `port 0: heavy turns up to the weight change [4, 4, 4, 2]` and `port 1: ... [4, 4, 4, 3]`, test failed |

On the scratch build the top-level test passed on ports 2 and 3, because a
write after the third or fourth read of a turn reached the port after the
grant of the turn's last frame.

## 6 Not run

Each test used one seed. The heavy run returned every ACK at once, so its
turns show the bound that the port's own depth sets, not a late peer. The
other seven rate runs were not repeated, because no RTL changed. The
weight change was tested only through a START held as pending, since a
running queue takes a weight no other way.
