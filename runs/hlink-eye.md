# Link receive eye at the budget and late framing

## 1 Eye at the budget

Until commit f6890cd the eye tests closed each receive lane 200 ps either
side of a transition, which leaves 1,267 ps of the 1,667 ps unit interval,
and the forwarded clock had no jitter. Section 12.1 of the specification
assumes a 700 ps eye at the pins, measured against the forwarded clock,
with 150 ps of clock jitter inside it, and rests its 59 ps margin on the
318 ps left once the IDDRX2F setup (284 ps) and hold (98 ps) are taken out.

The bridge model now moves every edge of the forwarded clock by 75 ps,
earlier or later at random. The budget tests set each lane's closure to
what is left once the clock jitter is counted, and run the four skews of the
older eye tests on seeds 1 to 3. The settings are given below.

| Case | Closure each side | Clock jitter | Eye against the clock | Lane shift |
|---|---|---|---|---|
| older eye tests | 200 ps | none | 1,267 ps | none |
| `pins` | 409 ps | 150 ps p-p | 699 ps | none |
| `sampling` | 600 ps | 150 ps p-p | 317 ps | 93 ps later |

The IDDRX2F model samples ideally, so only the sampling cases leave the
window on which the margin rests. Their shift of 93 ps is half the
difference of setup and hold, which makes the closed region of the model
fall where the flip-flop's own window would.

All 24 budget tests and the four older eye tests passed in Verilator on
commit f6890cd, each in 15 to 21 s with three tests at a time (2 min 57 s
for the 28). Every run trained in its first attempt, carried one message per
port byte for byte (4 of 4 frames) and read LINK_DOWNS and LINK_CRC_ERRORS
as 0. The link came up as follows, the same to within 50 ns on every seed.

| Skew | `pins` trained at | `sampling` trained at |
|---|---|---|
| frame lane 0.3 UI late | 228.2 µs | 226.7 µs |
| frame lane 0.5 UI late | 221.0 µs | 219.4 µs |
| frame lane 0.7 UI late | 213.8 µs | 215.7 µs |
| clock edge aligned | 216.1 µs | 215.3 µs |

Between 166,000 and 179,000 clock edges were moved in each run, for example:

    eye_budget_sampling_frame_0_5_ui_seed_1: eye closure 600 ps, clock jitter 150 ps, frame lane +926 ps, ...
    eye_budget_sampling_frame_0_5_ui_seed_1: trained at 219471 ns, ended at 287862 ns, LINK_DOWNS 0, LINK_CRC_ERRORS 0
    eye_budget_sampling_frame_0_5_ui_seed_1: clock edges moved by the jitter: 172737

The link therefore trains and carries traffic at the budget's eye, and the
budget of Section 12.1 stands. No design change was needed.

To see what the narrower eye adds, the centre of the scan was moved three
scan steps (300 ps) later in a scratch copy of `hlink_rx_train.sv` under
`build/`. The results are given below.

| Test on the moved centre | Result |
|---|---|
| `test_eye_frame_lane_skew_0_3_ui` (200 ps eye) | pass |
| `test_eye_budget_pins_frame_0_3_ui_seed_1` | pass |
| `test_eye_budget_sampling_frame_0_3_ui_seed_1` | fail, `link not up after 1000000 ns ... framing errors=132` |
| `test_eye_budget_sampling_edge_aligned_seed_1` | fail, `link not up after 1000000 ns ... framing errors=156` |

## 2 Late framing

Section 4.2 assumes that the bridge frames within 700 µs of the release of
`link_reset_n`, and only a 30 µs delay had been tested. Both new tests use
the `pins` eye with the frame lane 0.5 UI late, so the wait for framing must
step the frame lane's tap.

With framing 700 µs late after every release, the first attempt trained,
864 µs after the release and 136 µs before the training timeout. Framing
then started 743 µs into the run, and the link came up 164 µs later.

