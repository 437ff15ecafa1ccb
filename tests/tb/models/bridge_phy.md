# bridge_phy: Bridge Link Model

## 1 Design

`bridge_phy` is the bridge's end of the host link for testbenches. It drives
the adapter's receive pins with 12 data lanes, the frame lane and a forwarded
300 MHz clock at 600 Mb/s, and it receives the adapter's 4 data lanes, frame
lane and clock. It runs its own side of training and then moves whole
packets between the link and two byte streams on `tb_clk`, so a Python
testbench handles only packet bytes. The model is behavioural
SystemVerilog and runs in Icarus (`-g2012`) and in Verilator with `--timing`.

The transmit clock is centred in the data eye: data and frame change at each
UI boundary and the clock half a UI later. Every lane and the clock then
pass through a transport delay of 20 ns plus their own skew, so any lane
can be moved either way against the clock. The receive side samples each
of the adapter's lanes a quarter clock period after every edge of the
adapter's edge-aligned clock, which is how the bridge centres that clock.

The eye of the lanes into the adapter is open by default. With a closure
of D ps, every transition of every data lane and of the frame lane is moved
by D ps, earlier or later at random, so the adapter reads either bit with
equal chance when it samples within D ps of the nominal transition, and
the right bit elsewhere. The opening left is one UI less 2D. Each lane draws
from its own xorshift generator, seeded from the eye seed and the lane
number, so a run is reproducible. The adapter's DELAYF model is a transport
delay, so the closure applies at the IDDRX2F sampling edge whatever tap a
lane is set to.

The forwarded clock has no jitter by default. With a jitter of J ps peak to
peak, every clock edge is moved by J/2 ps, earlier or later at random, from
a generator of its own (index 13), so turning jitter on leaves the draws of
the lanes unchanged. A lane closed by D ps and sampled by a clock with a
jitter of J ps leaves an eye of one UI less 2D and J against that clock.

## 2 Parameters

The parameters below are fixed at elaboration.

| Parameter | Default | Meaning |
|---|---|---|
| `LANE_SKEW_PS` | 0 | signed 16-bit skew of data lane i in bits [16i+15:16i], ps, positive is later than the centred position |
| `CLOCK_PPM` | 0 | offset of the forwarded clock from 300 MHz, ppm |
| `REQUEST_CREDITS_INITIAL` | 32 | request credits granted by the first CRD after training |
| `EYE_CLOSURE_PS` | 0 | eye closure either side of each receive transition, ps, 0 is off |
| `EYE_SEED` | 1 | seed of the eye generators |
| `CLOCK_JITTER_PS` | 0 | jitter of the forwarded clock, ps peak to peak, 0 is off |

The adapter deskews 0 to 15 UI and its lane delay adds up to 3.1 ns, so
skews should stay within -6 UI to +6 UI (about ±10,000 ps). The closure
and the jitter must each stay below half a UI (833 ps).

The variables below hold the lane timing at run time. Each starts from its
parameter, or from zero, and a testbench may write it before training, as
the eye tests do through VPI. A change is taken at the next transition of
each lane. The plusargs `+link_eye_ps=N`, `+link_eye_seed=N` and
`+link_jitter_ps=N` set the eye and the jitter of a whole run.

| Variable | Start | Meaning |
|---|---|---|
| `lane_skew_ps` | `LANE_SKEW_PS` | data lane skews, same layout |
| `frame_skew_ps` | 0 | signed skew of the frame lane against the centred position, ps |
| `clock_skew_ps` | 0 | signed skew of the forwarded clock, ps, positive is later |
| `eye_closure_ps` | `EYE_CLOSURE_PS` | eye closure, ps |
| `eye_seed` | `EYE_SEED` | eye seed, a change reseeds every lane |
| `eye_moves` | 0 | transitions moved by the eye on each lane, frame lane at index 12 |
| `clock_jitter_ps` | `CLOCK_JITTER_PS` | jitter of the forwarded clock, ps peak to peak |
| `clock_moves` | 0 | forwarded clock edges moved by the jitter |
| `framing_delay_ns` | 0 | the frame lane is held low for this long after every release of `link_reset_n`, 0 is off |

## 3 Ports

The link pins connect to the adapter pins of the same names. The other ports
are listed below. Byte streams transfer on a rising edge of `tb_clk` where
valid and ready are both high. The model changes its outputs on falling
edges, so a testbench samples and drives on rising edges. The exceptions are
`send_ready` and `recv_valid`, which fall as soon as `link_reset_n` goes low
(Section 6).

