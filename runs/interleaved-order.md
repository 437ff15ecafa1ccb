# Rate runs with completions served in turn

## 1 Bridge order and runs

The any-order rate runs send each completion piece chosen at random among
every ready piece. A second bridge order was added to the host model
(`order="interleave"`). Every read is still ready 9 to 10 µs after its MRD
reaches the bridge and is still cut at 64-byte host address boundaries. At
each free slot of the link the bridge sends the next piece of the ready read
that follows, in issue order, the read it served last, so every ready read of
every port and pool gets one piece in turn, and the pieces of a read go in
address order with an error piece last. The random order is unchanged. A unit
test pins a digest of its pieces, times and random numbers taken on the code
before the change, and `test_rate_any_order_seed_1` gave identical figures in
every field of `rates.json` with the test code of main and of this change (120.10,
122.91, 122.91 and 120.67 MB/s, late intervals of 46.59 µs on port 0 and
43.88 µs on port 3, as in release record 1.3).

`test_rate_interleaved_seed_1` to `_6` run the load of the any-order gather
runs (one queue per port, 18 messages of a header and sixteen 256-byte
gathers, ACKs 0.5 to 2 µs after each frame) and are judged as those runs are.
They ran on the RTL of main with

    make -C tests/tb all TB_PARALLEL=6 ALL_TESTS="test_rate_interleaved_seed_1 ... _6"

in 69 to 78 s each. Every frame matched the model, and every run failed on rate.

## 2 Results

The table below gives, for each seed and port, the rate over the judged
intervals and each interval above the wire time (33.33 µs plus 200 ppm) as the
PSNs at its two ends and its length. No interval was excused by the
first-frame rule of Spec. 11.9.

| Run             | Port 0                 | Port 1                              | Port 2                              | Port 3                 |
|-----------------|------------------------|-------------------------------------|-------------------------------------|------------------------|
| `interleaved_1` | 122.91                 | 121.87, 0-1 38.15 µs                | 122.12, 0-1 37.02 µs                | 122.06, 0-1 37.28 µs   |
| `interleaved_2` | 122.22, 0-1 36.54 µs   | 122.15, 0-1 36.84 µs                | 122.23, 0-1 36.51 µs                | 122.30, 0-1 36.16 µs   |
| `interleaved_3` | 122.91                 | 121.80, 0-1 38.48 µs                | 121.78, 0-1 38.59 µs                | 121.80, 0-1 38.51 µs   |
| `interleaved_4` | 122.91                 | 122.19, 0-1 36.68 µs                | 122.45, 0-1 35.48 µs                | 122.34, 0-1 35.99 µs   |
| `interleaved_5` | 122.35, 1-2 35.92 µs   | 122.91                              | 122.91                              | 122.16, 0-1 36.82 µs   |
| `interleaved_6` | 122.91                 | 122.65, 0-1 34.37 µs, 1-2 33.47 µs  | 122.63, 0-1 34.61 µs, 1-2 33.35 µs  | 122.61, 0-1 34.71 µs   |

Every late interval ends in the second or third frame of its queue, between
344 and 379 µs of simulated time, and every later interval is within the wire
time. Descriptor fetches, from MRD to the
last piece sent, took 24.1 to 24.4 µs on average and 31.6 to 33.9 µs at most
in the six runs, against 17.69 µs and 42.64 µs in the random-order run of seed 1.
The late intervals were not traced in the RTL.

## 3 Not run

The runs are promised runs of `make rates` and are not listed as misses, so
`make rates` fails on the present RTL until they pass. `make rates` itself was
not run. One run of each seed was made, and the other any-order runs were not
repeated in the new order.
