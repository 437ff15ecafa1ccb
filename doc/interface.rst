.. ============================================================================
.. interface.rst : ports, registers and ordering rules of rnic_top
.. ============================================================================

=================================================
sirsasana-rnic Interface
=================================================

1 Top-Level Ports
=================

The adapter connects to the bridge chip over the source-synchronous link, to
four RGMII PHYs with their management and resets, and to a QSPI
configuration flash. Every port of ``rnic_top`` is listed below. Vector
widths count pins, and for the LVDS ports each pin is the positive side of a
pair. Pin sites are given in ``constraints/rnic_top.lpf``.

=================  =====  =====  ========  =========================================================
Port               Dir    Width  Standard  Function
=================  =====  =====  ========  =========================================================
clk_ref            in     1      LVCMOS33  25 MHz reference, GPLL input in bank 1
reset_n            in     1      LVCMOS33  board reset, active low
led_n              out    4      LVCMOS33  status LEDs, active low: [0] link up, [1] PLLs locked,
                                           [2] any queue reads STOPPED, LINK_DOWN and RESET
                                           included, [3] activity
link_rx_clk_p      in     1      LVDS      forwarded 300 MHz link clock on PCLKT6_0
link_rx_frame_p    in     1      LVDS      receive frame lane
link_rx_data_p     in     12     LVDS      receive data lanes 0 to 11
link_tx_clk_p      out    1      LVDS      forwarded 300 MHz transmit clock
link_tx_frame_p    out    1      LVDS      transmit frame lane
link_tx_data_p     out    4      LVDS      transmit data lanes 0 to 3
link_reset_n       out    1      LVCMOS25  holds the bridge link in training, low for at least 64
                                           clk_ref cycles at every retrain
link_alert_n       in     1      LVCMOS25  the bridge requests a retrain, a link down cause
eth_txc            out    4      LVCMOS25  RGMII transmit clock of each port
eth_tx_ctl         out    4      LVCMOS25  RGMII TX_CTL of each port
eth_txd            out    16     LVCMOS25  RGMII TXD, port p on [4p+3:4p]
eth_rxc            in     4      LVCMOS25  RGMII receive clock of each port, on PCLK pins
eth_rx_ctl         in     4      LVCMOS25  RGMII RX_CTL of each port
eth_rxd            in     16     LVCMOS25  RGMII RXD, port p on [4p+3:4p]
eth_mdc            out    2      LVCMOS25  MDC, [0] for PHYs 0 and 1, [1] for PHYs 2 and 3
eth_mdio           inout  2      LVCMOS25  MDIO, split as MDC
eth_reset_n        out    4      LVCMOS25  PHY resets, active low
eth_int_n          in     4      LVCMOS25  PHY interrupts, active low
flash_cs_n         out    1      LVCMOS33  QSPI chip select in bank 8
flash_dq           inout  4      LVCMOS33  QSPI data in bank 8, the clock leaves through USRMCLK
=================  =====  =====  ========  =========================================================

2 Registers
===========

2.1 Map
-------

Registers are 32-bit dwords at dword-aligned byte addresses of a 16-bit
space, reached with the RWR and RRD packets of the link. The regions are
listed below. A queue index is ``port x 16 + queue``.

===================  ====================================================
Range                Contents
===================  ====================================================
0x0000 to 0x07FF     queue windows, 0x20 per queue index
0x0800 to 0x0FFF     queue contexts, 0x20 per queue index
0x1000 to 0x10FF     global registers
0x1100 to 0x11FF     link registers
0x1200 to 0x12FF     port registers, 0x40 per port
0x1300 to 0x133F     MDIO, forwarded to the management unit
0x1340 to 0x137F     flash access, forwarded to the management unit
0x2000 to 0x3FFF     counters, forwarded to the counter unit
===================  ====================================================

Every address outside the registers listed in Sections 2.2 to 2.6, and
outside the forwarded regions of Section 2.7, is unmapped. Bits that a field table does not name read as zero and ignore
writes.

2.2 Queue window
----------------

