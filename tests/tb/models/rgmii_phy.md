# rgmii_phy: RGMII PHY Model

## 1 Design

`rgmii_phy` is one gigabit PHY for testbenches. It takes the adapter's
transmit pins, checks every frame's preamble, SFD, gap and FCS, and hands
the frame bytes to the testbench one at a time. In the other direction it
drives RXC and sends frames that the testbench pushes into it byte by byte,
so a Python testbench handles only frame bytes. The model is behavioural
SystemVerilog and runs in Icarus (`-g2012`) and in Verilator with `--timing`.

The adapter's TXC leaves edge aligned with its data, and the model samples as
a PHY with its internal TXC delay would: on both edges of TXC delayed by
`TX_SAMPLE_DELAY_PS`. The low nibble and TX_EN are taken on the rising edge,
the high nibble and TX_EN xor TX_ER on the falling edge. RXC is centred in
the receive data eye: data and RX_CTL change a quarter period before each
RXC edge. A pushed frame goes out after a 7-byte preamble and the SFD, which
the model adds, and at least `RX_GAP_BYTES` idle bytes after the previous
one.

## 2 Parameters

The parameters below are fixed at elaboration.

| Parameter | Default | Meaning |
|---|---|---|
| `TX_SAMPLE_DELAY_PS` | 2000.0 | delay from a TXC edge to the model's sampling edge, ps |
| `RX_PPM` | 0.0 | offset of RXC from 125 MHz, ppm, positive is faster |
| `RX_GAP_BYTES` | 12 | idle bytes between two frames sent to the adapter |
| `SEND_BUFFER_BYTES` | 8192 | bytes the model holds for sending |

## 3 Ports

The RGMII ports connect to the adapter's pins of one port (`txc`,
`tx_ctl`, `txd`, `rxc`, `rx_ctl`, `rxd`). The other ports are listed below.

Frames received from the adapter appear on `tx_sample_clk`. The model
changes these outputs after the clock's falling edge, so a testbench reads
them at its rising edge. A frame is marked by `frame_start` with its first
byte, then one `frame_byte_valid` per byte, FCS included, and `frame_end` on
the first idle byte after it, when the frame's status outputs are valid.

| Port | Dir | Width | Meaning |
|---|---|---|---|
| `reset_n` | in | 1 | PHY reset: empties the send buffer and idles the receive line, RXC keeps running |
| `tx_sample_clk` | out | 1 | TXC delayed by `TX_SAMPLE_DELAY_PS` |
| `frame_byte_valid` | out | 1 | `frame_byte` holds the next byte of the frame |
| `frame_byte` | out | 8 | frame byte, destination MAC first |
| `frame_start` | out | 1 | first byte of a frame |
| `frame_end` | out | 1 | the frame has ended |
| `frame_length` | out | 16 | bytes from the destination MAC to the FCS |
| `frame_fcs_ok` | out | 1 | the FCS is correct |
| `frame_preamble_ok` | out | 1 | exactly seven preamble bytes, then the SFD |
| `frame_tx_error` | out | 1 | TX_ER was seen in the frame |
| `frame_gap_bytes` | out | 16 | idle bytes before the frame, set at `frame_start` |
| `frames_received` | out | int | frames ended so far |
| `bad_fcs_frames` | out | int | frames with a wrong FCS |
| `bad_preamble_frames` | out | int | frames with a wrong preamble or SFD |
| `short_gap_frames` | out | int | frames after a gap of fewer than 12 bytes |
| `short_frames` | out | int | frames of fewer than 64 bytes |
| `error_frames` | out | int | frames with TX_ER |
| `rx_clock_enable` | in | 1 | low holds RXC low, for clock-loss tests |
| `send_valid` | in | 1 | a byte of a frame to the adapter, taken on a rising edge of `rxc` |
| `send_ready` | out | 1 | the send buffer has room |
| `send_byte` | in | 8 | frame byte, destination MAC first, FCS included |
| `send_last` | in | 1 | last byte of the frame |
| `frames_sent` | out | int | frames sent to the adapter so far |

Every check also prints a line naming the fault, so a failure is visible in
the simulation log as well as in the counts.
