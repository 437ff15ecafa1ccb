.. ============================================================================
.. counter_registers.rst : per-queue and per-port event counters
.. ============================================================================

1 Event Counters
================

The counter unit (``counters``, part of the monitor) counts transmit events
of every queue and transmit and receive events of every port. Each port has
its own bank: one block RAM that holds the port's counters, and an update
pipeline in ``core_clk`` that makes one read-modify-write per cycle. An event
adds to its counter three cycles after it is taken. An update that follows
another of the same counter within two cycles takes the new value from the
pipeline, so every event is counted whatever the pattern. Counters wrap at their width and never
saturate.

A core reset clears every counter. The RAM is cleared by a sweep of 128
cycles after the reset ends, and the register sub-bus is not ready until the
sweep has finished. A reset of one port's ``eth_rx_clk`` domain clears that
port's six receive counters (Section 1.6).

1.1 Sub-bus
-----------

The register bus forwards every access in 0x2000 to 0x3FFF to the unit
through the signals below, all in ``core_clk``.

=========================  ====  =====  ========================================================
Signal                     Dir   Width  Meaning
=========================  ====  =====  ========================================================
counter_request_valid      in    1
counter_request_ready      out   1
counter_request_write      in    1      1 write, 0 read
counter_request_address    in    13     byte offset from 0x2000, dword aligned
counter_request_data       in    32     ignored, any write clears
counter_response_valid     out   1      event, one per request, read or write, in order
counter_response_data      out   32     read data, zero for a write and for a refused access
counter_response_error     out   1      the access was refused (Section 1.2)
=========================  ====  =====  ========================================================

One access is open at a time. The next request can be transferred at the
earliest in the cycle of the previous response, or in the cycle after it for
a BYTES_SENT_LO read or a byte count clear, which take two RAM accesses.
``counter_request_ready`` is also low during a core reset and the clearing
sweep after it. The response follows the transfer by 6 cycles when no
transmit event of the addressed port is waiting, and by at most 44 cycles
otherwise (Section 1.4). An unmapped access, an access to COUNTER_STATUS and
a BYTES_SENT_HI read answered from the latched value are answered in the
cycle after the transfer.

1.2 Register map
----------------

The counters are laid out as listed below. A read of an address not listed
returns zero with ``counter_response_error`` set. A write to it is dropped
with ``counter_response_error`` set, so that the register bus counts it as a
dropped write (specification Section 9.3).

===================================  =================================================
Address                              Contents
===================================  =================================================
0x2000 + (port x 16 + queue) x 0x20  queue counters (Section 1.2.1)
0x3000 + port x 0x100                port counters (Section 1.2.2)
0x3080 + port x 0x100                receive counters (Section 1.2.2)
0x3F00                               COUNTER_STATUS
===================================  =================================================

A read returns the counter. A write of any value clears it. A write to
BYTES_SENT_LO or BYTES_SENT_HI clears the whole 48-bit count. A read of
BYTES_SENT_LO latches bits 47:32 of the same count, and a read of
BYTES_SENT_HI that immediately follows it, for the same queue and with no
other counter access between, returns the latched bits. Any other read of
BYTES_SENT_HI returns the live bits.

1.2.1 Queue counters
~~~~~~~~~~~~~~~~~~~~

Each of the 64 queues has the seven counters below at the given offset from
its block.

======  =======================  =====  ====================================================
Offset  Name                     Bits   Counts
======  =======================  =====  ====================================================
0x00    QUEUE_FRAMES_SENT        31:0   frames sent by the MAC, retransmissions included
0x04    QUEUE_BYTES_SENT_LO      31:0   payload bytes of those frames, bits 31:0
0x08    QUEUE_BYTES_SENT_HI      15:0   payload bytes, bits 47:32, upper bits read as zero
0x0C    QUEUE_MESSAGES_DONE      31:0   frames retired without error that end a message
0x10    QUEUE_FRAME_ERRORS       31:0   frames retired or dropped with an error code
0x14    QUEUE_STARTS_REJECTED    31:0   START writes rejected while PENDING was set
0x18    QUEUE_REPLAYS            31:0   go-back-N replays
0x1C    reserved                        unmapped
======  =======================  =====  ====================================================