Each queue has the window below at ``0x20 x index``. The window is latched
by START, so writes to it never affect a running queue or a held doorbell
(Section 4.1). Table bases are 32-byte aligned, which keeps every descriptor
within one 16-byte word pair of the descriptor cache.

======  ============  ======  ===========  =========================================================
Offset  Name          Access  Reset        Fields
======  ============  ======  ===========  =========================================================
0x00    TABLE_LO      RW      0x00000000   [31:5] table base [31:5], [4:0] read as zero
0x04    TABLE_HI      RW      0x00000000   [31:0] table base [63:32]
0x08    QUEUE_STATUS  RO      0x00000000   [0] RUNNING, [1] PENDING, [2] STOPPED, [3] START_REJECTED,
                                           [15:8] error code, [23:16] generation
0x0C    QUEUE_PARAM   RW      0x00000000   [15:0] destination queue pair, [23:16] weight
0x10    LAST_PTR      RW      0x00000000   [6:0] last descriptor of the first table
0x14    FIRST_PTR     RW      0x00000000   [6:0] first descriptor of the first table
0x18    CONTROL       RW      0x00000000   [1] no-interrupt, [0] done-all, for the first table
0x1C    START         WO      none         any value starts the queue (Section 4.1)
======  ============  ======  ===========  =========================================================

QUEUE_STATUS holds the state of the queue. RUNNING is set from an accepted
START until the last status entry of the chain has been written, and
STOPPED is set once a queue stopped by an error has drained and written its
error entry. The error code is that of Section 8.3 of the specification. It
reads as zero while RUNNING is set and keeps its value while the queue is
idle or stopped. The generation counts the starts that followed a core
reset, a fence or a queue error, modulo 256. The weight field of
QUEUE_PARAM sets the queue's share of its port in weighted round-robin
(specification, Section 6.1). It takes effect at the next START that the
port accepts, a START held as pending included.

The reset value in the table is that after configuration. A core reset
keeps every generation (Section 4.4): a queue that was running or pending
then reads STOPPED with code RESET (0x0C) and its generation, and every
other queue reads zero apart from its generation.

2.3 Queue context
-----------------

Each queue has the context below at ``0x0800 + 0x20 x index``. The context
is latched with the window at START. A MAC address is a 48-bit value whose
bits [47:40] are the first byte on the wire.

======  ===============  ======  ==========  ===========================================================
Offset  Name             Access  Reset       Fields
======  ===============  ======  ==========  ===========================================================
0x00    DEST_MAC_LO      RW      0x00000000  [31:0] destination MAC [31:0]
0x04    DEST_MAC_HI      RW      0x00000000  [15:0] destination MAC [47:32]
0x08    INTR_ADDR_LO     RW      0x00000000  [31:2] interrupt address [31:2], [1:0] read as zero
0x0C    INTR_ADDR_HI     RW      0x00000000  [31:0] interrupt address [63:32]
0x10    INTR_DATA        RW      0x00000000  [31:0] dword written at every interrupt
0x14    INTR_MODERATION  RW      0x00000000  [7:0] count threshold, [31:16] timer in ticks of 1,024
                                             core_clk cycles
======  ===============  ======  ==========  ===========================================================

Offsets 0x18 and 0x1C are unmapped. INTR_MODERATION acts as Section 9.4 of
the specification defines.

2.4 Global registers
--------------------

The global registers are listed below. The STATUS bits are synchronized to
core_clk, so a change is seen after at most three core_clk cycles.

=======  ==============  ======  ==========  ========================================================
Address  Name            Access  Reset       Fields
=======  ==============  ======  ==========  ========================================================
0x1000   ID              RO      0x524E4943  [31:0] device identifier
0x1004   VERSION         RO      0x00010000  [31:16] major, [15:0] minor
0x1008   CONTROL         RW      0x00000000  [3:0] SOFT_RESET of ports 3 to 0, the same bits as
                                             PORT_CONTROL[0] of each port
0x100C   STATUS          RO      input       [0] PLL A locked, [1] PLL B locked, [2] link up,
                                             [3] forwarded link clock present, [7:4] receive clock
                                             of ports 3 to 0 present, [11:8] receive domain of
                                             ports 3 to 0 in reset
