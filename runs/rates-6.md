# Rate runs with completions in any order

## 1 Runs

The any-order rate tests were run on commit 95eaeb3, whose RTL is that of
release 1.2 (commit f34baf8). In these runs every read is ready 9 to 10 µs
after it reaches the bridge, is cut at 64-byte host address boundaries, and
the bridge sends one ready piece at a time, chosen at random among the ready
pieces of all four ports, descriptor and data pieces alike. A descriptor
fetch can therefore wait behind the data of every port, which the other rate
runs never show, because they answer each request about 10 µs after it
arrives and mix only the pieces of requests answered together.

Four tests use the gather load below, one seed each, with ACKs 0.5 to 2 µs
after the end of their frames. Two more repeat the loads and seeds of
`test_rate_all_queues` and `test_rate_one_queue_per_port` with the host in
any order and ACKs at once.

| Setting            | Value                                                              |
|--------------------|--------------------------------------------------------------------|
| Ports and queues   | four ports, queue 0 of each, WINDOW 8, weight 1                   |
| Chain              | 18 messages of 4,096 bytes, a header and sixteen 256-byte gathers |
| Gather placement   | each gather 0 to 15 bytes after the end of the one before         |
| Tables             | 128 descriptors, done-all set on every third table                |
| STARTs             | the four written back to back after the queue contexts            |

Each test ran as a simulator process of its own with its own build folder,
at most four at a time, with Verilator 5.046 and cocotb 2.1.0. The command
for one test was that of the `rates` target:

```
python tests/tb/scripts/run_tests.py --simulator build/tb/verilator/obj/Vtop \
    --results build/tb/groups/main-TEST/results --module test_top --limit 14400 \
    --jobs 1 --pythonpath tests/tb:model --tb-build build/tb/groups/main-TEST TEST
python tests/tb/scripts/check_rates.py build/tb/groups/main-*/rates.json
```

The wall times below were taken at a load average of 6 to 10.

| Test                                     | Simulated | Frames  | Wall time | Result |
|------------------------------------------|-----------|---------|-----------|--------|
| `test_rate_any_order_seed_1`             | 0.92 ms   | 4 x 18  | 89 s      | fails  |
| `test_rate_any_order_seed_2`             | 0.93 ms   | 4 x 18  | 83 s      | fails  |
| `test_rate_any_order_seed_3`             | 0.93 ms   | 4 x 18  | 89 s      | fails  |
| `test_rate_any_order_seed_4`             | 0.92 ms   | 4 x 18  | 90 s      | fails  |
| `test_rate_any_order_all_queues`         | 4.74 ms   | 4 x 128 | 442 s     | fails  |
| `test_rate_any_order_one_queue_per_port` | 4.57 ms   | 4 x 128 | 427 s     | fails  |
| `test_rate_one_queue_per_port`           | 4.55 ms   | 4 x 128 | 370 s     | passes |

Every frame and posted write of every run matched the reference model. The
runs fail on their intervals alone.

## 2 Results

`check_rates.py` printed the table below, with exit status 1. Its other rows
were runs not made in this group.

```
run                   frames     ms                 port 0                 port 1                 port 2                 port 3  verdict
                                       MB/s  longest  late    MB/s  longest  late    MB/s  longest  late    MB/s  longest  late
one_queue_per_port       128   4.55    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
any_order_1               18   0.92    118.75   53.17     1    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  ports [0] below 122.90 MB/s; ports [0] with intervals above the wire time
any_order_2               18   0.93    122.91   33.32     0    121.35   40.64     1    122.72   34.23     1    122.91   33.32     0  ports [1, 2] below 122.90 MB/s; ports [1, 2] with intervals above the wire time
any_order_3               18   0.93    117.62   46.87     2    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  ports [0] below 122.90 MB/s; ports [0] with intervals above the wire time
any_order_4               18   0.92    122.79   33.89     1    119.76   48.24     1    122.91   33.32     0    122.91   33.32     0  ports [0, 1] below 122.90 MB/s; ports [0, 1] with intervals above the wire time
any_all_queues           128   4.74    122.32   51.77     2    122.90   33.84     1    122.39   51.31     1    121.82   71.40     1  ports [0, 2, 3] below 122.90 MB/s; ports [0, 1, 2, 3] with intervals above the wire time
any_queue_per_port       128   4.57    122.85   35.35     1    122.39   51.44     1    122.91   33.32     0    122.78   37.82     1  ports [0, 1, 3] below 122.90 MB/s; ports [0, 1, 3] with intervals above the wire time
```