| Port | Dir | Width | Meaning |
|---|---|---|---|
| `tb_clk` | in | 1 | clock of the byte streams, any rate |
| `send_valid` | in | 1 | a byte of a packet to the adapter |
| `send_ready` | out | 1 | high while the link is active in both directions |
| `send_data` | in | 8 | packet byte, byte 0 first |
| `send_last` | in | 1 | last byte of the packet |
| `recv_valid` | out | 1 | a byte of a packet from the adapter |
| `recv_ready` | in | 1 | |
| `recv_data` | out | 8 | packet byte, byte 0 first, CRC included |
| `recv_last` | out | 1 | last byte of the packet |
| `recv_crc_ok` | out | 1 | the packet's CRC is correct, valid on every byte |
| `alert` | in | 1 | drives `link_alert_n` low |
| `clock_stop` | in | 1 | holds the forwarded clock, for clock-loss tests |
| `ppm_adjust` | in | 32 | signed ppm added to `CLOCK_PPM`, taken at every word |
| `auto_request_credits` | in | 1 | return one request credit for every MRD or MWR received |
| `rx_locked` | out | 1 | the model's receiver is locked |
| `tx_active` | out | 1 | the model has sent its 16 TS with READY |
| `rx_active` | out | 1 | the model has seen the adapter's first packet after training |
| `link_active` | out | 1 | `tx_active` and `rx_active` |
| `adapter_flags` | out | 2 | LOCKED and READY of the adapter's last TS |
| `completion_credits_granted` | out | 16 | from the adapter's last CRD |
| `register_credits_granted` | out | 16 | from the adapter's last CRD |
| `request_credits_granted` | out | 16 | cumulative request credits the model has sent |
| `crc_errors` | out | 16 | adapter packets with a bad CRC |
| `framing_errors` | out | 16 | bad frame codes, and TS after training |
| `dropped_packets` | out | 16 | queued packets dropped by a link reset |

## 4 Packets

Python supplies whole packets as they go on the wire: header, data, zero
padding and the CRC-32 in the last four bytes, a multiple of 6 bytes in all.
The model does not add or check the CRC of packets it sends, so a bad CRC
is made by corrupting a byte. A packet that is not a multiple of 6 bytes is
padded with zeros after its last byte, which puts its CRC in the wrong place.
Packets are sent back to back in the order they were pushed, one word per
link clock.

Every packet the adapter sends after training, CRD packets included, appears
on the receive stream with `recv_crc_ok` set or clear. TS packets never do.

## 5 Training and credits

While `link_reset_n` is low the model sends IDLE words and clears its
receiver, its credit counts and both byte queues. After the release it sends
TS, locks its receiver with the same steps as the adapter (word lock on 64
valid frame codes, one deskew offset per lane over 4 TS, lock after 16 TS
with a good CRC), sets READY after 8 TS with the adapter's LOCKED flag, sends
16 more TS with READY and goes active. Its first packet is a CRD granting
`REQUEST_CREDITS_INITIAL` request credits.

Request credits are the model's only automatic credit traffic. With
`auto_request_credits` high, each MRD or MWR with a good CRC adds one to the
cumulative grant and the model sends a CRD ahead of any queued packet.
With it low, Python sends its own CRD packets and must continue the
cumulative count from `request_credits_granted`. Completion and register
credits are not enforced by the model: a testbench that must respect them
compares the bytes it has sent with `completion_credits_granted` and
`register_credits_granted`.

## 6 Link reset

A link reset loses what the bridge had in flight, as on the real link. When
`link_reset_n` falls, the model drops the packets queued for the adapter and
the part of a packet still being pushed, the adapter packet it is receiving
on the wire and every packet queued on the receive stream. A packet of which
some bytes were already handed over is dropped with the rest.

`recv_valid` is gated by `link_reset_n`, so it falls at the reset edge
rather than at the next falling edge of `tb_clk` and stays low until the
release. A consumer may therefore drop its partial packet on any rising
edge of `tb_clk` while `link_reset_n` is low, as the packet sink of the
top-level testbench does, and no byte of a dropped packet reaches it after
that edge. Note that the output register alone does not give this. A reset
falling in the half period before a rising edge would leave the byte of the
last falling edge on the stream after the queue was cleared, and the sink
would take it as the start of a new packet. If that byte was the last of
its packet, the sink closed a 1-byte record with a good CRC flag. A reset
edge at exactly the same simulated time as a rising edge of `tb_clk` is not
covered, because the order of the two is then up to the simulator. The
adapter drives `link_reset_n` from its own clocks, which keep no fixed phase
with `tb_clk`.

The counts below are variables of the model rather than ports. The link
driver of the top-level testbench logs their increase at every link up.

| Variable | Meaning |
|---|---|
| `recv_dropped_packets` | adapter packets dropped at link resets, on the wire or queued |
| `recv_cut_packets` | those of them of which some bytes had already been handed over |