0x1010   SCRATCH         RW      0x00000000  [31:0] free for software
0x1014   DROPPED_WRITES  RO      0x00000000  [31:0] writes dropped by the access rules, wraps
=======  ==============  ======  ==========  ========================================================

2.5 Link registers
------------------

The link registers are listed below. The read-only values are kept by the
link and monitor units, whose reset values they show, and the counters wrap
at 2^32.

=======  ======================  ======  ==========  ==============================================
Address  Name                    Access  Reset       Fields
=======  ======================  ======  ==========  ==============================================
0x1100   LINK_STATUS             RO      input       [0] UP, [1] TRAINING, [11:8] code of the
                                                     last link-down cause (specification
                                                     Section 8.1), 0xB (core reset) after a
                                                     board reset
0x1104   LINK_EPOCH              RO      input       [2:0] current link epoch, LINK_DOWNS[2:0]
0x1108   LINK_DOWNS              RO      input       [31:0] link downs, kept through a core reset,
                                                     which counts as one while the link is up
0x110C   LINK_CRC_ERRORS         RO      input       [31:0] packets that failed their CRC
0x1110   LINK_STALE_CPL          RO      input       [31:0] completions of an old epoch discarded
0x1114   LINK_TRAINING_ATTEMPTS  RO      input       [7:0] training attempts that ended without
                                                     the link up, by a timeout, a receive error,
                                                     a lost clock, an alert or PLL A unlocked,
                                                     wrapping after 255 and cleared by a core
                                                     reset, [31:8] read 0
0x1118   LINK_TIMEOUT            RW      0x000002DC  [15:0] completion timeout of data reads
                                                     (specification Section 6.5) in ticks of
                                                     128 core_clk cycles, 732 ticks are
                                                     0.999 ms, 0 disables the timer
=======  ======================  ======  ==========  ==============================================

2.6 Port registers
------------------

Port ``p`` has the registers below at ``0x1200 + 0x40 p``. Offsets 0x20 to
0x3C are unmapped.

======  =============  ======  ===========  ==========================================================
Offset  Name           Access  Reset        Fields
======  =============  ======  ===========  ==========================================================
0x00    PORT_MAC_LO    RW      0x0000000p   [31:0] source MAC [31:0]
0x04    PORT_MAC_HI    RW      0x00000200   [15:0] source MAC [47:32]
0x08    PORT_CONTROL   RW      0x00000000   [0] SOFT_RESET, holds the eth_rx_clk[p] domain in reset
0x0C    PORT_STATUS    RO      input        [0] receive clock present, [1] receive domain in reset,
                                            [2] a queue of the port is running, [3] a queue of the
                                            port reads STOPPED, LINK_DOWN and RESET included
0x10    GBN_TIMEOUT    RW      0x000003D1   [14:0] go-back-N timer in ticks of 96 core_clk cycles
                                            (1.024 µs), 977 ticks are 1.000 ms
0x14    RETRY_LIMIT    RW      0x00000007   [3:0] replays allowed before RETRY_LIMIT stops a queue
0x18    WINDOW         RW      0x00000008   [3:0] unacknowledged frames per queue, 0 acts as 1 and
                                            9 to 15 act as 8
0x1C    START_REJECTS  RO      0x00000000   [31:0] rejected STARTs of the port, wraps
======  =============  ======  ===========  ==========================================================

2.7 Forwarded regions
---------------------

The register bus passes the MDIO, flash and counter regions to the units
that hold them, over a sub-bus with one access open at a time, and takes
the next register packet only after the unit has answered. The outcomes are
listed below.

=========================================  ==============================================================
Region                                     Outcome
=========================================  ==============================================================
MDIO and flash, 0x1300 to 0x137F           forwarded to the management unit with the byte offset from
                                           0x1300; its read data and error status are returned, and a
                                           write it refuses is counted in DROPPED_WRITES