The late intervals are listed below by the queue and PSN of the frames at
their two ends. None ends in a queue's first frame less than 97.7 µs after its
START, so Spec. 11.9 excuses none of them.

| Run                  | Port | From (queue, PSN) | To (queue, PSN) | Interval  |
|----------------------|------|-------------------|-----------------|-----------|
| `any_order_1`        | 0    | 0, 0              | 0, 1            | 53.17 µs  |
| `any_order_2`        | 1    | 0, 0              | 0, 1            | 40.64 µs  |
| `any_order_2`        | 2    | 0, 0              | 0, 1            | 34.23 µs  |
| `any_order_3`        | 0    | 0, 0              | 0, 1            | 45.24 µs  |
| `any_order_3`        | 0    | 0, 1              | 0, 2            | 46.87 µs  |
| `any_order_4`        | 0    | 0, 0              | 0, 1            | 33.89 µs  |
| `any_order_4`        | 1    | 0, 0              | 0, 1            | 48.24 µs  |
| `any_all_queues`     | 0    | 0, 0              | 0, 1            | 51.77 µs  |
| `any_all_queues`     | 0    | 2, 0              | 3, 0            | 35.20 µs  |
| `any_all_queues`     | 1    | 0, 1              | 0, 2            | 33.84 µs  |
| `any_all_queues`     | 2    | 3, 0              | 1, 0            | 51.31 µs  |
| `any_all_queues`     | 3    | 2, 0              | 2, 1            | 71.40 µs  |
| `any_queue_per_port` | 0    | 0, 1              | 0, 2            | 35.35 µs  |
| `any_queue_per_port` | 1    | 0, 1              | 0, 2            | 51.44 µs  |
| `any_queue_per_port` | 3    | 0, 0              | 0, 1            | 37.82 µs  |

A descriptor fetch of 256 bytes took the times below from its MRD to the
hand-over of its last piece to the bridge model's packet source, against the 10 µs round trip
and 0.3 µs transfer that the refill margin of Spec. 11.6 assumes. Status re-reads are counted apart.

| Run                  | Fetches | Min      | Mean     | Max      | Longest fetch (port, tag, MRD, last piece) |
|----------------------|---------|----------|----------|----------|--------------------------------------------|
| `any_order_1`        | 156     | 9.10 µs  | 15.97 µs | 31.75 µs | 3, 0x1c0, 390.79 µs, 422.54 µs             |
| `any_order_2`        | 156     | 9.13 µs  | 15.52 µs | 42.00 µs | 2, 0x140, 558.53 µs, 600.53 µs             |
| `any_order_3`        | 156     | 9.16 µs  | 15.39 µs | 30.41 µs | 0, 0x041, 231.45 µs, 261.86 µs             |
| `any_order_4`        | 156     | 9.24 µs  | 15.71 µs | 35.03 µs | 2, 0x141, 593.95 µs, 628.97 µs             |
| `any_all_queues`     | 558     | 9.01 µs  | 11.95 µs | 44.38 µs | 0, 0x040, 373.84 µs, 418.22 µs             |
| `any_queue_per_port` | 531     | 9.04 µs  | 13.10 µs | 42.70 µs | 1, 0x0c0, 384.25 µs, 426.95 µs             |

With the host answering in request order, the same loads keep every interval
at 33.32 µs, one queue per port in this group and all queues in the release
1.2 rate runs.

| Load                 | Host order      | Longest interval, ports 0 to 3         | Late intervals |
|----------------------|-----------------|----------------------------------------|----------------|
| one queue per port   | request order   | 33.32, 33.32, 33.32, 33.32 µs          | 0              |
| one queue per port   | any order       | 35.35, 51.44, 33.32, 37.82 µs          | 3              |
| all queues           | request order   | 33.32 µs on every port (release 1.2)   | 0              |
| all queues           | any order       | 51.77, 33.84, 51.31, 71.40 µs          | 5              |

## 3 What was not checked

The fetch times were not traced into the descriptor unit, so which of the
late grants waited on a fetch was not shown here. Each gather scenario ran on
one seed per test, and only at the 9 to 10 µs ready time. The choice of the
next piece is made once at most one packet waits ahead of the link in the
bridge model, so it can lead the link by up to two packets (about 0.2 µs).
That pacing has no test of its own. The time of a last piece is taken when
the testbench writes it to the bridge model's packet source, up to about two
packets before the link carries it, not when the adapter stores it.