1.2.2 Port counters
~~~~~~~~~~~~~~~~~~~

Each port has the counters below at the given offset from 0x3000 + port x
0x100. The six receive counters count events of the port's ``eth_rx_clk``
domain. An access to one of them is refused (specification Section 9.3) if
``core_clk`` sees that domain in reset at any time while the access is open.
``core_clk`` sees the reset two to three cycles after it is asserted and
released.

======  =======================  =====  ====================================================
Offset  Name                     Bits   Counts
======  =======================  =====  ====================================================
0x00    PORT_FRAMES_SENT         31:0   frames sent by the MAC on any queue of the port
0x04    PORT_CPL_TIMEOUTS        31:0   completion timeouts of the port's reorder buffer
0x80    RX_ACKS                  31:0   ACK and NAK frames written to the ACK FIFO
0x84    RX_DROP_FCS              31:0   frames dropped for a bad FCS or shorter than 64 bytes
0x88    RX_DROP_DESTINATION      31:0   frames dropped for another destination
0x8C    RX_DROP_ETHERTYPE        31:0   frames dropped for another EtherType
0x90    RX_DROP_OPCODE           31:0   frames dropped for another opcode
0x94    RX_ACK_OVERFLOW          31:0   ACK and NAK frames lost to a full ACK FIFO
======  =======================  =====  ====================================================

An ACK or NAK that passes every receive filter counts in exactly one of
RX_ACKS and RX_ACK_OVERFLOW, so their sum is the number of such frames.

1.2.3 COUNTER_STATUS
~~~~~~~~~~~~~~~~~~~~

COUNTER_STATUS bit *p* is set when an event of port *p* was lost because it
arrived faster than the rates of Section 1.5 allow. A write of any value
clears the bits. Its reset value is 0x0000_0000.

1.3 Event inputs
----------------

The integrator connects the inputs below. Each is a vector with port *p* in
slice *p* (bit *p*, or bits [4p+3:4p] for a queue, and so on). Every event is
a one-cycle pulse with no ready.

==========================  =====  ===============  ===============================================
Signal                      Width  Clock            Meaning
==========================  =====  ===============  ===============================================
frame_sent_valid            4      core_clk         the MAC has sent a frame
frame_sent_queue            16     core_clk         its queue
frame_sent_bytes            52     core_clk         its payload length, 1 to 4,096 (13 b per port)
frame_done_valid            4      core_clk         ``frame_done_valid`` of the transport unit
frame_done_queue            16     core_clk         ``frame_done_queue``
frame_done_message_last     4      core_clk         ``frame_done_message_last``
frame_done_error            32     core_clk         ``frame_done_error`` (8 b per port)
replay_valid                4      core_clk         ``replay_valid`` of the transport unit
replay_queue                16     core_clk         ``replay_queue``
start_rejected_valid        4      core_clk         a START was rejected (specification Section 8.4)
start_rejected_queue        16     core_clk         its queue
completion_timeout          4      core_clk         ``completion_timeout`` of the reorder buffer
eth_rx_clk                  4      --               receive clock of each port
eth_rx_reset                4      eth_rx_clk[p]    reset of each receive domain, active high
rx_ack_accepted             4      eth_rx_clk[p]    ``rx_ack_accepted`` of the transport unit
rx_drop_fcs                 4      eth_rx_clk[p]    ``rx_drop_fcs``
rx_drop_destination         4      eth_rx_clk[p]    ``rx_drop_destination``
rx_drop_ethertype           4      eth_rx_clk[p]    ``rx_drop_ethertype``
rx_drop_opcode              4      eth_rx_clk[p]    ``rx_drop_opcode``
rx_ack_overflow             4      eth_rx_clk[p]    ``rx_ack_overflow``
==========================  =====  ===============  ===============================================