counters, 0x2000 to 0x3FFF                 forwarded to the counter unit with the byte offset from
                                           0x2000 (doc/counter_registers.rst); a write it refuses is
                                           counted in DROPPED_WRITES
receive counters of port p,                not forwarded while the eth_rx_clk[p] domain is in reset: a
0x3080 + 0x100 p to 0x30FC + 0x100 p       read returns zero with RCPL status 1, a write is dropped and
                                           counted
=========================================  ==============================================================

2.8 Access rules
----------------

Register packets are executed one at a time in arrival order. A read
returns the value left by every write before it, and every access ends with
one reg_done event, which returns one register credit. A read of a
write-only or unmapped address returns zero with RCPL status 1. A write to a
read-only or unmapped address is dropped and counted in DROPPED_WRITES. For
1,024 core_clk cycles after a core reset the register RAM is cleared, and no
register packet is taken during that time.

A write to START completes only when the descriptor unit of its port has
latched the whole window and context and has updated QUEUE_STATUS, so the
next access already sees the START.

3 Descriptor Unit at the Host
=============================

3.1 Descriptor reads
--------------------

A port reads descriptors with MRD requests on the descriptor pool, whose tag
is ``{epoch, port, 1, slot}``. Slots 0 to 6 fetch into the descriptor cache
and slot 7 re-reads descriptors for status entries (Section 3.2). The fetch
rules are listed below.

====================================  ==========================================================
Rule                                  Value
====================================  ==========================================================
descriptors per fetch                 1 to 8, 32 to 256 bytes
fetch boundaries                      never across a 256-byte host boundary or past LAST_PTR
when a queue fetches                  whenever 8 or more of its 64 cache entries are neither
                                      filled nor reserved, while its table has descriptors left
order of fetches across queues        round-robin among the queues holding fewer than 16
                                      descriptors first, a deeper refill only while two of the
                                      seven fetch slots are free
fetches of one queue in flight        any number, retired in issue order
table link                            followed after the fetch holding LAST_PTR has arrived
====================================  ==========================================================

A table link must point to a 32-byte aligned table with a LAST_PTR below
128. A link descriptor whose NEXT has bits [4:0] set or whose DESC_ID[15] is
set stops the queue with BAD_POINTER at that descriptor, unless the link
closes a loop, which is checked first and stops it with CHAIN_LOOP. Both are
reported after that descriptor's own transfer. Loops over table
bases are found with Brent's method restarted at every START. The walker
counts hops in 16 bits, so a loop is certain to be found only if it is
entered within the first 32,767 links after START.

3.2 Status entries and interrupts
---------------------------------

Status entries and interrupts are posted writes (MWR). They are written
when a work request is complete, which is when the ``frame_done`` event of
its last frame has arrived without error (specification Section 10.6). The
status entry of each descriptor carries its DESC_ID[6:0], so the port reads
the descriptors of a completed work request again on slot 7 before it
writes their entries. Software must therefore
leave descriptors unchanged until their status is written. The writes of one
queue are made in the order below.

1. For each completed work request, in order, the status entry of every
   descriptor of a done-all table and of every descriptor at LAST_PTR, with
   DONE set.
2. After the entry of a LAST_PTR descriptor, the interrupt of its table
   unless that table has its no-interrupt bit set, or held by the queue's
   INTR_MODERATION and written later (specification Section 9.4).
3. After a queue error, once the work requests before it have written their
   entries, the error entry (ERROR set, CODE, ID) and then the interrupt of
   its table unless that table has its no-interrupt bit set. The error
   entry of a descriptor error is written at that descriptor; a
   DESC_READ_ERROR entry has ID zero. The error entry of a ``frame_done``
   error (READ_ERROR, PARITY, RETRY_LIMIT) is written at the header of the
   work request of the failed frame, whose ID the port reads again on slot
   7. An error entry has DONE clear, unless its descriptor had already
   completed: a table link that fails the walk after its work request
   ended there gives a DONE entry and then an error entry with DONE and
   ERROR both set.