The test past the bound first held framing 800 µs late after the first two
releases. The first attempt still trained, 33 µs before its timeout, so the
case was not made. The outcome of the first attempt between 700 µs and
about 836 µs is not specified, so the test now uses 850 µs. On that delay
both late attempts ended at the timeout, but LINK_STATUS gave cause 0xE:

    late_framing_past_bound: link_reset_n released at [43105, 1045757, 2048409] ns, lowered at [1043016, 2045668] ns
    late_framing_past_bound: ... LINK_TRAINING_ATTEMPTS 2, last cause 0xE
    ERROR    last link-down cause 0xE, expected 0xA

In the training state of `hlink_core` the receiver and transmitter are not
yet active, so the state-lost term of the cause selection always holds and
code 0xA (training timeout) was never set (review T10). A timed-out attempt
now sets 0xA where the selection gives the state-lost code, and other causes
are kept. The table below gives the two runs.

| Run | Releases | LINK_TRAINING_ATTEMPTS | Cause | Attempt length | Result |
|---|---|---|---|---|---|
| commit f6890cd | 3 | 2 | 0xE | 999,911 ns | fail |
| commit 0927fa6 | 3 | 2 | 0xA | 999,911 ns | pass, up 164 µs after the third release |

The attempt ends 89 ns before the nominal 1 ms measured at the pin, so the
test allows 1 µs. The host link smoke test passes on commit 0927fa6 in
Verilator.

A scratch copy of `hlink.sv` with a training timeout of 80,000 cycles
(853 µs) fails the test at the bound (`link not up after 1100000.0 ns`).

## 2.1 Between the bound and the timeout

Four tests frame late after the first release of `link_reset_n` only, at
760, 830, 834 and 838 µs, with the same eye and frame-lane skew as the tests
above. Section 4.2 leaves the outcome of the first attempt open in this
range, so each test accepts a first attempt that trains, uncounted, or one
that ends at the training timeout, counted with cause 0xA and followed by a
second attempt that trains. Traffic after training must be byte-exact in
either case. On commit c010404, whose RTL is that of release 1.1, all four
pass in 70 to 84 s of wall time each:

| Framing delay | Attempts | LINK_TRAINING_ATTEMPTS | Link up |
|---|---|---|---|
| 760 µs | 1 | 0 | 938 µs after the release, 62 µs before the timeout |
| 830 µs | 1 | 0 | 995 µs after the release, 5.2 µs before the timeout |
| 834 µs | 1 | 0 | 998 µs after the release, 2.1 µs before the timeout |
| 838 µs | 2 | 1, cause 0xA | first attempt ended at the timeout, second up 164 µs after its release |

The change of outcome lies between 834 and 838 µs. The exact cycle in which
UP and the timeout meet was not hit; there the RTL takes UP first. A scratch
copy of the host link with a training timeout of 80,000 cycles fails the
760 and 838 µs tests (`attempt from 43105 ns ended at 896364 ns, expected the
training timeout of 1000000 ns`).

## 3 Whole testbench

`make -C tests/tb all TB_PARALLEL=3` on the RTL of commit 0927fa6 passed
84 of 84 tests in 17 min 52 s. The 26 new tests took 638 s of the 2,999 s
summed over all tests, so the directed step of `make release` grows by about
a fifth. The 26 new tests also pass in the coverage build of the directed
step (4 min 45 s with three at a time). `TB_PLANT=jitter-off` fails
`test_eye_budget_sampling_frame_0_5_ui_seed_1` with `bridge clock_jitter_ps
reads 0, set to 150` and `jitter moved no edge of the forwarded clock`.

## 4 Not covered

The eye of the model has hard edges, so a tap that passes the scan never
errs later, and the traffic after training is one message per port, about
70 µs. Each late framing test runs one phase of the frame lane's tap
sequence, and the transmit direction has
no eye. The budget tests and the late framing tests run in `make all` and in
the directed step of `make release`, not in CI.