A frame done event counts in QUEUE_FRAME_ERRORS when its error code is not
zero, and otherwise in QUEUE_MESSAGES_DONE when it ends a message. Other
frame done events are not counted. A sent frame adds one to
QUEUE_FRAMES_SENT and PORT_FRAMES_SENT and its length to the byte count.

1.4 Accesses and events on one counter
--------------------------------------

A read or clear transferred in cycle *t* acts after every transmit event
presented before cycle *t* and before every transmit event presented in
cycle *t* or later. To achieve this the bank marks the events already waiting
when the access is transferred, counts only those, and then takes the access.
Later events wait behind it, so the access waits for at most 38 updates.

A receive event reaches ``core_clk`` within one ``eth_rx_clk`` cycle and
five ``core_clk`` cycles after the edge that samples it. A read includes
every receive event that has reached ``core_clk`` when the read enters the
bank, which is between its transfer and its response. A clear drops those
events, and later ones count after it.

The four updates of a sent frame are never split by an access, so
QUEUE_FRAMES_SENT, PORT_FRAMES_SENT and the two byte words always agree with
each other when read.

1.5 Event rates
---------------

A bank makes one update per cycle. Frame done and replay events wait in a
16-entry queue each, because the go-back-N engine reports them in bursts.
The other transmit events wait in one holding register each. A receive event
type waits as a count of up to 15. No event is lost while the inputs stay
within the rates below, at ``core_clk`` of 93.75 MHz.

==========================  ================================================  ================
Input                       Highest rate                                      Held in
==========================  ================================================  ================
frame_done_valid            one per cycle, at most 16 waiting                 16-entry queue
replay_valid                one per cycle, at most 16 waiting                 16-entry queue
frame_sent_valid            one per 48 cycles                                 register, 4 updates
start_rejected_valid        one per 18 cycles                                 register
completion_timeout          one per 32 cycles                                 register
receive event, each type    one per ``eth_rx_clk`` cycle, at most 15 waiting  count
==========================  ================================================  ================

The figures follow from the specification and the units that drive the
inputs. A frame of at least 64 bytes takes 512 ns on the wire, which is 48
cycles, so a port sends at most one frame and judges at most one received
frame (two receive events at most) per 48 cycles. The register bus needs at
least 18 cycles for one START, and the reorder buffer raises a completion
timeout once per expiry of its wait timer. The go-back-N engine retires at
most eight frames in twelve cycles and reports replays in the same cycles.
Together these need at most 0.88 updates per cycle, so the queues drain.

1.6 Receive clock crossing and reset
------------------------------------

Each receive event type is counted modulo 4 in ``eth_rx_clk[p]``, and the
count crosses to ``core_clk`` in Gray code through two flip-flops. The
crossing is exact for any pattern of events up to one per ``eth_rx_clk``
cycle while ``core_clk`` runs faster than a third of ``eth_rx_clk``, because
each ``core_clk`` cycle then sees at most two steps of the count.

The counts in ``eth_rx_clk`` are reset by the core reset only. While a
port's receive domain is in reset its MAC receiver is silent, so the counts
stay still. The core side sees that reset through a two-flop synchronizer
and, while it sees it, drops arriving counts and marks the port's six receive
counters as zero. The first event after the reset then starts each counter
from zero. The following two rules must hold:

1. ``eth_rx_reset[p]`` must stay asserted for at least 8 ``core_clk``
   cycles (85 ns). Otherwise a receive event sampled just before the reset
   could still be counted after it. Each cause of that reset (board reset,
   receive clock loss, PORT_CONTROL soft reset) lasts for microseconds.
2. Receive events in the first three ``eth_rx_clk`` cycles after a core
   reset ends may not be counted, because the count in ``eth_rx_clk`` is
   still in reset.