Entries of work requests that were not complete when the queue stopped are
never written. BAD_POINTER at START, LINK_DOWN and RESET write no entry. A
re-read that completes with an error stops the queue with DESC_READ_ERROR
and drops the write-back of that queue; a failed re-read of the header for
a frame error drops only that error entry.

3.3 Frames and queue errors
---------------------------

A queue starts a frame only while fewer than WINDOW of its frames are
without a ``frame_done`` event. A frame is counted when its first segment
command is taken, and uncounted by its ``frame_done`` event. The queue
scheduler serves the ready queues of a port by weighted round-robin, each
turn giving a queue up to its QUEUE_PARAM weight in frames (specification,
Section 6.1).

A port sends its frames in the order in which they become whole. When no
frame has been on the port's wire for 32.8 µs, and the bridge has lately
served many of the port's reads piece by piece, a whole frame with another
frame being written behind it can wait up to 51.7 µs before its preamble,
until the frame behind it is nearly written (specification, Section 7.7).
A bridge that returns each read's pieces together never causes the wait.

A queue error takes effect in queue order, as listed below.

============================================  ============================================================
Error                                         Outcome
============================================  ============================================================
found at a descriptor before any byte of      the frames before it are completed and reported, then the
the current frame was commanded               error entry and interrupt are written and the queue stops
found at a descriptor inside a frame          the frame is closed at once with a one-byte segment
                                              command for the first byte of its last segment. With
                                              earlier frames of the queue unacknowledged it is cancelled
                                              at the transport unit (``cancel_valid``), otherwise the
                                              replay epoch moves, so only that frame is dropped and
                                              never reported; then as above, and the port's other
                                              queues are not held
CHAIN_LOOP or BAD_POINTER at a table link     reported after the linking descriptor's own transfer: a
                                              work request that ends there completes, one that goes on
                                              stops inside its frame or at a frame end as above
``frame_done`` with an error code             the queue keeps serving replays of its earlier frames
(READ_ERROR, PARITY, RETRY_LIMIT)             until they are acknowledged, then stops with that code;
                                              the work requests before the failed one complete, the
                                              frames after it are never reported, and the error entry
                                              goes to the failed work request's header
a ``frame_done`` error for an earlier work    replaces the code and the error entry position of an
request, or an earlier frame of the same      earlier ``frame_done`` error
one, reported later
a ``frame_done`` error reported after a       ignored, the descriptor error stands; Section 8.2 of the
descriptor error stopped the queue            specification would let the earlier fault replace it
pending doorbell at any queue error           discarded
============================================  ============================================================

4 Ordering and Conflicts
========================

4.1 START
---------

A START latches the window and context of its queue, and its outcome
depends on the state of the queue, as listed below.

============================================  ============================================================
State at START                                Outcome
============================================  ============================================================
idle, nothing of an error left to clean up    starts at once, RUNNING set, START_REJECTED cleared
running, no doorbell held                     window held as the pending doorbell, PENDING set,
                                              START_REJECTED cleared, taken when the chain ends
pending                                       rejected, the held window is kept, START_REJECTED set,
                                              START_REJECTS incremented
stopped, frames, fetches or write-back of     held as the pending doorbell, STOPPED and the code stay
the stopped chain still outstanding           until the queue is drained and its error entry written,
                                              then the queue starts
stopped and drained                           starts at once, the code is cleared
idle, completion ring holds more than 10      held as the pending doorbell until the ring has room
of its 16 records
LAST_PTR below FIRST_PTR                      the queue stops with BAD_POINTER when the START or the
                                              held doorbell is taken, no status entry
============================================  ============================================================

The generation increments when the first START after a reset, a fence or a
queue error starts a chain. A START that stops with BAD_POINTER when it is
taken, or that is fenced in the cycle of a link down, starts no chain and
keeps the generation. An idle queue whose previous chain ended
normally keeps its generation, even while frames of that chain are still in
flight. Writes to the window and context registers are stored at once but
reach a queue only with its next accepted START.

4.2 Conflicts at the registers and the link
-------------------------------------------

The outcome of every other case where two requests can meet on one address
or resource is listed below.

