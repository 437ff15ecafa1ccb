# Reference model

The package `rnicmodel` is a bit-exact Python model of the send path of one port and of the
bridge link formats. The splitter, reorder buffer and packer are modelled byte for byte and
word for word. The descriptor unit, scheduler, go-back-N sender and status write-back are
modelled at transaction level, so the model predicts every frame byte, every read request
cut and every posted write, but not cycle timing. The expected frames of each queue are a
function of host memory, queue contexts and the START sequence only, and never of the order
or cutting of completions. Injected faults (error completions, peer drops) change them in a
fixed way. The package needs Python 3.11 and the standard library.

## 1 Modules

The modules are listed below in data-flow order.

| Module        | Contents                                                                 |
|---------------|--------------------------------------------------------------------------|
| `link`        | packet encode and decode, CRC-32, words, lanes, frame lane, tags, credits |
| `memory`      | sparse host memory and its seeded fill pattern                            |
| `descriptors` | descriptor and status layouts, table builders, chain walk, loop detector  |
| `splitter`    | request cuts, frame cutting, frame information, tag ring                  |
| `rob`         | slot storage at host alignment, piece accounting, parity, retirement      |
| `packer`      | shift-and-merge into payload beats, frame flush and abort                 |
| `transport`   | Ethernet and transport headers, FCS, opcodes, ACK and NAK frames          |
| `engine`      | port engine, several ports on one link (`Adapter`), link down and reset   |
| `host`        | host model serving reads, scenario builders                               |
| `peer`        | remote go-back-N receiver                                                 |
| `gen`         | test case writer and reader                                               |
| `codes`       | queue error codes                                                         |

## 2 Running

The self-checks compare the model with an independent computation of the expected frames and
show that each check catches a fault planted in the model.

```
python3 -m pytest -q model/selftest
```

A test case is written with the generator, from the repository root:

```
PYTHONPATH=model python3 -m rnicmodel.gen basic --seed 1 --out build/model/basic
```

The scenarios are `basic`, `errors`, `segments`, `table_ring`, `pending_doorbell`,
`go_back_n`, `rate`, `bad_magic`, `zero_length`, `length_mismatch`, `loop_first`,
`loop_later` and `loop_self`. Before it writes anything, the generator runs the scenario
under four host settings (random cuts with stalls, 64-byte cuts, in-order single pieces,
heavy reordering). It fails if frames, queue status, posted writes or START results differ
between them.

## 3 Test case files

A case directory holds the files below.

| File         | Contents                                                                   |
|--------------|----------------------------------------------------------------------------|
| `case.json`  | ports, steps, host and peer settings, expected queue status and writes      |
| `memory.hex` | host memory before the first step, `@address` lines and 16 bytes a line     |
| `frames.hex` | one distinct frame a line: port, queue, generation, PSN, length, bytes      |
| `README.md`  | the command that generated the case                                        |

The steps are applied in order. The testbench writes every START of a group back to back and
then waits at `run` until every queue is idle with all its frames acknowledged.

| Step      | Fields                                                    | Action                       |
|-----------|-----------------------------------------------------------|------------------------------|
| `context` | port, queue, dest_mac, queue_pair, interrupt_address, interrupt_data | queue context write |
| `start`   | port, queue, table, first, last, control                  | queue window write and START |
| `write`   | address, data (hex)                                       | host memory write by software |
| `run`     |                                                           | wait for idle                |

Host settings are the keyword arguments of `HostModel`. Its `error_addresses` are listed as
`[address, status]` pairs. Peer faults (`drop_psns`, `nak_psns`, `ack_loss`) are listed as
`[source_queue, psn, count]`, where a negative count applies for ever. Frames are compared per
queue, generation and PSN, and a retransmitted frame must be identical to the first copy.
Wire order across queues, and the interleaving of posted writes across queues, are not
predicted. `expected.ports.<port>.queues.<queue>.writes` lists each queue's own posted writes
in order as `[kind, address, value]`.

`rnicmodel.gen.load_case(directory)` reads a case back, with the memory image as a
`HostMemory` and the frames as `(port, queue, generation, psn, bytes)`.

## 4 Limits

The model has no clock. Its host round trip (`round_trip_ns`) is carried into the case for
the testbench and is not used by the model. With `any_order_ns` the host model serves the
testbench one ready piece at a time by `next_piece`, and the model, which gives no time,
receives every piece at once in a random order. Interrupt moderation thresholds and timers are not
modelled, so every interrupt is sent at once. A link drop is not a function of the steps alone,
so cases with one are not generated. The frames sent before it must be a prefix, per queue,
of those of the same case without the drop. A replay reuses the stored frame plan and does not
fetch descriptors again.
