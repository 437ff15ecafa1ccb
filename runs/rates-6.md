# Rate runs with completions in any order

## 1 Runs

The any-order rate tests were run on the RTL of release 1.2 (commit
f34baf8). In these runs every read is ready 9 to 10 µs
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

The whole rate set was run on commit a4f9df1 with Verilator 5.046 and
cocotb 2.1.0, four tests at a time, at a load average of 9 to 10:

```
make -C tests/tb rates TB_PARALLEL=4
```

It ended with exit 2 after 2,203 s, because `check_rates.py` failed the six
any-order runs. `check_results.py` reported 14 passed and 6 failed. Every frame
and posted write of every run matched the reference model, so the any-order
runs fail on their intervals alone. The fourteen other runs passed, every
promised one with every port at 122.91 MB/s and no interval above 33.32 µs.

| Test                                     | Simulated | Frames  | Wall time | Result |
|------------------------------------------|-----------|---------|-----------|--------|
| `test_rate_any_order_seed_1`             | 0.93 ms   | 4 x 18  | 79 s      | fails  |
| `test_rate_any_order_seed_2`             | 0.93 ms   | 4 x 18  | 76 s      | fails  |
| `test_rate_any_order_seed_3`             | 0.92 ms   | 4 x 18  | 87 s      | fails  |
| `test_rate_any_order_seed_4`             | 0.92 ms   | 4 x 18  | 102 s     | fails  |
| `test_rate_any_order_all_queues`         | 4.73 ms   | 4 x 128 | 446 s     | fails  |
| `test_rate_any_order_one_queue_per_port` | 4.55 ms   | 4 x 128 | 426 s     | fails  |
| `test_rate_one_queue_per_port`           | 4.55 ms   | 4 x 128 | 385 s     | passes |
| `test_rate_all_queues`                   | 4.81 ms   | 4 x 128 | 397 s     | passes |

## 2 Results

`check_rates.py` printed these rows among those of the other runs.

```
run                   frames     ms                 port 0                 port 1                 port 2                 port 3  verdict
                                       MB/s  longest  late    MB/s  longest  late    MB/s  longest  late    MB/s  longest  late
all_queues               128   4.81    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
one_queue_per_port       128   4.55    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  meets line rate
any_order_1               18   0.93    120.26   45.80     1    122.91   33.32     0    122.91   33.32     0    122.50   35.22     1  ports [0, 3] below 122.90 MB/s; ports [0, 3] with intervals above the wire time
any_order_2               18   0.93    122.91   33.32     0    122.91   33.32     0    122.68   34.41     1    121.84   38.29     1  ports [2, 3] below 122.90 MB/s; ports [2, 3] with intervals above the wire time
any_order_3               18   0.92    121.03   42.13     1    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  ports [0] below 122.90 MB/s; ports [0] with intervals above the wire time
any_order_4               18   0.92    122.34   35.95     1    122.91   33.32     0    122.91   33.32     0    122.91   33.32     0  ports [0] below 122.90 MB/s; ports [0] with intervals above the wire time
any_all_queues           128   4.73    122.91   33.32     0    122.91   33.32     0    122.80   37.18     1    122.39   51.47     1  ports [2, 3] below 122.90 MB/s; ports [2, 3] with intervals above the wire time
any_queue_per_port       128   4.55    122.91   33.32     0    122.89   33.97     1    122.87   34.91     1    122.91   33.32     0  ports [2] below 122.90 MB/s; ports [1, 2] with intervals above the wire time
```

The late intervals are listed below by the queue and PSN of the frames at
their two ends. None ends in a queue's first frame less than 97.7 µs after its
START, so Spec. 11.9 excuses none of them.

| Run                  | Port | From (queue, PSN) | To (queue, PSN) | Interval  |
|----------------------|------|-------------------|-----------------|-----------|
| `any_order_1`        | 0    | 0, 1              | 0, 2            | 45.80 µs  |
| `any_order_1`        | 3    | 0, 0              | 0, 1            | 35.22 µs  |
| `any_order_2`        | 2    | 0, 1              | 0, 2            | 34.41 µs  |
| `any_order_2`        | 3    | 0, 1              | 0, 2            | 38.29 µs  |
| `any_order_3`        | 0    | 0, 0              | 0, 1            | 42.13 µs  |
| `any_order_4`        | 0    | 0, 0              | 0, 1            | 35.95 µs  |
| `any_all_queues`     | 2    | 2, 1              | 3, 0            | 37.18 µs  |
| `any_all_queues`     | 3    | 0, 1              | 1, 0            | 51.47 µs  |
| `any_queue_per_port` | 1    | 0, 0              | 0, 1            | 33.97 µs  |
| `any_queue_per_port` | 2    | 0, 0              | 0, 1            | 34.91 µs  |

A descriptor fetch of 256 bytes took the times below from its MRD to the
hand-over of its last piece to the bridge model's packet source, against the
10 µs round trip and 0.3 µs transfer that the refill margin of Spec. 11.6
assumes. Status re-reads are counted apart.

| Run                  | Fetches | Min      | Mean     | Max      | Longest fetch (port, tag, MRD, last piece) |
|----------------------|---------|----------|----------|----------|--------------------------------------------|
| `any_order_1`        | 156     | 9.14 µs  | 15.11 µs | 34.84 µs | 3, 0x1c1, 522.31 µs, 557.15 µs             |
| `any_order_2`        | 156     | 9.36 µs  | 15.93 µs | 39.39 µs | 0, 0x040, 305.70 µs, 345.09 µs             |
| `any_order_3`        | 156     | 9.04 µs  | 14.73 µs | 29.33 µs | 0, 0x041, 264.39 µs, 293.72 µs             |
| `any_order_4`        | 156     | 9.05 µs  | 14.73 µs | 32.65 µs | 3, 0x1c1, 345.30 µs, 377.95 µs             |
| `any_all_queues`     | 558     | 9.01 µs  | 11.88 µs | 35.46 µs | 2, 0x146, 381.77 µs, 417.24 µs             |
| `any_queue_per_port` | 531     | 9.03 µs  | 13.30 µs | 39.67 µs | 1, 0x0c1, 583.45 µs, 623.13 µs             |

With the host answering in request order, the same loads keep every interval
at 33.32 µs.

| Load                 | Host order      | Longest interval, ports 0 to 3         | Late intervals |
|----------------------|-----------------|----------------------------------------|----------------|
| one queue per port   | request order   | 33.32, 33.32, 33.32, 33.32 µs          | 0              |
| one queue per port   | any order       | 33.32, 33.97, 34.91, 33.32 µs          | 2              |
| all queues           | request order   | 33.32, 33.32, 33.32, 33.32 µs          | 0              |
| all queues           | any order       | 33.32, 33.32, 37.18, 51.47 µs          | 2              |

An earlier run of the six any-order tests on commit 95eaeb3, one test per
build folder, differed only in that the send loop was not woken by new
requests or credits while the link was busy. Its random draws differ, and all
six failed there too, with 33.84 to 71.40 µs intervals and fetches of up to
30.41 to 44.38 µs.

## 3 What was not checked

The fetch times were not traced into the descriptor unit, so which of the
late grants waited on a fetch was not shown here. Each gather scenario ran on
one seed per test, and only at the 9 to 10 µs ready time. The choice of the
next piece is made once at most one packet waits ahead of the link in the
bridge model, so it can lead the link by up to two packets (about 0.2 µs).
That pacing has no test of its own. The time of a last piece is taken when
the testbench writes it to the bridge model's packet source, up to about two
packets before the link carries it, not when the adapter stores it.