=============================================  ===========================================================
Case                                           Outcome
=============================================  ===========================================================
START for two queues of one port               executed in arrival order, the second START reaches the
                                               port only after the first has been latched
register write and read to one address in      the read returns the written value, packets are executed
flight                                         in arrival order
START followed by a QUEUE_STATUS read          the read sees the START
register access to a port whose receive        core registers complete normally, that port's receive
domain is in reset                             counters return zero with RCPL status 1
completion of an old link epoch                discarded by the completion router and counted in
                                               LINK_STALE_CPL, no other effect
completion of the current epoch for a free     protocol error, the link goes down
descriptor slot
piece outside its request                      protocol error, the link goes down
pieces that take a slot beyond its request     protocol error, the link goes down
length
overlapping pieces                             not detected unless the byte count exceeds the request
                                               length, the later write wins in the cache, the bridge
                                               must never send them
descriptor fetch completion after a fence      the fence frees every slot and the epoch has changed, so
                                               the completion is discarded as stale
ACK or NAK of another generation               ignored by the transport unit (specification Section 7.6)
ACK above the highest PSN sent, NAK below the  ignored by the transport unit, no state changes
oldest unacknowledged PSN or above the         (specification Section 7.4)
highest PSN sent
frame completion reported before the unit      counted correctly, a frame is counted at its first
has handled the frame's last response          segment command
status write racing a new START of the same    the new chain's records follow the old chain's, so every
queue                                          entry of the old chain is written first, with the
                                               interrupt address and data latched by its own START
START taken by a port in the cycle of a link   executed before the fence: rejected if the queue holds a
down                                           pending doorbell, otherwise the queue reads STOPPED with
                                               code LINK_DOWN, idle or not, and the access completes
                                               only once that code is shown (specification Section 8.1)
START reaching a port after a link down        processed as any START, the queue fetches nothing until
                                               the link is up again
queue error inside a frame                     the frame is closed at once with a one-byte request for
                                               the first byte of its last segment and dropped by a cancel
                                               or the replay epoch; earlier frames are sent, and the
                                               port's other queues go on (Section 3.3)
link down while a queue error holds its        the queue is fenced as a running one and reads STOPPED
queue for the earlier frames                   with LINK_DOWN; neither the held error entry nor an
                                               unwritten entry of an earlier work request is written
replay request during that wait                ends the wait when it restores the queue, and the
                                               replayed walk finds the error again; one that fails the
                                               bound only moves the replay epoch and the wait goes on
queue error found between two frames with no   the queue stops at once, writes the entries of the work
earlier frame left in the count, or a report   requests before the error, then the error entry, and
that takes the last such frame out             reports nothing of the frames at or after it, even when a
                                               replay of the oldest frame waits for its copy
                                               (specification Section 8.2)
replay request that fails the bound while a    the replay epoch moves and the restore ends, and the queue
restore still has frames to command again      commands no frame until a request that fits (specification
                                               Section 7.5)
register packet during or just after a core    not taken while the core is in reset, nor for the 1,024
reset                                          cycles after it in which the register RAM is cleared
=============================================  ===========================================================

4.3 Link down
-------------

At link down every running or pending queue of every port is stopped with
LINK_DOWN, a held doorbell is dropped and the generation becomes due. The
descriptor units drop their outstanding fetches, completion records and
write-back, withdraw any host request that has not been transferred, and
raise fence_done once nothing is outstanding. No status entry or interrupt
is written for work that was in flight. A frame completion reported after
the fence for a frame issued before it is recognised by its request id and
ignored. A queue restarts only with a new START.

4.4 Core reset
--------------

A core reset returns every queue, context and register to its reset value,
with the exceptions below, which follow Section 3.2 of the specification.

==================================  ==============================================================
State                               After a core reset
==================================  ==============================================================
generation of each queue            kept; the first START after the reset opens the next one, and
                                    only configuration sets it to 0
queue that was running or pending   reads STOPPED with code RESET and writes no status entry
any other queue                     reads zero apart from its generation
held doorbells, fetches, records    dropped, the request ids of every queue start again at 0
==================================  ==============================================================
