.. ============================================================================
.. specification.rst : sirsasana-rnic send adapter specification
.. ============================================================================

==============================================
sirsasana-rnic Four-Port RDMA Send Adapter
==============================================

1 Design
========

1.1 Function
------------

The adapter is the send engine of a four-port gigabit RDMA NIC in an
LFE5U-85F-8BG381. Host software builds chained descriptor tables in host
memory and writes a per-queue START register. Each port walks the tables of
its sixteen send queues, reads the gather segments from host memory over the
bridge link, puts the returned bytes back in order, packs them into jumbo
Ethernet frames that carry the transport header, and sends them through an
RGMII PHY. The remote peer acknowledges frames, and a go-back-N sender
retransmits what was lost.

Data moves through the units in this order:

1. A register write to START arrives over the bridge link and wakes a queue.
2. The descriptor unit fetches the queue's descriptors, checks them and walks
   the chain.
3. The splitter cuts each gather segment into read requests and gives each one
   a tag of the port's 64-tag pool.
4. The bridge link carries the read requests out and the completions back, in
   any order and in pieces.
5. The reorder buffer (ROB) stores each piece in its tag slot and retires
   slots in allocation order.
6. The packer shifts and merges the retired bytes into frame order and cuts
   frames.
7. The transport unit adds the Ethernet and transport headers, holds each
   frame in its frame FIFO until it is whole, and the MAC sends it.
8. Acknowledgements retire frames. The status write-back and any interrupt
   follow the last acknowledged frame of a work request.

1.2 Units
---------

The table below lists the units. The LUT and EBR estimates are the
requirements' and are neither padded nor cut to match. Beside each estimate
is the unit's size per copy when it is synthesized alone (``make
unit-sizes`` in the release run), counting two LUT4 per carry
cell and four per LUT-RAM cell. The register bus row includes the flash and
MDIO controller (``mgmt``), and the monitor row the counters and the link
monitor.

============  ==========  =====  =======  =======  ======  =======  ==================================================
Unit          Module      Count  LUTs     LUT4     EBR     EBR      Contents
                                 (est.)   (built)  (est.)  (built)
============  ==========  =====  =======  =======  ======  =======  ==================================================
Host link     ``hlink``   1      5,000    3,895    8       3        lane delay, word lock, deskew, framing, CRC-32,
                                                                    credits, RX and TX clock-crossing FIFOs,
                                                                    completion router
Register bus  ``regbus``  1      2,500    2,035    6       3        register decode, queue windows and contexts,
                                                                    global registers, flash and MDIO access
Descriptor    ``desc``    4      1,800    7,742    4       23       scheduler, descriptor fetch and cache, checks,
                                                                    chain walker, status write-back, interrupts
Splitter      ``split``   4      2,200    754      2       0        boundary splitting, tag ring, frame information
Reorder       ``rob``     4      1,500    1,600    16      16       64 slots of 512 B with byte parity, piece
                                                                    accounting, in-order retirement
Packer        ``pack``    4      2,600    895      2       0        byte-shift realigner, payload packer, frame
                                                                    cutting
Transport     ``xport``   4      2,600    3,017    7       6        headers, frame FIFO, go-back-N, MAC, RGMII, ACK
                                                                    receiver
Monitor       ``mon``     1      1,500    2,263    4       4        counters, link monitor, clock-loss watchdogs
============  ==========  =====  =======  =======  ======  =======  ==================================================

The descriptor unit is four times its estimate (6,092 LUT4 cells, 545
carry cells and 140 LUT-RAM cells alone), and its descriptor cache takes 16
of its 23 EBR (Section 6.2). The estimate predates the replay
points, interrupt moderation and weighted round-robin that the unit now
holds. Most of its logic is in the sequencer, in the rules that form a
queue's row, the write data of its state RAM and its 64-bit frame, fetch and
write-back contexts, and in the per-queue bits that a choice reads for all
sixteen queues at once (Section 6.7). The splitter and packer come out at a
third of their estimates, so the whole design, at 66,709 LUT4 in one
synthesis with the port engines kept, is 1.29 times the estimated total.
It uses 190 of the device's 208 EBR (91.3 %) against the 142 of the
estimates. Every figure of this section comes from the release 1.4 run on
commit cfc1ae8.

Every port has its own ``desc``, ``split``, ``rob``, ``pack`` and ``xport``.
The host link, register bus and monitor are shared. The per-port units are
grouped in ``port_engine``, which synthesis keeps as a module of its own
(floorplan, Section 1), and the top level is ``rnic_top``.

2 Clocks
========

Every clock follows from a rate. The fabric domains are listed below.

=================  ==========  =====================================  ===================================
Clock              Rate        Source                                 Used by
=================  ==========  =====================================  ===================================
``clk_ref``        25 MHz      board oscillator, GPLL input, bank 1   reset sequencing, watchdogs, MDIO,
                                                                      flash
``link_rx_eclk``   300 MHz     bridge forwarded clock on PCLKT6_0,    IDDRX2F cells only
                               ECLKSYNCB
``link_rx_clk``    150 MHz     CLKDIVF divide by 2 of link_rx_eclk    training, deskew, deframing, CRC,
                                                                      RX FIFO write
``link_tx_eclk``   300 MHz     PLL A, ECLKSYNCB                       ODDRX2F cells only
``link_tx_clk``    150 MHz     CLKDIVF divide by 2 of link_tx_eclk    TX framing, CRC, TX FIFO read
``core_clk``       93.75 MHz   PLL B output 1                         registers and all port units
``eth_tx_clk``     125 MHz     PLL B output 2                         four MAC transmitters, ODDRX1F
``eth_rx_clk[p]``  125 MHz     PHY p RXC on its PCLK pin              MAC receiver p, IDDRX1F
=================  ==========  =====================================  ===================================

PLL A multiplies the 25 MHz reference by 24 to a 600 MHz VCO and divides by
2 for ``link_tx_eclk``. PLL B runs its VCO at 750 MHz (25 MHz times 30) and
divides by 8 for ``core_clk`` and by 6 for ``eth_tx_clk``. The forwarded link
clock and the four PHY receive clocks are asynchronous to ``clk_ref`` and to
each other, and every crossing between any two domains goes through a
synchronizer or a clock-crossing FIFO listed in Section 10.7. MDC is a
registered output of the ``clk_ref`` domain and is never used as a clock. No
fabric logic runs on an ECLK.

3 Resets
========

3.1 Reset sources
-----------------

Every domain has its own reset, asserted asynchronously and released
synchronously through a two-stage synchronizer in that domain. The table
below lists what asserts each reset.

===================  ==========================================================================
Reset                Asserted by
===================  ==========================================================================
``clk_ref``          board ``reset_n``
``core_clk``         board reset, PLL B unlock
``eth_tx_clk``       board reset, PLL B unlock
``link_tx_clk``      board reset, PLL A unlock, link retrain
``link_rx_clk``      board reset, forwarded clock loss, link retrain
``eth_rx_clk[p]``    board reset, receive clock loss on port p, PORT_CONTROL[p].soft_reset
===================  ==========================================================================

3.2 Reset of one domain alone
-----------------------------

The outcome of a reset of each domain alone is fixed below. In every case no
interface accepts a transfer while the logic behind it is in reset: its
ready output is low and its valid output is low from the cycle the reset is
asserted until the cycle after it is released.

===================  ==========================================================================
Domain in reset      Outcome
===================  ==========================================================================
``core_clk``         Every queue, context and counter returns to its reset value, except the
                     queue generations (Section 7.6) and the link-down count that gives
                     LINK_DOWNS and the link epoch (Section 4.4). A queue that was running or pending reads
                     STOPPED with code RESET. The link goes down (Section 8) and training waits
                     until the core is out of reset. The eth_tx domain is reset with it because
                     both come from PLL B.
``link_tx_clk``      The TX FIFO is reset on both sides. The link goes down.
``link_rx_clk``      The RX FIFO is reset on both sides. The link goes down.
``eth_tx_clk``       Only with core reset (same PLL). Frame FIFOs are reset on both sides. A
                     frame that is being sent is cut short on the wire with a bad FCS, and the
                     peer drops it.
``eth_rx_clk[p]``    MAC receiver p and both sides of ACK FIFO p are reset, and port p's six
                     receive counters are cleared. Register accesses to those counters are
                     refused while the core sees the reset, which must last at least 8
                     ``core_clk`` cycles. Port p goes on sending, its unacknowledged frames
                     time out (Section 7.6), and the other ports never wait on it.
``clk_ref``          Board reset only, which resets every domain.
===================  ==========================================================================

3.3 Clock-crossing FIFO reset
-----------------------------

Each clock-crossing FIFO has one reset for both halves. A reset of either
side's domain raises a reset request that is synchronized into the other
side. Both halves hold their pointers at zero, with the write side's ready
and the read side's valid low, until each side has seen the other side's
request and then the other side's release. The sequence is a four-phase
handshake (request, acknowledge, release, acknowledge of release), so no side
can leave reset with a stale pointer. A FIFO whose other side has no clock
(a lost RXC or forwarded clock) stays in reset until that clock returns and
the handshake completes.

3.4 Clock-loss watchdogs
------------------------

The forwarded link clock and each PHY receive clock drive a divide-by-16
toggle in their own domain. The ``clk_ref`` domain samples each toggle
through a two-stage synchronizer and declares the clock lost when it has not
changed for 64 ``clk_ref`` cycles (2.56 µs). A lost forwarded clock takes the
link down. A lost receive clock holds that port's MAC receiver in reset. A
clock is declared present again after 1,024 ``clk_ref`` cycles of toggles.

4 Bridge Link
=============

4.1 Lanes and words
-------------------

The link is source synchronous. The receive direction (bridge to adapter) has
12 data lanes, a frame lane and a clock lane. The transmit direction has 4
data lanes, a frame lane and a clock lane. Every lane runs at 600 Mb/s with
the 300 MHz clock sampled on both edges, and each gearing domain takes 4 UI
per lane per 150 MHz cycle. The resulting words are given below.

=========  ======  =====  =============  ==================
Direction  Lanes   Word   Word rate      Raw bandwidth
=========  ======  =====  =============  ==================
RX         12      48 b   150 Mword/s    900 MB/s
TX         4       16 b   150 Mword/s    300 MB/s
=========  ======  =====  =============  ==================

Lane *i* carries word bits [4i+3:4i], with bit 4i+3 sent first. Byte *b* of a
word is word bits [8b+7:8b], so byte 0 is lanes 0 and 1. The bridge forwards
its clock centred in the data eye. The adapter forwards its clock edge
aligned, and the bridge centres it (assumed bridge capability, Section 12.1).

The frame lane carries one of three 4-UI codes per word, first UI first. The
only 0-to-1 transition of the frame lane is at a word boundary, which is what
word lock finds.

=======  ======  ===========================
Code     Value   Meaning
=======  ======  ===========================
IDLE     1000    no packet word
DATA     1100    word of a packet, not first
START    1110    first word of a packet
=======  ======  ===========================

A packet is a START word followed by DATA words and ends at the word before
the next START or IDLE word. Any other frame code after word lock is a link
error.

4.2 Training
------------

Training aligns each receiver and then exchanges readiness. A training
sequence (TS) is a packet whose first four words carry the nibble sequence
F, 0, C, A on every data lane (the 16-UI pattern 1111 0000 1100 1010, whose
16 rotations are all different). The 2-byte TS status and the CRC-32 follow
(Section 4.3).

The receiver aligns in five steps:

1. Frame lane delay: the receiver first waits for one 4-UI phase (0 to 3 UI)
   of the frame lane to carry valid frame codes in 64 consecutive words,
   which shows that the bridge is framing. Only the training timeout ends
   this wait. The frame lane's current tap may sit on its edge, so the tap
   is held for 512 ``link_rx_clk`` cycles (3.4 µs) at a time, first at the
   current tap and then at taps 0, 8, 16 and so on to 120, after which the
   sequence starts again at tap 0. The current tap is 0 after configuration
   and otherwise the one left by the last attempt, which is any scan point
   when that attempt ended inside the scan. The 16 taps of the sequence are
   200 ps apart and span more than one UI, so at least one lies in the 318
   ps passing window of Section 12.1 whenever the bridge is framing. A pass
   over the 16 taps takes 8,451 cycles (56 µs). Once the wait has ended, the
   frame lane's DELAYF (128 taps) is loaded with tap 0 and stepped over taps
   0 to 124 in steps of 4. At each step the lane passes if one phase carries
   valid frame codes in 64 consecutive words. No rotation of a valid code is
   valid, so at most one phase can pass. The frame lane's delay is set to
   the centre of the longest run of passing taps that share one phase. A
   frame lane with no passing tap fails training.
2. Word lock: at the centred tap the frame lane's phase is chosen as the one
   at which 64 consecutive words carry valid frame codes. Bit and word
   alignment are done in fabric, and the ALIGNWD input of the IDDRX2F is
   unused.
3. Data lane delay: the data lanes are scanned one at a time like the frame
   lane. At each step a data lane passes if 4 consecutive TS show the
   pattern at one fixed offset, and its delay is set to the centre of the
   longest run of passing taps with one offset. A lane with no passing tap
   fails training.
4. Deskew: each data lane is delayed by 0 to 15 UI so that its pattern lines
   up with the frame lane's TS words. The frame lane is delayed by a fixed 8
   UI, so a data lane may lead it by up to 7 UI or lag it by up to 8 UI.
   Every lane's own tap of at most 3.1 ns (1.9 UI) adds to its delay. The
   frame lane's tap shrinks the lead allowed for a data lane and the data
   lane's tap shrinks the lag allowed, so at the pins a data lane may lead
   the frame lane by at least 5.1 UI and lag it by at least 6.1 UI, far more
   than the lane skew of Section 12.1.
5. Lock: the receiver is locked after 16 consecutive TS that pass the CRC
   check with the chosen delays and offsets.

The frame lane scan takes 32 steps of about 92 ``link_rx_clk`` cycles, or
about 20 µs with the final measurement, and each data lane takes about
12 µs. Alignment therefore takes about 170 µs once the wait has ended. The
wait ends at most 57 µs after the bridge starts framing (one pass over the
16 taps and 64 words). The bridge is assumed to start framing within
700 µs of the release of ``link_reset_n``, so the receiver is aligned
within about 930 µs, inside the training timeout of 1 ms given below.

The TS status carries two flags.

=====  ========  =========================================================
Bit    Name      Meaning
=====  ========  =========================================================
0      LOCKED    the sender's own receiver is locked
1      READY     the sender is locked and has seen 8 TS with LOCKED set
15:2   reserved  zero
=====  ========  =========================================================

A side sends TS with its current flags until it is ready, sends 16 more TS
with READY set and then enters the active state, in which it sends IDLE words
and packets. A receiver that has seen READY leaves training at the first
packet that is not a TS. A packet other than a TS that arrives after lock but
before the peer's READY is a type error, and so is a TS that arrives after the
receiver has gone active.

Training starts after ``link_reset_n`` is released, which the adapter does
once PLL A is locked, the core is out of reset and the core has finished the
fence of Section 8.1. Before every training attempt the adapter holds
``link_reset_n`` low for 256 ``core_clk`` cycles (2.73 µs, more than 64
``clk_ref`` cycles). A link that is not up 93,750 ``core_clk`` cycles (1 ms)
after training starts restarts training. The attempt is counted in
LINK_TRAINING_ATTEMPTS, and LINK_STATUS gives code 0xA (Section 8.1) unless
a cause of its own, such as a lost clock or a failed lane, ended it first.
An attempt ended by such a cause is counted as well.
A bridge that starts framing later than 700 µs may still be trained within
the attempt, but that is not promised. Each attempt that times out is
handled as above, and the link comes up in the first attempt in which the
bridge frames in time. In simulation the link comes up about 170 µs after
reset.

4.3 Packets
-----------

Every packet is a whole number of words. Its bytes are the header, any data,
zero padding and a 4-byte CRC-32, in that order, so the CRC always fills the
last four bytes of the last word. Multi-byte fields are little-endian. The
CRC-32 is the Ethernet polynomial in reflected form, starting from
0xFFFFFFFF and inverted at the end (the zlib ``crc32`` of the bytes before
it), stored least significant byte first.

The packet types are listed below. Byte 0 of every packet is its type. A
packet whose type is not valid for its direction, or whose length in words
differs from the length its header implies, is a link error.

======  =======  ========  ===================================  ===============
Type    Name     Dir.      Purpose                              Words
======  =======  ========  ===================================  ===============
0x01    MRD      TX        memory read request                  9
0x02    MWR      TX        posted memory write, one dword       10
0x03    CPL      RX        read completion, one piece           ceil((10+n)/6)
0x04    RWR      RX        register write                       2
0x05    RRD      RX        register read                        2
0x06    RCPL     TX        register read completion             6
0x07    CRD      both      credit update                        RX 2, TX 5
0xFF    TS       both      training sequence                    RX 5, TX 7
======  =======  ========  ===================================  ===============

The header fields by byte offset are fixed below. Reserved bits are sent as
zero and ignored on receipt.

=====  ========  ===============================================================
Type   Bytes     Fields
=====  ========  ===============================================================
MRD    1         reserved
       2..3      [11:0] tag, [15:12] reserved
       4..5      [9:0] length in bytes (1 to 512), [15:10] reserved
       6..13     host address [63:0]
MWR    1..3      reserved
       4..11     host address [63:0], dword aligned
       12..15    data
CPL    1..2      [11:0] tag, [13:12] status, [14] last, [15] reserved
       3..5      [8:0] address low, [18:9] length (0 to 512), [23:19] reserved
       6..       data, length bytes
RWR    1         reserved
       2..3      register address, dword aligned
       4..7      data
RRD    1         read tag
       2..3      register address, dword aligned
RCPL   1         read tag
       2         status (0 OK, 1 error)
       3         reserved
       4..7      data
CRD    2..3      RX: request credits granted, cumulative, modulo 2^16
                 TX: completion credits granted, cumulative, modulo 2^16
       4..5      RX: reserved. TX: register credits granted, cumulative
TS     0..23     RX: pattern words. TX bytes 0..7
       next 2    TS status
=====  ========  ===============================================================

A read request covers host addresses [address, address + length) and never
crosses a 512-byte host address boundary. Its completion arrives as one or
more CPL pieces. The address low field of a piece is bits [8:0] of the host
address of its first byte, so the piece's offset within the request is that
field minus bits [8:0] of the request address. Pieces of one tag never
overlap and together cover the request exactly. The last flag is set on the
piece that holds the request's final byte. A completion with a status other
than OK has length 0 and ends the tag, and no further piece of that tag
follows it.

========  ======  ================================================
Status    Name    Meaning
========  ======  ================================================
0         OK      data follows
1         UR      address not mapped by the bridge
2         CA      completer abort
3         EP      poisoned data
========  ======  ================================================

4.4 Tags
--------

Every read request carries a 12-bit tag, which the bridge returns unchanged.

======  ======  =====================================================
Bits    Field   Meaning
======  ======  =====================================================
11:9    epoch   link epoch when the request was issued
8:7     port    port 0 to 3
6       pool    0 data (ROB slot), 1 descriptor fetch
5:0     slot    ROB slot for data, descriptor fetch slot 0 to 7
======  ======  =====================================================

The link epoch is the low three bits of the link-down count (LINK_DOWNS),
which only a board reset clears. A core reset while the link is up counts
as a link down, so the epoch moves on across it and completions of the cut
session stay stale. A core reset during training only restarts training.
The epoch changes two cycles after the ``link_down`` event, while no port
issues a request. The link holds the RX FIFO's read side in reset from the
cycle of the event until training starts, and the router registers every entry
before it compares the entry's epoch and drops the entry that it holds at the
event, so no entry is compared against the old epoch after the event. The
bridge is assumed never to
return a completion after seven further link downs, because the 3-bit epoch
would then repeat. A completion whose epoch differs from the current one is
discarded and counted (LINK_STALE_CPL) and has no effect on any slot. A
header or framing fault in it still takes the link down, because a malformed
packet is a link fault whatever its epoch.

Within the current epoch, a write or piece for a slot that has no
outstanding request or is already complete, a write outside the bytes of its
request, and a piece that would take the byte count of its slot above the
request length are protocol errors (Section 8.1). Overlapping pieces whose
lengths still add up to the request length are not detected, and this is a
limit of the design. An OK piece of length 0 has no effect. An error
completion carries the request's address low with the last flag set, and
both fields are ignored.

4.5 Credits
-----------

Three credit types keep every buffer from overflowing. Each is a cumulative
16-bit count of grants, sent in CRD packets. The sender keeps a count of what
it has consumed and may send only while consumed is behind granted (the
difference taken modulo 2^16).

============  =============  =================================  ===================================
Credit        Granted by     One credit is                      Initial grant after training
============  =============  =================================  ===================================
Request       bridge         one MRD or MWR packet              bridge's choice (32 assumed)
Completion    adapter        one RX FIFO entry (two RX words)   504 entries
Register      adapter        one RWR or RRD packet              8 packets
============  =============  =================================  ===================================

A CPL packet of *n* words costs ceil(*n*/2) completion credits because every
packet starts a new RX FIFO entry. The adapter returns a completion credit
for every RX FIFO entry that the core reads, including the entries of stale
and error completions, and a register credit when the register access has
completed. It sends a CRD packet when 16 or more credits are unreported,
when any are unreported and the TX has nothing else to send, and at least
every 256 ``link_tx_clk`` cycles while the link is up (its timer fires after
224 cycles). The credit loop and FIFO sizes are derived in Section 11.4. A
CPL or register packet that arrives without a credit is a link error (credit
overflow).

Both sides restart their credit counts at zero after every training and then
send the initial grants. The bridge is assumed to do the same.

4.6 RX path
-----------

The receiver writes each packet into the RX FIFO in ``link_rx_clk`` as
entries of two words, starting every packet at a new entry. The entry's
second word is marked invalid when the packet has an odd number of words.
The write pointer seen by the core side advances only when the packet's CRC
has passed, so no byte of a packet reaches the core before its CRC is
checked. A packet that fails its CRC is removed by moving the write pointer
back to the packet's start, and the link goes down. TS and CRD packets are
handled in ``link_rx_clk`` and never enter the FIFO.

The core side reads one entry per cycle. The completion router takes a CPL
header and its first data word from one entry, moves the data to its host
alignment, and writes 16-byte words with byte enables and byte parity into
the ROB of the tag's port or into the descriptor cache. A piece needs one
ROB write for every 16-byte host-aligned word that it touches, and the router
stalls the FIFO read when a piece touches more words than it has entries.
The router, not the link receiver, checks the CPL header, so a length field
above 512 is a link error raised by the router. Register packets go to the
register bus in arrival order.

4.7 TX path
-----------

The core side arbitrates round-robin between the four ports' host request
streams and the register read completions, and writes one packet per entry
into the TX FIFO. An MRD or MWR is written only while a request credit is
available. The ``link_tx_clk`` side serializes each entry into words, adds
the CRC, and places CRD packets between packets. It sends TS while training
and IDLE words when it has nothing to send.

5 Host Memory Structures
========================

5.1 Descriptor table
--------------------

Software posts send work as chained descriptor tables in the layout of the
multichannel chained DMA controller paper (Section 2.1, Tables 1 and 2). A
table at base address *B* (32-byte aligned) holds a status table of 128
4-byte entries at *B* and up to 128 descriptors of 32 bytes at *B* + 0x200.
Descriptor *i* is at *B* + 0x200 + 32 *i* and its status entry at *B* + 4 *i*.
Every dword of a descriptor and every status entry is little-endian in host
memory.

Each descriptor is eight dwords, as given below.

======  ==============  ===============================================================
Offset  Name            Contents
======  ==============  ===============================================================
0x00    SRC_LO          gather: host address [31:0]. Header: remote key
0x04    SRC_HI          gather: host address [63:32]. Header: reserved
0x08    DEST_LO         header: remote address [31:0]. Gather: ignored
0x0C    DEST_HI         header: remote address [63:32]. Gather: ignored
0x10    LENGTH          [31] next table valid, [30] next table no-interrupt, [29] next table
                        done-all, [28] header flag, [27:0] length in bytes (1 to 2^28-1)
0x14    DESC_ID         [31:16] magic 0xAD4B, [15:8] next table LAST_PTR, [7] reserved,
                        [6:0] descriptor ID
0x18    NEXT_LO         next table base [31:0]
0x1C    NEXT_HI         next table base [63:32]
======  ==============  ===============================================================

5.2 Work requests
-----------------

A work request is a header descriptor (LENGTH[28] set) followed by one or
more gather descriptors (LENGTH[28] clear). The header's length is the
message length, its DEST fields the remote address and its SRC_LO the remote
key. The gather descriptors' lengths must add up to the message length. A
work request may continue across a table link. The descriptor ID field is
reported in the status entry and is not checked.

5.3 Walking the chain
---------------------

START latches the queue window: table base, FIRST_PTR, LAST_PTR and CONTROL.
The queue processes descriptors FIRST_PTR to LAST_PTR of that table. If the
descriptor at LAST_PTR has LENGTH[31] set, the walk continues at NEXT with
FIRST_PTR 0, LAST_PTR from DESC_ID[15:8] and CONTROL from LENGTH[30:29].
Otherwise the queue stops after that descriptor and becomes idle. The walk
treats the last descriptor's own transfer like any other descriptor's. A
LAST_PTR below FIRST_PTR is a bad-pointer error.

The chain walker detects loops over table base addresses with Brent's method.
At START it sets the checkpoint to the first table, the power and the hop
count to 1. At every table link it compares the new base with the
checkpoint, and equality is a chain-loop error. Otherwise, when the hop count
equals the power, the checkpoint moves to the new base, the power doubles and
the hop count returns to 0. The hop count then increments. A table may be
linked only to a table not visited since the last START. With *m* tables
before the loop and a loop of *l* tables, the error is raised at or before hop
2 max(*m*, *l*) + *l*, counted from the last START, and never when all tables
since the last START are different. The hop count is 16 bits wide, so the
bound holds for a loop entered within 32,767 links of START. TABLE_LO[4:0]
read as zero, and a link to a base whose bits [4:0] are not zero is a
BAD_POINTER error at the linking descriptor.

5.4 Status write-back
---------------------

A descriptor is complete when the work request that holds it is complete
(Section 7.6). The adapter then writes its status entry with a posted write
when CONTROL[0] (done-all) of its table is set, and otherwise only for the
descriptor at LAST_PTR. An error is written to the status entry of the
descriptor at which it was found, whatever done-all says. READ_ERROR and
PARITY are written to the header of the work request whose frame failed.
The adapter takes a descriptor's ID for its status entry by reading the
descriptor again, so software must leave a descriptor unchanged until its
status entry is written. Each queue keeps a ring of 16 completion records.
A work request takes one record when its walk ends and a chain takes six
when its doorbell is taken, and the write-back frees them in ring order. A
START is held as pending while more than 10 records are in use, and a
queue starts no work request while all 16 are in use (Section 6.1). The
entry is laid out as below.

=======  ========  ===============================================================
Bits     Name      Meaning
=======  ========  ===============================================================
0        DONE      descriptor completed
1        ERROR     the queue stopped at this descriptor
15:8     CODE      error code (Section 8.3), zero when ERROR is clear
22:16    ID        DESC_ID[6:0] of the descriptor
31:23    reserved  zero
=======  ========  ===============================================================

When a table ends (its LAST_PTR descriptor is complete) and its no-interrupt
bit is clear, the queue sends its interrupt, a posted write of INTR_DATA to
INTR_ADDR (Section 9), subject to the moderation of Section 9.4. An error
entry is followed by an interrupt in the same way, unless the table of the
descriptor that holds the entry has its no-interrupt bit set, and that
interrupt is never held.

6 Send Engine
=============

6.1 Scheduler
-------------

Each port serves its sixteen queues by weighted round-robin at frame
granularity. A queue is ready when it is running, the descriptors for its
next frame's first segment are in the descriptor cache, a next frame that
starts a work request finds a free completion record (Section 5.4), and
either fewer than WINDOW of its frames are without a ``frame_done`` event
(Section 7.4) or it has frames to send again after a replay (Section 7.5).
A frame sent again after a replay needs no free record, because its work
request holds one already. Records are freed as work requests complete
(Section 7.5), so the record condition holds a queue back only while all 16
of its records wait for the write-back. A frame counts once against the window whichever of its copies
is reported, and a fence clears the count. The scheduler skips queues that
are not ready, so a slow queue never blocks the port. Once a queue is
granted, the port finishes that frame before the grant moves on. A queue
error inside the frame ends it at once (Section 8.2).

The weight of a queue is QUEUE_PARAM[23:16]. The descriptor unit takes it at
every START it accepts, a START held as pending included, and a rejected
START leaves the weight unchanged. The weight of every queue is 1 after
configuration and after a core reset, and a weight of 0 counts as 1.

A queue's turn gives it up to its weight in frames, granted one after
another. The turn ends when the queue has been granted its weight of frames,
or when it is not ready at the moment the scheduler chooses the next grant.
The next turn goes to the first ready queue after it in ascending order,
wrapping from 15 to 0, and a queue that starts a turn is owed its full
weight again. A grant waits until the port takes it and is chosen again
whenever its queue stops being ready before then, so a queue that leaves
while its next grant waits also ends its turn. A turn counts against the
weight the queue had at its first frame, and a weight taken during a turn
applies from the next one. With every weight at 1 the order is plain
round-robin. While *n* queues stay ready, a queue of weight *w* receives *w*
of every *W* frames the port sends, where *W* is the sum of the *n* weights.
A queue at its WINDOW limit is not ready, so its turn can end before its
weight is used, and the weights set the shares only while every queue has
window to spare. At line rate about eight frames of a port lie between the
grant of a frame and its ``frame_done``, because the port grants frames
ahead of the wire. A queue therefore meets a WINDOW of 8 near the eighth
frame of a turn even when every ACK returns at once. Weights up to 7 are
granted in full at line rate, and a larger weight gives turns of about 8
frames. The scheduler is a module of its own (``desc_sched``).

A queue whose cache holds no descriptor of its next frame is not ready, also
while the fetch of that descriptor is under way, so the scheduler never
waits for a fetch. The 64 cache entries of a queue hold more than three
4,096-byte messages of 256-byte segments, and a fetch of up to 8 is issued
once 8 entries are free (Section 6.2). In the first rounds after the
STARTs, the port grants frames faster than the wire sends them, and a
descriptor fetch can land just after the next grant is chosen, so a turn can
end after two frames. Once the frame buffers of the port are full, grants
follow the wire and the fetches land in time. The order of the turns is
judged from the first whole round, which must come within three rounds of
the STARTs.

A queue waits for its next turn while the other queues take theirs, at most
the sum of their weights in frames, each 33.4 µs at line rate with a
4,096-byte payload. With fifteen other queues at weight 255 that is 128 ms,
longer than the largest GBN_TIMEOUT. A replay waits for a turn like any
frame, and the queue's go-back-N timer is held from the replay request until
the replay is sent (Section 7.4). The wait therefore costs no retry, and
every weight is legal with every RETRY_LIMIT and with every GBN_TIMEOUT
that meets the bound of Section 7.4.

6.2 Descriptor cache
--------------------

The cache holds 64 descriptors for each of the 16 queues of a port, 2,048
words of 128 bits in 16 DP16KD. A queue fetches whenever 8 or more of its
entries are free and its table has descriptors left that are not yet
fetched. A fetch reads up to 8 consecutive descriptors (256 bytes) and never
crosses a 256-byte host boundary or LAST_PTR. The groups therefore depend
neither on timing nor on where a replay resumes the walk, and a replay finds
a failed group at the same descriptor as the first walk. A failed fetch
marks every descriptor of the group unreadable. Descriptor fetches use
slots 0 to 6 of the descriptor pool (eight tags per port), slot 7 carries
the status re-read (Section 5.4), and fetched descriptors land in the cache,
never in the ROB. The size follows from the refill margin of Section 11.6.

A queue's fetches are retired in the order in which they were issued,
whatever the order of their completions. The fetch choice serves the queues that hold fewer than 16
descriptors, cached or in flight, in round-robin order, and the other queues
only when none of those wants a fetch. A fetch of a queue that holds 16 or
more is issued only while two or more of the seven fetch slots are free. A
queue that has just been started therefore finds a free slot unless the
first fetches of other queues hold it, and no deeper refill is chosen ahead
of it, so its first fetch leaves as Section 11.9 assumes.

6.3 Splitting
-------------

The splitter cuts every gather segment into read requests at each host
address that is a multiple of 512 (which includes every 4 KB page boundary)
and at each message offset that is a multiple of 4,096 (the MTU payload
boundary). Requests are issued in ascending address order, each with the
next tag of the port's ring. A request is therefore never longer than 512
bytes, and a frame carries message bytes [4,096 *k*, min(4,096 (*k* + 1),
*L*)) of a message of length *L*.

6.4 Tag ring
------------

The 64 data tags of a port are allocated from a ring in request order and
freed in the same order when their slots retire, so the allocator is a pair
of 7-bit counters. A request is issued only when fewer than 64 slots are in
use and fewer than 4,096 bytes of the port's issued requests are not yet
complete (the read window, Section 11.5). At link down the ring, the window
count and every slot return to empty.

Slots are never dropped inside an epoch. Replays and queue errors leave their
slots to complete and retire in order, and the transport unit drops their
frames, so a completion of the current epoch always finds its slot waiting.

6.5 Reorder buffer
------------------

The ROB holds 64 slots of 32 words of 16 bytes, with one even-parity bit per
byte, in 2,048 words of 144 bits (16 PDPW16KD in 512 x 36 mode). A request
at host address A of length n occupies bytes A[8:0] to A[8:0] + n -
1 of its slot, which always fit because requests do not cross a 512-byte
boundary. The splitter writes the slot's start, length and frame flags when
it issues the request, and the ROB accepts writes and pieces for the slot
from the next cycle. Each piece adds its length to the slot's byte count,
and the slot is complete when the count equals the length or an error
completion arrives. The last flag of a piece is not used.

A slot is partly received from the piece that first leaves its count
between zero and its length to the piece that completes it. The ROB counts
such slots and raises ``reads_spread`` to the transport while it holds eight
or more. The flag changes four cycles after the piece event that opens or
completes a slot, two cycles after that piece's ``slot_complete``. A bridge
that sends each read's pieces together leaves at most a few slots partly
received, while one that serves its ready reads piece by piece leaves most
of the port's slots in flight partly received (Section 11.9). A link down
clears the count.

Slots retire strictly in allocation order. The head slot retires when it is
complete, one 16-byte word per cycle, from word A[8:4] to the word that
holds its last byte. The ROB reads the next slot's entry ahead of time, so
that slot follows in the next cycle with no bubble when its last write came
at least 5 cycles before its first word is read. A slot that completes later
follows after a gap. A slot that completed with an error status retires in
order with its error flag set, so the queues behind it go on. A parity error
in a valid byte at retirement sets the slot's parity flag.

A completion timer watches the oldest slot not yet taken for retirement. It
counts from the later of that slot's allocation and the cycle it became the
oldest. When the slot has waited ``timeout_cycles`` + 2 cycles, the ROB
raises ``completion_timeout`` for one cycle, which takes the link down. The
head state and the limit compare are registered before the flag, which adds
one cycle to the wait. No slot raises it once it has been taken for
retirement, and the slot behind it counts afresh. For a slot that is the oldest from
its allocation, ``completion_timeout`` is raised exactly ``timeout_cycles`` +
4 cycles after its ``alloc_valid`` cycle, unless the piece event that
completes the slot comes less than ``timeout_cycles`` cycles after
``alloc_valid``. A LINK_TIMEOUT value *v* gives ``timeout_cycles`` = 128 *v*
``core_clk`` cycles, and 0 disables the timer. Descriptor reads are not
timed, and the bridge must answer every read (Section 4.3).

6.6 Packer
----------

The packer shifts and merges the retired bytes of each frame into a
contiguous payload stream of 16-byte beats. It keeps up to 15 residual bytes
and merges them with the next word, at one word in and at most one beat out
per cycle, whatever the offsets of the two segments that meet in a word.
Every beat but the last of a frame carries 16 bytes. At the last slot of a
frame the packer flushes the residue as a short last beat. If any
slot of the frame carries an error or parity flag, the frame's last beat
carries abort, and the transport unit drops the frame and stops the queue.
The first flagged word of the frame chooses the code, READ_ERROR before
PARITY. An error slot retires its whole word range without a parity check,
and the data lanes outside the valid bytes of a word are undefined.

6.7 Descriptor unit structure
-----------------------------

The descriptor unit of a port (``desc``) is built around one sequencer
(``desc_engine``) that runs one job at a time on one queue. Every other
block either stores state for the sequencer or makes a choice that the
sequencer reads in its idle cycle. A job is chosen in ``S_IDLE`` and
started in ``S_DISPATCH``, and it reads and writes the rows and the state
RAM words of its own queue only. The blocks and their storage are listed
below.

===================  ============================================================  ========================
Block                Stores                                                        Where
===================  ============================================================  ========================
``desc_engine``      state and step of the sequencer, the job choice, the rules    flip-flops
                     that form the next row, the frame, fetch, walk and
                     write-back contexts of the job in progress (but the
                     consumed table and checkpoint), the host
                     request register, the per-queue RUNNING, PENDING, STOPPED,
                     START_REJECTED, fenced, replay-wanted, replay-parked and
                     boundary-hold bits and the replay epochs
``desc_engine``      the descriptor IDs captured from a write-back re-read         LUT RAM, 2 DPR16X4
``desc_rows``        16 queue rows of 106 bits (Section 6.7.1), the copy of        LUT RAM, 30 DPR16X4
                     generation and code read by QUEUE_STATUS
``desc_rows``        current row, last row formed and its queue                    flip-flops
``desc_rows``        eight summary bits per queue (ready, fetch wanted, fewer      flip-flops
                     than 16 held, write-back wanted, clean, idle, busy, no
                     fetch in flight)
``desc_ram``         the state RAM: doorbell, fetch, consume and write-back        2 DP16KD
                     words and a ring of 16 completion records per queue,
                     1,024 words of 36 bits
``desc_replay``      the replay points, 2,048 words of 36 bits at                  4 DP16KD
                     {queue, PSN modulo 8, word}
``desc_replay``      the PSN of each queue's last replay request                   LUT RAM, 2 DPR16X4
``desc_replay``      the consumed table and the walker checkpoint of the frame     LUT RAM, 8 DPR16X4
                     job, two slots of two words (Section 6.7.3)
``desc_replay``      the FIFO mark and report count of each queue's last           flip-flops
                     request, and the restore span of the queue being restored
``desc_done_fifo``   128 ``frame_done`` reports of 17 bits                         1 DP16KD
``desc_picks``       the registered choice of the queue for a take, a fetch, a     flip-flops
                     write-back and a replay, and the round-robin pointers of
                     the fetch and write-back choices
``desc_cache``       64 descriptors of 32 bytes per queue                          16 DP16KD
``desc_slots``       the state, length and received bytes of the eight             flip-flops
                     descriptor pool slots
``desc_slots``       the queue, cache entry, length and first word of each         LUT RAM, 9 DPR16X4
                     slot's fetch, read at one slot at a time
``desc_reads``       issued and returned data reads per queue, the issue mark of   LUT RAM
                     each completion record
``desc_sched``       the weighted round-robin turn (Section 6.1)                   flip-flops
``desc_moderation``  held interrupts, thresholds and timers per queue              LUT RAM and flip-flops
                     (Section 9.4)
===================  ============================================================  ========================

The rows, the replay block, the completion FIFO and the picks exchange the
signals below with the sequencer. Each signal holds in the cycle in which
the sequencer's state asks for it, unless it is named as registered.

==================  ======================================================  ===========================================
Block               From the sequencer                                      To the sequencer
==================  ======================================================  ===========================================
``desc_rows``       current and next queue, queue change, next row and      current row (registered), row write and
                    its write, link down, WINDOW, frame job on the queue,   the cycle after it, the eight summary
                    ``status_queue``                                        vectors, generation and code at
                                                                            ``status_queue``
``desc_replay``     first command of a frame, the frame context words,      point word for the store (registered),
                    current queue, row PSN, label, frames and behind,       restore word (registered), restore span,
                    restore state and step, stopped, the ``S_DONE`` pop     fit and target of the restore
                    and whether it retires a frame, replay request
``desc_done_fifo``  ``frame_done`` event, the ``S_DONE`` pop                head entry (registered), not empty, both
                                                                            pointers
``desc_picks``      pending, doorbell take, fetch, write-back and replay    the four choices (registered), their
                    conditions of every queue, the dispatched job           queues
==================  ======================================================  ===========================================

The per-queue bits kept in flip-flops are the ones that a choice reads for
all sixteen queues in the same cycle: the scheduler's ready vector, the
four picks, ``queue_running_any``, ``queue_error_any`` and the replay
epochs that go to the transport unit. A LUT RAM with one read port cannot
serve them without making the choice one queue at a time.

6.7.1 Queue rows
~~~~~~~~~~~~~~~~

A row holds the counters and flags of a queue that every job reads and
changes. Its fields are given in the table below.

=================  =====  ===================================================================
Field              Bits   Contents
=================  =====  ===================================================================
head               6      cache entry of the next descriptor to consume
filled             7      cache entries fetched and not yet consumed
reserved           7      cache entries of fetches in flight
last_slot          3      pool slot of the last fetch issued
fetch              4      more to fetch, fetch failed, walk result (none, loop, bad pointer)
ring_head          4      oldest completion record
ring_tail          4      next free completion record
ring_count         5      completion records in use
frames             7      frames commanded and not yet reported
wr_done            5      work requests reported complete and not yet written back
next_request       8      label of the next frame commanded
done_next          8      label of the oldest frame not yet reported
generation         8      current generation (Section 7.6)
epoch              4      replay epoch carried by the queue's segment commands
code               4      error code shown in QUEUE_STATUS
flags              10     in work request, generation due, cleanup, error write, lost,
                          write-back busy, blocked, running, frame error, descriptor error
psn                8      low bits of the PSN of the next frame commanded
behind             4      frames to command again before a new one
=================  =====  ===================================================================

The rows are held in LUT RAM with one write port and one asynchronous read
port. The sequencer works on the current row, the row of its current queue,
which is held in registers. In every cycle the state forms the next row,
equal to the current one when the state changes nothing. The next row is
loaded into the current-row registers while the queue stays, and into the
last-row register in every cycle. When the state has formed a new row
(``row_write``), the last-row register is written to the LUT RAM at its
queue in the next cycle, so a row formed in cycle *t* is written at the end
of *t* + 1. No row is written in the cycle after a fence, during a core
reset or in the first cycle after it, and the write enable is cleared by
the reset.

The queue changes only in ``S_SWEEP``, in ``S_DISPATCH`` and at a fence. In
those cycles the current-row registers are loaded from the LUT RAM at the
next queue, read asynchronously, so the current row of the new queue is
present in the first cycle it is current. A row written in the same cycle
reaches the LUT RAM too late for that read. ``S_DISPATCH`` follows an idle
cycle, which forms no row, and the sweep never reads the row it wrote the
cycle before. At a fence the next queue is 0, and when the last-row
register holds a row of queue 0 being written in that cycle, the current
row is loaded from the last-row register instead.

The summary bits of a queue are formed from the last-row register and
written in the same cycle as its row. They are valid from *t* + 2, and
``S_IDLE`` dispatches no job in *t* + 1 or *t* + 2, so every choice reads
bits that include the last row written. The bit for fewer than 16 held
compares filled plus reserved with 16 and sets the fetch class of Section
6.2. The last bit is set when the
queue has no descriptor fetch in flight (reserved zero). It is not the
data-read count of Section 7.5, which ``desc_reads`` keeps (Section 6.7.4).
The ready bit compares the frame count with WINDOW as registered at the
row write, so a change of WINDOW takes effect for a queue at its next row
write, which can let one more frame start after WINDOW is lowered.

The sweep rebuilds every row after a core reset and at a fence, one queue a
cycle from queue 0 to 15, and the unit raises ``fence_done`` only after the
sweep has ended. Every field that the sweep sets is listed below. A field
not listed keeps its value.

=================  ==============================  ====================================================
Field              Fence sweep                     Core-reset sweep
=================  ==============================  ====================================================
head, filled,      0                               0
reserved,
last_slot, fetch
ring_head,         0                               0
ring_tail,
ring_count
frames, wr_done    0                               0
flags              generation due only             generation due only
psn, behind        0                               0
next_request       next_request plus behind        0
done_next          next_request plus behind        0
epoch              kept                            0
code               LINK_DOWN for a fenced queue,   RESET for a queue that was active, otherwise
                   otherwise kept                  NONE; NONE for every queue after a board reset
generation         kept                            kept; 0 after a board reset
=================  ==============================  ====================================================

A queue counts as active at a core reset when its row has the running
flag, completion records, frames counted, cleanup or a write-back in
progress. PENDING can only be set on a queue that is running, has
completion records or frames counted, or is cleaning up after an error,
so every pending queue is active. A board reset is a core reset whose
sweep also clears the generations. The frames that a restore had still to
command again keep their labels at the transport unit, so the fence sweep
moves both labels past them. A report of any frame issued before the fence
then has a label below the done label and is ignored. The replay epochs
sent to the transport unit are flip-flops that a core reset clears, the
same as the row epoch, and a fence keeps both. The LUT RAM has no reset, and its contents after
configuration are all zero.

A stop sets next_request to next_request plus behind and clears behind, so
the next START numbers its frames past every label that the transport unit
still holds. When the stop leaves no frame in the count, done_next is set to
the same label, and later reports of the stopped chain are ignored.

6.7.2 State RAM
~~~~~~~~~~~~~~~

The state RAM holds the words of a queue that only one job reads: the
pending doorbell (words 0 to 7), the fetch side of the walk (8 to 13), the
consume side loaded by a frame job (16 to 30), the write-back side (32 to
38) and a ring of 16 completion records (48 to 63). It has one write port
and one read port, and only the sequencer uses them. The write port is
registered: a write formed in cycle *t* is applied at the end of cycle
*t* + 1. A read address presented in cycle *t* gives its word in the EBR
output register in *t* + 1 and in the sequencer's read register in
*t* + 2. No job reads a word earlier than three cycles after it formed the
write of that word.

The write data is an AND-OR of one-hot state and step terms. The doorbell
is written from the START staging registers, and the take and the chain
record copy words read two steps before. The take also writes zero to the
message and segment offsets of the consume side, so every chain starts at
offset zero of its first descriptor, whatever a fence or a reset inside a
work request left in the RAM. The frame store is a state of the
frame job (``S_FRAME_STORE``), so no other job writes the state RAM while
it runs. It takes its words from the replay point write register, which
the point writer is not using then.

6.7.3 Replay points
~~~~~~~~~~~~~~~~~~~

A frame's replay point is written from the cycle after its first segment
command, one word a cycle. The first command is judged in cycle *t*. In
that cycle the point writer latches the queue, the low PSN bits and the
label of the frame, which give the point's address and word 2. Words 0 to
12 are selected in cycles *t* + 1 to *t* + 13 from the frame job's context,
and each is written one cycle after its selection. The frame
job waits for its splitter response in those cycles, and other jobs can
run. The context registers change only in frame states, and the response
job is not chosen while words are still being selected, so every word
belongs to the frame that started the point. No other job writes the
point RAM. The words are listed below.

====  ==================================================================
Word  Contents
====  ==================================================================
0, 1  base of the consumed table
2     frame label, control bits, LAST_PTR and index of the consumed table
3, 4  remote address of the work request
5     remote key
6     message length
7     message offset
8     segment offset
9     descriptor count of the open work request
10    walker checkpoint of the consumed table, low word
11    walker checkpoint of the consumed table, high word
12    walker power and hop count of the consumed table
====  ==================================================================

Words 0, 1, 10 and 11 are read from a LUT RAM of the replay block by the
word index, the others from registers. The RAM has two slots of two words,
one for the consumed table and one for the checkpoint. The load of a frame
job writes the checkpoint to slot 1 and the table to slot 0. At a table
link whose hop count reaches the power the checkpoint is pointed at the
table's slot, and at any other table link the table moves to the other slot
if it shares its slot with the checkpoint. The new table is written from
the state RAM write register in the two cycles after ``S_FRAME_LINK`` forms
it. No point is started and no frame store reads words 10 and 11 in those
cycles.

The walker state of a point is that of the consume side, not of the fetch
side. The consume side keeps its own checkpoint, power and hop count,
which start from the same state as the fetch side when the queue takes its
doorbell and advance with the same Brent step at every table link it
consumes. A
restore writes the point's walker state to both sides, so a fetch side
that had already followed a later link walks it again from the consumed
table without finding a loop.

A point holds no status address. Status entries, and the error entry of
a frame error, are written at the write-back position, which holds the
table and index of the oldest work request not yet written back and which
a restore does not change. The error entry of a descriptor error is
written at the descriptor where the walk found it, which the replayed walk
reaches again. A completion record is pushed when a work request ends, in the frame that
ends it, except when that frame is a replayed copy (behind above zero at
its first command), whose record exists already.

A restore reads one point word a step and writes it to the consume and
fetch words of the state RAM two steps later, so the restore takes 21
steps. The point address of every step is formed from the PSN latched at
``S_REPLAY_CHECK``.

A replay request stores its PSN in the LUT RAM at its queue, marks the
FIFO write pointer of its cycle, clears the queue's report count and sets
the queue's mark-passed bit to zero. Each pop of the FIFO compares the read
pointer with the mark of every queue and sets the mark-passed bit of a
queue whose mark it reaches. A report of the queue without error that
``S_DONE`` takes at or after the mark, while the queue has frames counted,
adds one to the count, which saturates at 15. Because the mark-passed bit
holds once set, the judgement does not depend on the pointers wrapping.
``S_REPLAY_CHECK`` latches the stored PSN and the count, ``S_REPLAY_SPAN``
registers the span, and ``S_REPLAY_JUDGE`` decides the restore (Section
7.5). A request that arrives after ``S_REPLAY_CHECK`` changes none of
these and sets the replay-wanted bit again, so its queue is judged once
more after the restore in progress. A request to a queue that is fenced
or stopped fails the judgement, because the restore requires a queue that
is not stopped, and so it only moves the replay epoch and clears the
replay-wanted bit. A request that fails the judgement while a restore of
the queue still has copies to command also parks the queue (Section 7.5).
While the replay-wanted or the replay-parked bit of a queue is set, the
queue is not ready for the scheduler. A START leaves the bit, the stored
PSN and the count as they are.

6.7.4 Completion FIFO, data reads and picks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``frame_done`` event is written to the completion FIFO at the end of
its own cycle and popped by ``S_DONE``. It holds 128 entries with 8-bit
pointers, as many as the frames that sixteen queues at WINDOW 8 can have
counted, each of which is reported once. The head entry is read from the
block RAM at the read pointer into the head register, and the not-empty
flag that ``S_IDLE`` uses is registered as well, so a report written in
cycle *w* is seen by ``S_IDLE`` in *w* + 2 with its entry in the head
register. The entry of the job is taken from the
head register in the last idle cycle before ``S_DISPATCH``. The FIFO has
no overflow check, and it is assumed that reports of frames from before a
fence or an error never bring more than 128 reports to wait at once.

``desc_reads`` counts, per queue and modulo 128, the data reads issued by
the splitter and those returned by the ROB, in two LUT RAMs. Each event is
registered and applied in the next cycle, where its count is read and the
incremented count is written at the end of that cycle, so two events of
one queue in consecutive cycles see each other's write. A link down or a
core reset sets every count and waiting flag to zero, since the ROB then
drops its slots without retiring them, and the sweep of the rows empties
every ring, so no record mark of an earlier epoch is judged. The sequencer marks
a queue at a stop, at the release of a replayed frame and at ``S_DONE`` of
a report that carries an error or reaches a stopped queue or one with a
frame or descriptor error pending. The mark keeps the issue count that the
return count must reach, and every write-back job of the queue waits until
then.

``S_FRAME_RECORD`` of a frame that is not a replayed copy keeps the same
kind of mark for the completion record of its work request, in a LUT RAM of
16 marks per queue at the record's ring index. From ``S_BACK_START`` the
mark of the head record is compared with the return count of the queue,
and ``S_BACK_HEAD`` takes the record of a work request only once no read up
to its mark is out. Otherwise it marks the queue with the record's mark and
leaves the record, so the write-back waits as it does for any other mark.
Reads return in issue order and a port has 64 tags, so a mark ahead of the
return count is ahead by at most 64 and is seen as waiting. A record judged
64 or more returns after it settled is seen as waiting as well, because the
counts are kept modulo 128. That wait ends at the return that meets the
mark again or when the queue has no read out, which ends every wait of the
queue, so it only delays the write-back. While the frame job commands a
replayed frame of a queue, no write-back job of that queue is chosen,
because the reads of that frame are marked only at its release.

The queue of a mark must already be the current queue in the cycle before
it, which holds because the current queue does not change in the cycle
before ``S_DONE``, ``S_STOP``, ``S_FRAME_RECORD``, ``S_BACK_HEAD`` or
``S_FRAME_RELEASE``. The settled vector of ``desc_reads`` changes with the
returns and is combined with the write-back summary bit in every cycle, not
at row writes.

The picks choose, from the summary bits and the per-queue bits of the
sequencer, the lowest queue that can take its pending doorbell, the next
queue at or after the fetch pointer that wants a fetch (among the queues
that hold fewer than 16 descriptors when any of them wants one, Section
6.2), the next queue at
or after the write-back pointer that wants a write-back, and the lowest
queue that wants a replay with no descriptor fetch in flight and no frame
job. Each choice is registered. A job advances its pointer to the queue
after the one it serves. A fetch is dispatched on a free slot of 0 to 6,
and a refill of a queue that holds 16 or more only while two of them are
free. RUNNING, PENDING and STOPPED change only at a
fence, in a job that also writes the queue's row (take, stop, frame
release, restore) or at a START, which writes the doorbell for 8 cycles
before the sequencer returns to ``S_IDLE``. A registered pick therefore
always includes them. A replay request sets its bit in any cycle, and the
replay pick follows two cycles later.

6.7.5 Job order and events on one queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When several jobs can start, ``S_IDLE`` chooses in this order: a report
from the completion FIFO, a START, the splitter response of the frame job,
a fetch retirement, a write-back re-read that has returned, a replay, a
doorbell take, a fetch, the resumption of a waiting frame job, a new frame
on the scheduler's grant, and a write-back. An accepted START keeps
``start_busy`` high from the cycle after its dispatch until the sequencer
is idle again after its doorbell, take or stop, so the row and status copy
of its queue are written by the cycle in which it falls. A START taken in the
cycle of a fence keeps ``start_busy`` high until the sweep has ended. The
outcome where two events meet on one queue in one cycle is given below.

===========================================  ========================================================
Events in one cycle                          Outcome
===========================================  ========================================================
link down and anything else                  the fence wins: every queue that shows RUNNING or PENDING
                                             and the queue of a START taken in that cycle stop with
                                             LINK_DOWN, every row is swept, and every replay request,
                                             the one of that cycle included, is dropped
START handshake and link down                the START counts as executed before the fence, and on a
                                             pending queue it is still rejected
replay request and ``S_REPLAY_CHECK`` of     the request stays wanted, so the queue is judged again
its queue                                    after the restore in progress
replay request and a report of its queue     the count restarts at zero, the report popped in that
popped by ``S_DONE``                         cycle lies before the mark and is not counted, and a
                                             report written to the FIFO in that cycle lies at the
                                             mark and is counted when popped
replay request and a frame job holding its   the frame job is woken; a frame held open by a
queue                                        descriptor error is closed with the one-byte filler in
                                             its own epoch, which the transport unit drops, and the
                                             restore follows once the frame job has released the
                                             queue
stop requested by a job                      applied by ``S_STOP`` in the next cycle, only if the
                                             queue is not stopped already, except for BAD_POINTER at
                                             START, which always applies; the pending doorbell is
                                             discarded and a frame job holding the queue is woken
``S_REPLAY_SET`` or a dropped filler         the row epoch moves in that cycle and the epoch sent to
                                             the transport unit one cycle later, while the filler
                                             carries the epoch of its frame
row write and a job choice                   no job is dispatched in the cycle of the write or the
                                             cycle after it
===========================================  ========================================================

7 Transport
===========

7.1 Ethernet frame
------------------

Each data frame is an Ethernet II frame laid out as below, sent after a
7-byte preamble and the SFD with at least 12 bytes of IFG.

==========  =======  ===============================================
Offset      Bytes    Field
==========  =======  ===============================================
0           6        destination MAC, from the queue context
6           6        source MAC, PORT_MAC of the port
12          2        EtherType 0x88B5
14          32       transport header
46          *n*      payload, 1 to 4,096 bytes
46 + *n*    *p*      zero padding up to 60 bytes before the FCS
60 or more  4        FCS
==========  =======  ===============================================

A 4,096-byte payload gives a 4,146-byte frame.

7.2 Transport header
--------------------

The transport header is 32 bytes in network byte order.

=======  =====  ====================================================================
Offset   Bytes  Field
=======  =====  ====================================================================
0        1      opcode: 0x00 FIRST, 0x01 MIDDLE, 0x02 LAST, 0x03 ONLY, 0x11 ACK,
                0x12 NAK
1        1      generation
2        2      destination queue pair (QUEUE_PARAM[15:0])
4        1      source queue, port x 16 + queue
5        3      PSN
8        8      remote address of the frame's first payload byte
16       4      remote key
20       4      message length
24       2      payload length
26       2      reserved, zero
28       4      message offset of the frame's first payload byte
=======  =====  ====================================================================

7.3 Acknowledgement frame
-------------------------

The peer acknowledges with a 64-byte frame from its MAC to PORT_MAC with
EtherType 0x88B5. Its transport header has opcode ACK or NAK, the generation
and source queue of the frames it acknowledges, and the PSN. ACK *p*
acknowledges every PSN up to and including *p*. NAK *p* acknowledges every
PSN before *p* and asks for *p* again. The other fields are zero. A frame
with a bad FCS, another EtherType, another destination or another opcode is
dropped and counted. A frame shorter than 64 bytes counts as an FCS drop,
and one whose source queue byte carries another port's number counts as
another destination. A frame with RX_ER in any byte after the SFD counts as
an FCS drop, a preamble of 1 to 7 bytes before the SFD is accepted, and an
ACK or NAK frame longer than 64 bytes is taken. An ACK that finds the ACK
FIFO full is dropped and counted, which is safe because ACKs are cumulative.

7.4 Go-back-N
-------------

PSNs are 24 bits per queue and start at 0 in every generation. The transport
unit assigns them, and the frame information carries none. A queue has at
most WINDOW (default 8) unacknowledged frames. The transport unit holds at
most 8 frames per queue, so a WINDOW below 8 is enforced by the descriptor
unit, which tracks the queue's frames by their ``frame_done`` events.

Each queue has a timer of GBN_TIMEOUT ticks of 96 ``core_clk`` cycles
(1.024 µs), 1 ms by default, which runs while the queue has unacknowledged
frames. It restarts when the oldest unacknowledged frame has left the MAC and
when an ACK advances. When it expires, or a NAK arrives, the queue asks for a
replay from its oldest unacknowledged frame (Section 7.5). After an ACK the
next frame of the queue can still need 66.7 µs to leave the MAC, 33.3 µs
behind another queue's 4,096-byte frame and 33.3 µs of its own. GBN_TIMEOUT
must therefore be at least 66 ticks more than the time the peer takes to
acknowledge a frame that has left the MAC. A shorter timeout, 0 included,
asks for replays of frames that were delivered.

The timers are checked by a scan that visits one queue per ``core_clk`` cycle.
The deadline compare of the scanned queue is registered, and the go-back-N
engine takes the expiry in the next cycle if the queue is then armed, not
stopped and not unsent, and the engine is idle with no other event. The flags
are read at the take, so only the deadline can be a cycle old. A deadline is
written only by the engine, for the queue it is busy with, and never in the
idle state. The compare is therefore discarded when the engine was busy with
the scanned queue in the compare cycle. A link down writes no deadline and
clears every armed flag, which the take reads. The tick count can advance
between the two cycles, but a passed deadline stays passed for 2^15 ticks. A
discarded compare is made again at the next visit, 16 cycles later.

A replay is unsent from its request until a copy of the queue's oldest
unacknowledged frame is committed to the frame FIFO, which can take many
timeouts while the queue waits for its turn (Section 6.1). While a replay is
unsent the timer is held, and a NAK retires the frames before its PSN but
asks for no further replay, because the unsent replay resends that PSN too.
The timer restarts at the commit and again when the copy leaves the MAC. A
copy of that frame cancelled by the descriptor unit (Section 10.6) also ends
the unsent state and restarts the timer, because no other copy of it comes
in that replay epoch. The timer then asks for the replay again after
GBN_TIMEOUT, and the retry limit applies as usual. A fault that the
descriptor unit finds at the start of that copy, before any byte of it is
commanded, leaves the replay unsent and the timer held. The descriptor unit
then stops the queue without a further replay (Section 8.2). An
ACK that retires every frame while the replay is unsent leaves no copy to
commit. The next frame committed is then the oldest unacknowledged one, so
its commit ends the unsent state and its timer runs as usual.

A queue makes at most RETRY_LIMIT (default 7, at most 15) replays without an
ACK or NAK that advances. Such an ACK or NAK clears the count, and a NAK
clears it before it asks for its replay. A frame is therefore sent at most
RETRY_LIMIT + 1 times. Once the last replay has been sent, the first expiry,
or a NAK of the oldest unacknowledged PSN, stops the queue with RETRY_LIMIT.
With RETRY_LIMIT 0 the first expiry or such NAK stops the queue without a
replay. A NAK below the oldest unacknowledged PSN or
above the highest PSN sent is ignored, so a NAK with nothing unacknowledged
has no effect. An ACK above the highest PSN sent is ignored too. The peer
sends one NAK per gap: a NAK for the PSN it expects when the first frame
ahead of it arrives, and no further NAK until that PSN has arrived, so one
lost frame costs one replay and not one per frame in the window. It sends an
ACK of the last PSN in order when it receives a duplicate.

A frame counts as sent only once it is committed whole to the frame FIFO. A
frame that received a PSN and was then dropped in the framer (an abort, a
stale replay epoch, a cancel or a link down) keeps no timer running, and an
ACK or NAK of its PSN is ignored as above the highest PSN sent.

An abort of the frame with PSN *a* closes the queue at *a*. For the rest of
the generation every frame of the queue at *a* or above, new or replayed, is
dropped before the frame FIFO, and the highest PSN sent becomes *a* - 1 (or
the oldest unacknowledged PSN less one, if *a* was already acknowledged).
Frames below *a* keep their timer and are replayed as usual, and the retry
limit still applies to them. Once they are all acknowledged the timer stops
and the queue sends and reports nothing more in that generation. A
retry-limit stop or a link down disarms the queue's timer and drops every
further frame of the generation, replays included. ACKs still retire the
frames sent before any stop, and the first START of a new generation clears
a closed or stopped queue.

7.5 Replay
----------

The descriptor unit stores a replay point for every frame it starts: the
table base and index of the descriptor being consumed, the remote address,
key and message length of its work request, the descriptor count of the
open work request, the offset within the segment, the message offset, the
frame label, and the chain walker's checkpoint, power and hop count
(Section 6.7.3). A
replay request from the transport unit names the queue and the PSN of its
oldest unacknowledged frame (``replay_psn``). The descriptor unit restores
the queue to the replay point of that frame and resumes there, so its replay
points must number frames exactly as the transport unit does, or take the
PSN from the request. A replay never restarts at the work-request header
unless that frame is the first of its message. The walker state restored
with the replay point keeps a replay across a table link from being seen as
a loop.

Each queue has a 4-bit replay epoch, which frames carry through the
pipeline. The descriptor unit changes it only after a replay request from the
transport unit or when the queue stops. The transport unit drops, before the
frame FIFO, a frame whose replay epoch is not the queue's current one. From
its own replay request until the queue's epoch changes, it also drops the
queue's frames that still carry the old epoch, so only the replayed copy
reaches the wire. A queue is assumed to make at most 15 replays while one of
its frames is in the pipeline, so that the epoch does not come round again.

An ACK that covers frames of a replay in progress cancels the replay for
those frames. The transport unit drops a replayed frame whose PSN was
acknowledged in the meantime. The descriptor unit keeps its replay cursor
and regenerates those frames, because moving the cursor as well would
disagree with the transport unit's count of frames to skip, and it posts
status only after every replayed frame has passed the transport unit. A
stop at a fault found between two frames ends the restore. It clears
behind, so the write-back is released although the frames from the fault on
are never commanded again (Section 8.2).

The same holds for an ACK that the transport unit takes after its replay
request when the reports of that ACK reach the descriptor unit before the
restore. The restore starts at the requested PSN whenever the span from it
to the highest frame commanded is at most 8 frames, so that every replay
point in it is intact, and is no more than the frames of the queue
unacknowledged at the request. Reports taken after the request are added
back to the frame count for this bound. Reports of an ACK that the transport
unit took before the request are not added back, even when they reach the
descriptor unit after it, because the requested PSN already lies past them.
With a frame error pending, the
span is that count itself, because the transport unit drops the failed frame
and every later one. A request that fails the bound, such as
one left over from an earlier state of the queue, only moves the replay
epoch.

A request that fails the bound while a restore still has frames to command
again also ends that restore. Its epoch move drops the copies already in the
pipeline, and the transport unit would number the copies after them from
its oldest unacknowledged PSN. The queue therefore commands no frame until a
request that fits starts a new restore, or until a stop, a fence or a new
generation clears its replay count. The transport unit makes no such
request while frames are unacknowledged. If the copy of its own unsent
replay were among those dropped, its timer would stay held (Section 7.4),
and if every frame were acknowledged meanwhile, no request would follow. In
both cases the queue waits for a fence.

A work request is complete when its last frame is acknowledged and every
descriptor and data read already issued for it has returned, so no status is
posted, and no host buffer released, while a read of it is still
outstanding. The reads of later work requests never hold it back, and the
queue walks on while it waits. The descriptor unit counts the data reads
issued and returned per queue and takes a read as returned when its ROB
slot retires, which is later than the slot becoming complete and so errs
on the safe side. Slots retire in issue order, so the completion record of
a work request keeps the issue count at the end of its walk, and its status
is written only once the return count has reached that mark. Reads issued
for a replayed frame, before a stop, or before a report on a queue in error
cannot be told apart by work request, so they hold back every status entry
of the queue until they have returned. The reads of a work request
abandoned by a queue error therefore also hold back the queue's next status
entry. A queue posts its error entry only once the
frames before its fault are acknowledged (Section 8.2). Frames at or after a
fault found between two frames can still be unacknowledged at the transport
unit when the queue stops, so a replay request can reach a queue already
stopped by an error. Such a request only moves the replay epoch. That replay
is never sent, so the transport unit holds the queue's timer until a START
opens a new generation.

7.6 Generations
---------------

Each queue has an 8-bit generation, carried in every data frame and ACK. Its
value after configuration is 0, so the first START opens generation 1. The
first START after a fence, a queue error or a core reset increments it, and
its first frame starts at PSN 0. Any other START, and a pending doorbell
being taken, keeps the generation and continues the PSN. The peer treats any
change of generation as the start of a new connection and expects PSN 0,
which relies on in-order delivery on the port's Ethernet link. The adapter
ignores ACK and NAK frames of any other generation. A generation value comes
round again after 256 such restarts, and no frame or ACK of that generation
may then still be in flight (assumed).

The generations are kept through a core reset, because a generation that
returned to 0 would reopen the one the peer saw last, and the peer would
take the new PSN 0 as a duplicate and acknowledge data it never received.
A board reset clears them, and it also holds every PHY in reset, so each
peer sees its Ethernet link drop. The peer must then forget every queue of
that port (assumed peer behaviour).

A frame leaves the MAC only when it is whole in the frame FIFO (8 KB). If
the port's receive clock is lost, the go-back-N timer of each queue expires
and the queue replays until its retry limit, so the other ports never wait.

7.7 Start-up reserve
--------------------

When no frame has been on the wire for 4,096 cycles of ``eth_tx_clk``
(32.8 µs), a whole frame waits before its preamble while all of the
following hold:

- the port's reads have lately been spread, which is while fewer than 4,608
  cycles of ``core_clk`` (49.2 µs) have passed since the port's ROB last
  held eight or more slots partly received (Section 6.5),
- a frame behind it is being written, which is while the framer writes a
  frame or frame information waits in the information FIFO,
- the frame FIFO holds fewer than 496 beats,
- fewer than two frames are whole in the FIFO,
- the wait has lasted fewer than 6,464 cycles (51.7 µs).

The frame starts as soon as one of them ends. A frame with nothing behind
it never waits, a frame of a port whose reads have not been spread within
49.2 µs never waits, and while frames follow one another with gaps below
32.8 µs none waits. The count of quiet cycles starts full after a reset, and
a replay that finds the wire quiet waits like any other frame. The first
three conditions are one flag in ``core_clk``, which reaches ``eth_tx_clk``
through a two-flop synchronizer (Section 10.7), so the MAC sees it a few
cycles late. The figures are derived in Section 11.9.

8 Errors, Fences and Retrain
============================

8.1 Link down
-------------

Each cause below takes the link down, or restarts training if the link is
not yet up. LINK_STATUS reports the code of the last cause.

====  ==========================================================================
Code  Cause
====  ==========================================================================
0x1   forwarded clock lost (Section 3.4)
0x2   CRC error
0x3   framing error
0x4   packet type error (Sections 4.2 and 4.3)
0x5   packet length error
0x6   credit overflow
0x7   a lane failed training
0x8   protocol error from the completion router or a ROB (Section 4.4)
0x9   completion timeout (Section 6.5)
0xA   training timeout
0xB   core reset
0xC   bridge alert (``link_alert_n`` asserted)
0xD   PLL A unlock
0xE   link state lost (the receiver or transmitter left the active state)
====  ==========================================================================

At a link down the adapter:

1. fences every queue of every port, idle queues included, which stops
   scheduling, drops every pending doorbell and posts LINK_DOWN in each
   running or pending queue's QUEUE_STATUS;
2. increments the link epoch, so late completions for dropped tags are
   discarded;
3. empties every ROB slot, tag ring, descriptor fetch and frame information
   FIFO, and drops any frame not yet whole;
4. rolls every frame FIFO back to its last whole frame, so frames already
   whole are still sent and no partial frame reaches the wire;
5. resets both link domains and both link FIFOs, and retrains.

The link trains again without reconfiguration. A fenced queue, idle or not,
restarts only when software writes START, which opens a new generation.

Training waits until all four ports raise ``fence_done``. The four flags pass
a register at the top level and are then ANDed and registered again in the
link core, so ``link_reset_n`` is released from the flags of two cycles
before the release cycle. A flag left high by the previous fence is cleared
at the link core at most four cycles after ``link_down``, because each ROB
drops its flag in the cycle after it sees ``link_down``, and the release also
waits out the 256 hold cycles of Section 4.2. Every value that can release
the link therefore comes from a fence finished after the current link down.
Once its fence has finished, a port's flag falls only while its descriptor
unit runs a job such as a START taken after the fence, and no such job
issues a host request while the link is down, so a release that acts on the
flag of the cycle before such a fall leaves the fence intact. A core reset
clears both registers together with the ports. The top-level testbench
checks at every release that each port has finished a fence since the last
link down or core reset, and that all four flags were high in the two cycles
before the release.
Status entries are not written while the link is down. Register packets
still in the link FIFOs when they reset are lost with them, so a START that
races a link down is either executed before the fence (and fenced with its
queue), executed after the fence, or lost, and software must read
QUEUE_STATUS after the retrain to know which. A START that the port takes
(``start_valid`` and ``start_ready``) in or before its own ``link_down`` cycle
is fenced with its queue, and a doorbell that it captured is dropped, so the
queue reads STOPPED with LINK_DOWN. A START taken later is processed as any
START and opens the next generation.

A START that the descriptor unit takes in the cycle of the fence counts as
executed before it. On a queue with a pending doorbell it is rejected as in
Section 8.4. On any other queue its START is fenced with the queue, which
then reads STOPPED with code LINK_DOWN, even if it was idle. The register
access of such a START completes only after the fence has written that
code. A START taken after the fence is executed as usual, and its queue
fetches nothing until the link is up again.

8.2 Queue errors
----------------

A per-queue error stops only its queue, and it takes effect in queue order,
not at the time it is detected, so the frames sent never depend on timing.
Every frame wholly before the fault is sent, and on the first walk over the
fault no frame at or after it. The port's other queues are never held by
the fault.

A frame in progress at the fault is closed at once with a one-byte filler
request, so the grant moves on as after any frame. The choice that follows
is made by the queue's frame count (Section 6.1), in which every frame
without a ``frame_done`` report counts once, whichever of its copies was
sent. If the frame in progress is the only one counted, the replay epoch
moves with the filler and the frame is dropped as stale. Otherwise the
descriptor unit cancels the frame at the transport unit by queue, label and
replay epoch (Section 10.6), because moving the epoch would also drop the
earlier frames still in the pipeline. The transport unit drops the
cancelled frame before the frame FIFO, so it is never sent or reported, and
the descriptor unit also gives back its PSN and label. On either path the
frame is taken out of the count.

A fault found between two frames, or after a cancel, is held without a
frame. The queue starts no further frame until it stops, and it still
serves replays. The queue reads RUNNING during the hold, and a START
in that time is captured as the pending doorbell and then discarded with
it. A replay request whose restore fits (Section 7.5) ends the hold, and the
walk resumes at the replay point. It normally finds the fault again. If it
does not, as when a descriptor read that failed succeeds at its re-read, the
queue goes on. A replay request whose restore does not fit only moves the
epoch and leaves the hold in place. If it arrives while the restore that
ended the hold is still commanding frames, that restore ends as well
(Section 7.5), and the next request that fits starts the walk again. When no
frame before the fault is left in the count, the queue posts the status
entries of its earlier frames, posts the error entry and stops with the
error code in QUEUE_STATUS. After a cancel that is when the count reaches
zero. The rule for a fault between two frames is given below. An
earlier fault found later replaces a pending one, and RETRY_LIMIT stops
the queue at once. A link down during the hold fences the queue as any
running queue. It reads STOPPED with LINK_DOWN, and neither the held error
entry nor an entry of an earlier work request not yet written is posted. A
queue whose error entry was written before the link down is already stopped
and keeps its code. A queue error discards the pending doorbell.

A fault found only in a frame sent again by a replay (for example a
DESC_READ_ERROR at its re-read) is handled in the same way, and the
frame's earlier copy leaves the count with it. Earlier copies of that frame
and of later frames may then have been delivered, and their reports are
taken as usual. When the fault lies in the copy of the oldest
unacknowledged frame, that copy is cancelled while later frames are
counted, and the transport unit asks for the replay again one GBN_TIMEOUT
later (Section 7.4). Every such cancel takes one more frame out of the
count, so the walk finds the fault again with one frame fewer counted each
time. Once one frame is counted the fault takes the epoch path, and the
queue stops with the descriptor error, unless RETRY_LIMIT stops it first.
The peer discards the later frames meanwhile, so the queue posts no entry
for them. The fault must appear between two reads of the same descriptor,
which is assumed rare.

A fault found between two frames lies before every frame that the walk
still has to command again in a replay. No copy from the fault on is sent,
and the peer takes frames in PSN order, so only an ACK of an earlier copy
already on its way can report one of them, and the queue does not wait for
it. The queue stops once the frame count is not above the frames still to
be commanded again, which are none on the first walk. It stops where the
walk finds the fault, or at the report that takes the count down to that
number. The count can already be below it when the walk finds the fault,
because an ACK of a replayed copy can report frames at or after the fault
first (review Q16). The frames still counted are cleared with the stop, and
the labels are moved as given in Section 6.7.1, so their reports are
ignored if they come later. A work request at or after the fault gets no
status entry, even when such reports completed it before the walk found
the fault (review Q19). A boundary-hold bit per queue (Section 6.7) tells
such a hold from one after a cancel.

The rule covers a fault at the start of the copy of the oldest
unacknowledged frame (review Q12). No copy of that frame is committed or
cancelled, so the transport unit's replay stays unsent and its timer held
(Section 7.4), and no further replay request comes. The queue stops where
the replayed walk finds the fault or, when copies before it are still
counted there, at the report of their ACK. The second case is needed
because an ACK that arrives after the replay request makes the transport
unit drop those copies as acknowledged, so the replay stays unsent as well.
The queue posts the status entries of the work requests before the fault,
then the error entry.

Descriptors are checked in this order: DESC_READ_ERROR, BAD_MAGIC,
ZERO_LENGTH, then the header and gather roles (MISSING_HEADER,
LENGTH_MISMATCH). At a table link CHAIN_LOOP is checked before
BAD_POINTER, and both are reported at the linking descriptor, after that
descriptor's own transfer. A next-table LAST_PTR above 127 is BAD_POINTER.
LENGTH_MISMATCH is reported at the gather that would exceed the message
length, before any of its bytes, at a header that arrives while the message
is still short, or at the last descriptor of a chain that ends short,
before any of its bytes. Every chain starts with a header, and a work
request never continues into the chain of the next START.

An error entry has DONE clear, unless the descriptor had already completed,
in which case DONE and ERROR are both set in a second write. BAD_POINTER at
START, LINK_DOWN and RESET write no status entry. DESC_READ_ERROR is written
at the first descriptor of the failed fetch, with ID 0 because the descriptor
was never read. RETRY_LIMIT is written at the
header of the oldest unacknowledged work request. Status writes of one work
request go in descriptor order, and a table's interrupt follows its LAST_PTR
entry.

8.3 Error codes
---------------

The error codes are listed below.

======  ==================  =============================================================
Code    Name                Cause
======  ==================  =============================================================
0x00    NONE
0x01    BAD_MAGIC           DESC_ID[31:16] is not 0xAD4B
0x02    ZERO_LENGTH         LENGTH[27:0] is zero
0x03    LENGTH_MISMATCH     gather lengths do not add up to the header's message length
0x04    MISSING_HEADER      a gather descriptor where a header is expected
0x05    CHAIN_LOOP          the walker found a loop (Section 5.3)
0x06    BAD_POINTER         LAST_PTR below FIRST_PTR, or a next-table LAST_PTR above 127
0x07    READ_ERROR          a data completion with error status
0x08    DESC_READ_ERROR     a descriptor completion with error status
0x09    PARITY              a ROB parity error at retirement
0x0A    RETRY_LIMIT         go-back-N reached RETRY_LIMIT
0x0B    LINK_DOWN           the queue was fenced by a link down
0x0C    RESET               the queue was stopped by a core reset
======  ==================  =============================================================

8.4 START and the pending doorbell
----------------------------------

A write to START latches the whole queue window. On an idle queue it starts
the queue at once. On a running queue with no pending doorbell it captures
the window as the pending doorbell and sets QUEUE_STATUS.PENDING, and the
queue takes it as its next START when the current chain ends. A START while
PENDING is set is rejected: the captured window is kept, START_REJECTED is
set and the rejection is counted. START_REJECTED clears at the next accepted
START, and a START captured as pending counts as accepted. A START on a queue stopped by an error restarts it and clears the
error. Writes to the other window registers never affect a running queue.
A queue is running from START until its done status is posted, so it is
still running while it has frames in the pipeline or unacknowledged, while
write-backs are pending, and while an error drains. A pending doorbell is
taken when the walk ends and every frame of the queue has been
acknowledged, so that a replay never reaches back across a change of
chain. The queue context is latched at the START write.

9 Registers
===========

9.1 Map
-------

Registers are 32 bits wide at dword-aligned byte addresses. The regions are
listed below, and the interface document gives every register.

===================  =======================================================
Range                Contents
===================  =======================================================
0x0000 to 0x07FF     queue windows, (port x 16 + queue) x 0x20
0x0800 to 0x0FFF     queue contexts, same indexing
0x1000 to 0x10FF     global registers
0x1100 to 0x11FF     link registers
0x1200 to 0x12FF     port registers, 0x40 per port
0x1300 to 0x133F     MDIO
0x1340 to 0x137F     flash access
0x2000 to 0x3FFF     counters
===================  =======================================================

9.2 Queue window
----------------

The queue window follows Table 1 of the multichannel chained DMA controller
paper, with the queue status and parameters added at 0x08 and 0x0C.

======  ============  ======  ===============================================================
Offset  Name          Access  Contents
======  ============  ======  ===============================================================
0x00    TABLE_LO      RW      table base [31:0]
0x04    TABLE_HI      RW      table base [63:32]
0x08    QUEUE_STATUS  RO      [0] RUNNING, [1] PENDING, [2] STOPPED, [3] START_REJECTED,
                              [15:8] error code, [23:16] generation
0x0C    QUEUE_PARAM   RW      [15:0] destination queue pair, [23:16] weight
0x10    LAST_PTR      RW      [6:0]
0x14    FIRST_PTR     RW      [6:0]
0x18    CONTROL       RW      [1] no-interrupt, [0] done-all
0x1C    START         WO      any value starts the queue (Section 8.4)
======  ============  ======  ===============================================================

9.3 Access rules
----------------

A read of a write-only or unmapped address returns zero with RCPL status 1. A
write to a read-only or unmapped address is dropped and counted. A register
access to a port whose ``eth_rx_clk`` domain is in reset completes normally
for core registers; an access to that port's receive counters returns RCPL
status 1. Register packets are executed in arrival order, so a read returns
the value of every write before it.

9.4 Interrupt moderation
------------------------

Each queue's INTR_MODERATION holds a count threshold and a timer, latched
with the rest of the queue context at START. An interrupt is held until the
count of held interrupts reaches the threshold or the timer, started at the
first held interrupt, expires. A threshold of 0 or 1 sends every interrupt
at once, and 0 is the reset value. The timer counts in ticks of 1,024
``core_clk`` cycles (10.92 us), and a timer of 0 holds interrupts until the
count is reached. The rules below complete the definition.

=====================================  ===========================================================
Event                                  Outcome
=====================================  ===========================================================
table end, threshold 0 or 1            the interrupt is written at once
table end, held count + 1 below the    the interrupt is held, the count moves up, and the timer
threshold                              starts if the count was zero
table end, held count + 1 reaches the  one interrupt is written and the count and timer clear
threshold
timer expires with a held interrupt    one interrupt is written and the count and timer clear
error entry written                    one interrupt is written at once after the error entry,
                                       unless the table has its no-interrupt bit set, and the
                                       count and timer clear whatever that bit says
START with a held interrupt            the count and the running timer are kept, and the new
                                       threshold and timer apply from the next table end
fence or core reset                    held interrupts are dropped and the count and timer clear
=====================================  ===========================================================

A held interrupt is written with the INTR_ADDR and INTR_DATA latched by the
latest START, after every status entry that was written before it. The
count is eight bits wide, so a threshold of 255 is the largest.

10 Internal Interfaces
======================

10.1 Conventions
----------------

Every internal stream is in ``core_clk`` with valid and ready. A transfer
takes place in a cycle where both are high. Valid never depends on ready, and
data stays stable while valid is high and ready is low. Events are one-cycle
pulses with no ready. All resets are active high inside the design and named
``reset``. Widths are in bits.

10.2 Host link to ports
-----------------------

The completion router drives one write bus and one piece event bus, which the
four ports share, with one valid bit per port. Data and descriptor writes
share the signals and are told apart by ``pool``, and the ROB ignores pool 1.

====================  ====  =====  ==============================================================
Signal                Dir   Width  Meaning
====================  ====  =====  ==============================================================
cpl_write_valid       out   4      one 16-byte word to write for port p on bit p (event, no ready)
cpl_write_pool        out   1      0 ROB, 1 descriptor cache
cpl_write_slot        out   6      slot (descriptor fetch slot 0 to 7 when pool is 1)
cpl_write_word        out   5      host address [8:4] of the word
cpl_write_data        out   128    data at host alignment, byte 0 in bits [7:0]
cpl_write_enable      out   16     byte enables
cpl_write_parity      out   16     even parity of each byte
cpl_piece_valid       out   4      a piece of port p has ended (event on bit p), never before its
                                   last write
cpl_piece_pool        out   1      as above
cpl_piece_slot        out   6      as above
cpl_piece_bytes       out   10     piece length, 0 for an error completion
cpl_piece_status      out   2      completion status
====================  ====  =====  ==============================================================

The router raises a piece event in the cycle of the piece's last write. The
ROB and descriptor cache accept a write and an event every cycle. Writes and
events may pass through extra register stages on the way, provided both are
delayed by the same number of cycles. A protocol fault found by the receiver
of these events (Section 4.4) is reported on ``protocol_error``, and a
completion timeout (Section 6.5) on ``completion_timeout``. The flags of
the four ports and the router are gathered in one register at the top
level, which delays the link down after such a fault by one cycle.

The ports reach the host through one host request stream each.

====================  ====  =====  ==============================================================
Signal                Dir   Width  Meaning
====================  ====  =====  ==============================================================
host_request_valid    in    1      from the port
host_request_ready    out   1
host_request_write    in    1      0 MRD, 1 MWR
host_request_tag      in    12     MRD tag
host_request_address  in    64
host_request_length   in    10     MRD length, 1 to 512
host_request_data     in    32     MWR data
====================  ====  =====  ==============================================================

``host_request_ready`` stays low while the link is down, and a port
withdraws its pending request when it fences. This is an exception to the
stream rule of Section 10.1.

Inside a port the descriptor unit's and the splitter's requests meet in an
arbiter whose grant is a flop. The grant moves after a transfer, or while
the granted side is idle, to the other side if it is waiting, so the two
alternate under load and neither side's ready depends on the other side's
valid. A two-entry register slice, emptied while the link is down, then
registers both valid and ready at the port's boundary.

The link state is broadcast to every port: ``link_up``, ``link_epoch[2:0]``
and ``link_down`` (a one-cycle event at the start of every link down). Each
port takes the three through a register of its own, because their fan-out
spans the die, so a port sees them one cycle after the router does.
``link_down`` has priority over every other update of its cycle. The router
drops its piece in progress and any piece event it still holds, the ROB
takes no write or event in that cycle, and a ``retire_free`` in that cycle
does not advance the splitter's reset ring. The ROB empties its piece and write
stages, its retirement read stages and its output register in that cycle too,
so from the next cycle until the next allocation it raises no
``slot_complete``, ``retire_free``, retired word or protocol error for a
request allocated before the link down. Each port answers with
``fence_done``, high once it has emptied every structure of Section 8.1, and
training waits for all four.

10.2.1 RX FIFO read side
~~~~~~~~~~~~~~~~~~~~~~~~

The link's core side hands every RX FIFO entry of a CPL packet to the
completion router, and every RWR or RRD packet to the register bus, in
arrival order.

====================  ====  =====  ==============================================================
Signal                Dir   Width  Meaning
====================  ====  =====  ==============================================================
rx_entry_valid        out   1
rx_entry_ready        in    1
rx_entry_data         out   96     word 0 in [47:0], word 1 in [95:48]
rx_entry_second       out   1      word 1 is part of the packet
rx_entry_first        out   1      first entry of a packet (word 0 is the header)
rx_entry_last         out   1      last entry of a packet (holds the CRC)
====================  ====  =====  ==============================================================

10.2.2 Register requests
~~~~~~~~~~~~~~~~~~~~~~~~

====================  ====  =====  ==============================================================
Signal                Dir   Width  Meaning
====================  ====  =====  ==============================================================
reg_request_valid     out   1      from the link
reg_request_ready     in    1
reg_request_write     out   1      1 RWR, 0 RRD
reg_request_address   out   16     byte address, dword aligned
reg_request_data      out   32     RWR data
reg_request_tag       out   8      RRD read tag
reg_response_valid    in    1      read data back to the link, one per RRD, in order
reg_response_ready    out   1
reg_response_tag      in    8
reg_response_data     in    32
reg_response_error    in    1      RCPL status 1
reg_done              in    1      event, one per completed RWR or RRD (returns a register credit)
====================  ====  =====  ==============================================================

While the link is down, the link accepts every register read response and
drops it.

10.3 Register bus to descriptor units
-------------------------------------

START reaches the port's descriptor unit with the latched window and
context through a valid and ready handshake. The register access completes
only after the port has taken the START and ``start_busy`` has fallen, so a
QUEUE_STATUS read that follows it already shows the START.

====================  ====  =====  ==============================================================
Signal                Dir   Width  Meaning
====================  ====  =====  ==============================================================
start_valid           out   1      held until start_ready
start_ready           in    1
start_busy            in    1      high while the port updates the queue's state
start_queue           out   4
start_table           out   64     TABLE_HI, TABLE_LO
start_first           out   7      FIRST_PTR
start_last            out   7      LAST_PTR
start_control         out   2      CONTROL[1:0]
start_dest_mac        out   48     DEST_MAC
start_queue_pair      out   16     QUEUE_PARAM[15:0]
start_weight          out   8      QUEUE_PARAM[23:16]
start_interrupt_addr  out   64     INTR_ADDR
start_interrupt_data  out   32     INTR_DATA
start_moderation      out   24     INTR_MODERATION, timer in [23:8] and threshold in [7:0]
status_queue          out   4      queue whose status is read
status_word           in    32     QUEUE_STATUS of status_queue, registered one cycle after it
====================  ====  =====  ==============================================================

10.4 Descriptor unit to splitter
--------------------------------

The descriptor unit hands the splitter one gather segment, or the remaining
part of one, at a time. The splitter issues requests until the segment ends
or the frame ends, whichever is first, and answers with one response per
command.

=======================  ====  =====  ==========================================================
Signal                   Dir   Width  Meaning
=======================  ====  =====  ==========================================================
segment_valid            out   1
segment_ready            in    1
segment_queue            out   4
segment_address          out   64     host address of the first byte
segment_length           out   28     bytes left in the segment
segment_message_offset   out   28     message offset of the first byte
segment_message_length   out   28
segment_remote_address   out   64     header remote address (of message offset 0)
segment_remote_key       out   32
segment_dest_mac         out   48
segment_queue_pair       out   16
segment_generation       out   8
segment_replay_epoch     out   4
segment_request_id       out   8      frame label in the queue, given at the frame's first command
response_valid           in    1      event
response_consumed        in    13     bytes taken, 0 to 4,096
response_frame_end       in    1      the frame ended with these bytes
=======================  ====  =====  ==========================================================

The descriptor unit holds ``segment_valid`` low from the transfer until the
response. It then advances the queue by ``response_consumed`` bytes and
returns to the scheduler when ``response_frame_end`` is set. The splitter
takes commands only while ``link_up`` is high, answers a zero-length segment
with 0 bytes consumed, and at link down drops the command in progress
without a response.

10.5 Splitter to ROB, ROB to packer, packer to transport
--------------------------------------------------------

The splitter allocates a slot with every request.

====================  ====  =====  ==============================================================
Signal                Dir   Width  Meaning
====================  ====  =====  ==============================================================
alloc_valid           out   1      event, in the cycle the request is issued
alloc_slot            out   6      next slot in ring order
alloc_start           out   9      host address [8:0]
alloc_length          out   10     1 to 512
alloc_frame_last      out   1      last request of its frame
alloc_queue           out   4
retire_free           in    1      event, one per retired slot, in order, when the slot's last
                                   word is read from the RAM
slot_complete         in    1      event, one per slot, when its last piece has arrived, with or
                                   without error status
slot_complete_length  in    10     the slot's request length, with slot_complete
====================  ====  =====  ==============================================================

The ROB tells the transport unit that the port's reads are spread (Section
7.7).

====================  ====  =====  ==============================================================
Signal                Dir   Width  Meaning
====================  ====  =====  ==============================================================
reads_spread          out   1      eight or more slots partly received (level)
====================  ====  =====  ==============================================================

The ROB retires one word per cycle to the packer.

====================  ====  =====  ==============================================================
Signal                Dir   Width  Meaning
====================  ====  =====  ==============================================================
retire_valid          out   1
retire_ready          in    1
retire_data           out   128
retire_first_byte     out   4      first valid byte lane
retire_last_byte      out   4      last valid byte lane, valid lanes are contiguous
retire_slot_last      out   1      last word of the slot
retire_frame_last     out   1      last word of the frame
retire_error          out   1      slot completed with error status
retire_parity_error   out   1      parity error in this word
retire_queue          out   4
====================  ====  =====  ==============================================================

The packer sends payload beats to the transport unit.

====================  ====  =====  ==============================================================
Signal                Dir   Width  Meaning
====================  ====  =====  ==============================================================
payload_valid         out   1
payload_ready         in    1
payload_data          out   128    bytes from lane 0
payload_count         out   5      valid bytes, 1 to 16
payload_last          out   1      last beat of the frame
payload_abort         out   1      with payload_last, drop the frame
payload_error_code    out   8      with payload_abort, READ_ERROR or PARITY
====================  ====  =====  ==============================================================

10.6 Frame information and completion events
--------------------------------------------

The splitter pushes one frame information entry per frame at its first
request. The transport unit pops it when it writes that frame's headers, so
the entries and frames stay in the same order. The FIFO holds 64 entries,
one for every slot.

=======================  ====  =====  ==========================================================
Signal                   Dir   Width  Meaning
=======================  ====  =====  ==========================================================
frame_valid              out   1
frame_ready              in    1
frame_queue              out   4
frame_remote_address     out   64     remote address of the first payload byte
frame_remote_key         out   32
frame_message_length     out   28
frame_message_offset     out   28
frame_payload_length     out   13     1 to 4,096
frame_dest_mac           out   48
frame_queue_pair         out   16
frame_generation         out   8
frame_replay_epoch       out   4
frame_request_id         out   8
=======================  ====  =====  ==========================================================

The transport unit reports a frame when the ACK that covers it retires it. It
reports an aborted frame with its ``payload_error_code``, and a retry-limit
stop once, with error 0x0A, on the oldest unacknowledged frame. Frames
dropped for a stale replay epoch, by a cancel or by a link down are not
reported, nor are
frames of an old generation that were never acknowledged.

=======================  ====  =====  ==========================================================
Signal                   Dir   Width  Meaning
=======================  ====  =====  ==========================================================
frame_done_valid         out   1      event
frame_done_queue         out   4
frame_done_request_id    out   8      the frame's label, echoed
frame_done_message_last  out   1      the frame ends its message
frame_done_error         out   8      0, or the error code that stopped the queue
=======================  ====  =====  ==========================================================

The transport unit also exchanges the signals below with the descriptor
unit, the register bus and the monitor. The receive events are one-cycle
pulses in ``eth_rx_clk[p]`` for the counters, and the others are in
``core_clk``.

=======================  ====  =====  ==========================================================
Signal                   Dir   Width  Meaning
=======================  ====  =====  ==========================================================
replay_epoch             in    64     current replay epoch of queue q in [4q+3:4q]
replay_valid             out   1      replay request to the descriptor unit (event)
replay_queue             out   4
replay_psn               out   24     PSN of the queue's oldest unacknowledged frame
retry_limit              in    4      RETRY_LIMIT
ack_timeout              in    15     GBN_TIMEOUT in ticks (Section 7.4)
rx_ack_accepted          out   1      ACK or NAK written to the ACK FIFO
rx_drop_fcs              out   1      frame dropped for its FCS or length
rx_drop_destination      out   1      frame dropped for another destination
rx_drop_ethertype        out   1      frame dropped for another EtherType
rx_drop_opcode           out   1      frame dropped for another opcode
rx_ack_overflow          out   1      ACK dropped because the ACK FIFO was full
eth_rx_reset             in    1      reset of the port's ``eth_rx_clk`` domain, including
                                      PORT_CONTROL[p].soft_reset
cancel_valid             in    1      cancel of one frame by the descriptor unit (event)
cancel_queue             in    4
cancel_request_id        in    8      label of the cancelled frame
cancel_epoch             in    4      replay epoch of the cancelled frame
=======================  ====  =====  ==========================================================

The transport unit keeps one cancel per queue. A cancel replaces the
queue's earlier one, and a link down clears them all, also a cancel given in
its cycle. When the last beat of a frame reaches the framer, a frame whose
queue, label and replay epoch match its queue's cancel is dropped before
the frame FIFO and not reported. It is dropped in this way even if that
beat carries ``payload_abort``, so the abort neither closes the queue nor
is reported, and the descriptor error stands. Every frame of the queue that
ends at the framer is compared, whether it is sent or dropped for another
reason (a stale epoch, a closed or stopped queue, or an acknowledged
replayed copy), and a match clears the cancel. The cancel is given before
the filler request that ends the frame, so it always reaches the framer
first.

10.7 Clock crossings
--------------------

Every crossing is listed below. Multi-bit values cross only through a FIFO
with Gray-coded pointers or a handshake, and every synchronizer is two
flip-flops in the destination domain.

================================  ==========================  ===============  ==================================
Crossing                          From                        To               Method
================================  ==========================  ===============  ==================================
RX FIFO                           link_rx_clk                 core_clk         async FIFO, 512 entries
TX FIFO                           core_clk                    link_tx_clk      async FIFO, 32 entries
Request credits granted           link_rx_clk                 core_clk         latest-value handshake, 16 b
                                                                               (``data_handshake``)
Completion credits returned       core_clk                    link_tx_clk      Gray counter, 16 b
Register credits returned         core_clk                    link_tx_clk      Gray counter, 16 b
Completion credits returned       core_clk                    link_rx_clk      Gray counter, 16 b, for the
                                                                               credit overflow check
Register credits returned         core_clk                    link_rx_clk      Gray counter, 16 b, for the
                                                                               credit overflow check
Peer TS flags, lock state         link_rx_clk                 link_tx_clk      two-flop, static levels
Receiver and transmitter active   link_rx_clk, link_tx_clk    core_clk         two-flop
Link down cause                   link_rx_clk                 core_clk         pulse handshake
Link control (retrain, reset)     core_clk                    link_rx/tx_clk   reset synchronizer
Frame FIFO p, whole frames        core_clk                    eth_tx_clk       async FIFO, 512 beats, Gray count
                                                                               of whole frames
Frame FIFO p, read and sent       eth_tx_clk                  core_clk         two Gray counters (read pointer,
                                                                               sent count)
Frame FIFO p, frame behind        core_clk                    eth_tx_clk       two-flop, a hint used only by the
                                                                               start-up reserve (Section 7.7)
ACK FIFO p                        eth_rx_clk[p]               core_clk         async FIFO, 16 entries, two Gray
                                                                               pointers
PORT_MAC p                        core_clk                    eth_rx_clk[p]    two-flop, static levels
Receive event counts p            eth_rx_clk[p]               core_clk         2-bit Gray count per event type
Receive reset level p             eth_rx_clk[p]               core_clk         two-flop
Core reset into receive domain p  core_clk                    eth_rx_clk[p]    reset synchronizer
Watchdog toggles                  link_rx_clk, RXC            clk_ref          two-flop
Clock status                      clk_ref                     core_clk         two-flop, static levels
MDIO and flash                    clk_ref                     core_clk         handshake
================================  ==========================  ===============  ==================================

10.8 Interrupt moderation
-------------------------

Each descriptor unit has a moderation unit (``desc_moderation``) that keeps
the held count and the timer of its sixteen queues, together with the
INTR_ADDR, INTR_DATA and INTR_MODERATION of the latest START. It copies them
from the START payload one cycle after the handshake, unless
``start_rejected`` is high in that cycle. The sequencer offers every
table-end interrupt and every error entry it has written to the unit, once
the entry has left its request register, through the handshake below.

====================  ====  =====  ==============================================================
Signal                Dir   Width  Meaning
====================  ====  =====  ==============================================================
interrupt_valid       in    1      from the sequencer
interrupt_ready       out   1      registered, four or more cycles after valid
interrupt_queue       in    4
interrupt_error       in    1      the offer follows an error entry
interrupt_masked      in    1      the table of the error entry has its no-interrupt bit set
interrupt_hold        out   1      with ready, the sequencer writes no interrupt
====================  ====  =====  ==============================================================

The answer and the write that follows each offer are listed below, with
the rules of Section 9.4.

===================================  ======  ==================================================
Offer                                Answer  Interrupt written
===================================  ======  ==================================================
error entry, no-interrupt clear      write   by the sequencer, to its own INTR_ADDR
error entry, no-interrupt set        hold    none
table end, threshold 0 or 1          write   by the sequencer, to its own INTR_ADDR
table end, count + 1 reaches the     hold    by the unit, with the INTR_ADDR and INTR_DATA of
threshold                                    the latest START, taken by the host before the
                                             answer
table end, count + 1 below the       hold    none, the count moves up
threshold
===================================  ======  ==================================================

The sequencer's own INTR_ADDR and INTR_DATA are those latched by the START of
the chain that holds the table. The unit sits on the port's host request
stream between the sequencer and the splitter arbiter. Its own write is
offered only in a cycle without a sequencer request, and a request that
waits for ready keeps its place, so a held interrupt follows every status
entry offered before it.

A timer started by a held interrupt runs out exactly T x 1,024 cycles after
the decision, for a timer field of T. A scan visits one queue a cycle, and
the write is offered between 4 and 19 cycles after the timer runs out. It
comes later only while the unit answers an offer, while its previous write
waits for the host, or while sequencer requests go first. A link down or a
core reset clears every count and timer and withdraws a write that has not
been taken.

11 Sizes and Margins
====================

11.1 Line rate
--------------

A 4,096-byte message is one 4,146-byte frame and takes 4,166 bytes of wire
time with preamble, SFD and IFG, which is 33.33 µs at 125 MB/s. The payload
rate at line rate is 125 x 4,096 / 4,166 = 122.9 MB/s per port, or 491.6 MB/s
for four ports.

11.2 Link receive load
----------------------

Rate runs assume completions cut at 64-byte host address boundaries. A
64-byte piece is a CPL of ceil(74 / 6) = 13 words (78 bytes), a factor of
1.22. Payload gives 491.6 x 1.22 = 600 MB/s. Descriptors add 17 of 32 bytes
per 4,096-byte message for 256-byte segments, and with done-all set every
one is read twice, once by its fetch and once by the re-read of its status
entry (Section 5.4). That is 32.6 MB/s per port and 159 MB/s with overhead
for four ports. Misaligned segments add partial pieces. The load is 760 to
800 MB/s against 900 MB/s.

11.3 Core beats
---------------

The core reads one RX FIFO entry per cycle, 93.75 M entries/s, and the
router makes at most one ROB write per cycle. An entry holds at most 12 data
bytes, so it completes at most one 16-byte word, except that the last entry
of a piece can also leave a partial word to flush, which costs one stall
cycle. A 64-byte piece is a 13-word CPL in 7 entries and takes at most 8
cycles. Four ports at line rate need 7.7 M pieces/s x 8 = 62 M cycles/s for
data and 16 M for descriptor fetches and re-reads, 83 % of the core. A
piece of 1 or 2 bytes is one entry but can need two writes, and completion
credits then slow the bridge to the router's pace (Section 11.4).

11.4 RX FIFO and completion credits
-----------------------------------

The credit loop is the time from the core reading an entry to the bridge
sending into the freed space: 0.19 µs to register the read, synchronize and
send a CRD packet, 0.5 µs of bridge turnaround (assumed), 0.1 µs of flight,
deserialization and deskew, 0.58 µs to store one 87-word packet before its
CRC is checked, and 0.06 µs to cross into the core and leave the RAM's
output register, 1.45 µs in all. At 75 M entries/s (900 MB/s) the loop
needs 109 entries. The RX FIFO has 512 entries of two words (3 EBR
of 512 x 36, which Yosys reports as DP16KD in 36-bit mode, its form of
PDPW16KD). Eight are held back for register packets
and 504 are granted as completion credits, 4.6 times the loop. A packet
being stored before its CRC check already holds credits, so it needs no
reserve of its own.

11.5 Reorder buffer and tags
----------------------------

Bytes in flight at a 10 µs host round trip are 122.9 MB/s x 10 µs = 1.23 KB
per port. Requests for segments of 256 bytes or more average at least 128
bytes, so about 10 tags are in flight against 64, and the ROB's 32 KB holds
26 times the bytes in flight.

The 64 slots alone would let every port issue up to 32 KB at once after a
START. Four ports then ask for 1.5 to 1.8 GB/s against the 0.71 GB/s of
payload that the link returns in 64-byte pieces, completions queue in the
bridge for up to 46 µs, and descriptor fetches wait behind them, which cost
one 40 µs frame interval in the first full-length rate runs. Each port
therefore holds its requests while 4,096 bytes or more are incomplete. A
request may be 512 bytes long, so one port can have up to 4,607 bytes
incomplete. One window covers line rate up to a round trip of 4,096 B / 122.9
MB/s = 33 µs, and four full windows are up to 18.4 KB on the link, 26 µs at
its payload rate. A window of 2,048 bytes was measured to fall to 102 to 107
MB/s at a 20 µs round trip.

11.6 Descriptor cache refill
----------------------------

One active queue needs 17 descriptors per 33.33 µs frame for 256-byte
segments, a rate *r* of 0.51 per µs. The bridge can return the pieces of a
fetch after every completion that is queued when they become ready, which is
up to four full read windows and the descriptor pool of every port, 38.9 µs
on the link (Section 11.9). The wait assumes that no piece is sent ahead of
one that was ready before it. A fetch therefore lands up to

    *T* = *R* + 38.9 µs

after it is issued, 48.9 µs at *R* = 10 µs, in which the queue uses *r T* =
24.9 descriptors.

A queue with *C* cache entries issues a fetch once 8 are free, so at least
*C* - 8 descriptors are cached or in flight ahead of it. The fetches ahead
were issued earlier and land no later. In steady state the queue keeps line
rate when those descriptors last longer than one fetch:

    *C* - 8 - *r T* > 0, which needs *C* ≥ 33.

At a table link the next table's base is known only once the fetch that
holds LAST_PTR has landed, and only then is the first fetch of the next
table issued, so two fetch times lie in series. The fetch that holds
LAST_PTR can carry a single descriptor, and the descriptors ahead of it and
that one must last both:

    *C* - 7 - 2 *r T* > 0, which needs *C* ≥ 57.

The cache has 64 entries per queue (Section 6.2). That leaves 7.1
descriptors (13.9 µs) at a table link and 31.1 descriptors (61 µs) in steady
state. A refill of a queue that holds 16 or more waits while only one fetch
slot is free (Section 6.2). One queue at line rate issues a fetch every
15.7 µs, so at most 4 of its fetches are in flight within *T* and at least
two slots stay free. While queues that hold fewer than 16 want fetches, a
queue that holds more is not refilled, and its 16 descriptors last 31 µs,
less than *T*. The margins above therefore hold once the queues started
together each hold 16 descriptors.

A bridge that gives every ready read one piece in turn finishes a fetch of
four pieces within four turns. That wait is not bounded here, and in the
rate runs with such a bridge no fetch took more than 33.9 µs from its MRD to
its last piece (start-up reserve record). A bridge that picks its ready
pieces at random gives no bound on *T*.

11.7 Frame FIFO
---------------

A 4,146-byte frame takes 259 beats of the frame FIFO (three header beats of
16, 16 and 14 bytes and 256 payload beats). The frame FIFO has 512 beats of
144 bits (4 EBR). The writer's ready is registered and keeps a 2-beat
margin. While the MAC sends frame *k* for 33.3 µs, frame *k* + 1 can be
written in full once about 7 beats of frame *k* have been read and the read
pointer has crossed back to ``core_clk``. Frame *k* + 1 is then whole after
at most 259 core cycles of writing, so the MAC starts it with the minimum IFG
and the line rate is not affected.

11.8 Link transmit load
-----------------------

A port at line rate sends 30,000 frames/s, and four ports send 120,000. The
case is that of Section 11.2 with done-all set: every frame carries one
work request of a header and sixteen 256-byte segments, 17 descriptors in
all. A data segment at any alignment needs one or two MRD packets (Section
6.3). Every status entry is written after a re-read of its descriptor on
slot 7 (Section 5.4). A re-read covers at most 16 descriptors, and never
crosses a 512-byte host boundary or a table end, so the 17 descriptors of a
work request take two re-reads, or three when a table ends inside it. A
fetch covers at most 8 descriptors, and never crosses a 256-byte host
boundary or a table end, so the descriptors of one frame take at most three
fetches, or five when a table ends inside them. CRD packets are counted at
their bound, one per 16 RX FIFO entries at the link's 75 M entries/s
(Section 11.4), 4.69 M packets/s.

The load of four ports is given below for chains of 128-descriptor tables
and for the worst chain, in which every table holds one descriptor. There,
every fetch and every re-read covers one descriptor, and every descriptor
ends a table and can send an interrupt.

=====================  =====  ==============  ==============  ============  ============
Packet                 Bytes  Per frame,      Per frame,      MB/s,         MB/s,
                              128-entry       1-entry         128-entry     1-entry
                              tables          tables          tables        tables
=====================  =====  ==============  ==============  ============  ============
MRD, data              18     16 to 32        16 to 32        69.1          69.1
MWR, status entry      20     17              17              40.8          40.8
MRD, status re-read    18     2 to 3          17              6.5           36.7
MRD, descriptor fetch  18     2 to 5          17              10.8          36.7
MWR, interrupt         20     0 to 1          17              2.4           40.8
CRD                    10     up to 39        up to 39        46.9          46.9
Total                                                         176.5         271.0
=====================  =====  ==============  ==============  ============  ============

Each MB/s figure is the largest count per frame x bytes x 120,000, for
example 3 x 18 x 120,000 = 6.5 MB/s for the re-reads. The load stays below
the link's 300 MB/s in both cases. Register read completions (RCPL) follow
the host's own reads and are not counted.

11.9 First frame of a queue
---------------------------

The MAC starts a frame only once it is whole in the frame FIFO (Section
11.7), so a port keeps line rate only while its next frame is whole before
the current one leaves the wire. Frames granted ahead (Section 6.1) cover
this once a port streams. A queue that has just been started has nothing
ahead. Its first frame needs the descriptor fetch and then the data reads,
one after the other, and each waits for the host round trip *R* and behind
the completions already queued in the bridge. While every port starts,
these are up to four full read windows, seven descriptor fetches and one
status re-read of 512 bytes per port, 4 x (4,607 + 7 x 256 + 512) = 27,644
bytes, or 38.9 µs at the link's payload rate of 0.71 GB/s (Section 11.5). The ROB then retires the 4,096 bytes in 256
cycles (2.7 µs). The first frame of a queue is therefore whole at most

    *L* = 2 (*R* + 38.9 µs) + 2.7 µs

after its START reaches the port, which is 82.1 µs at *R* = 0.8 µs and
100.5 µs at *R* = 10 µs. If the frames of the queues started earlier leave
the wire sooner than *L* after that START, the wire can idle before the
first frame, and the interval that ends in it can exceed the wire time. No
other interval is excused by this rule (review Q14).

The frame after a port's first frame has the same waits. Its reads leave
only as the read window frees, which is while the reads of the first frame
complete, and each then waits for *R* and behind the completions queued in
the bridge. It is therefore whole up to *R* + 38.9 µs + 2.7 µs = 51.6 µs
after the first frame at *R* = 10 µs, which is longer than the 33.33 µs of
the first frame on the wire. A bridge that interleaves the pieces of its
ready reads finishes the first frames of the four ports together, so the
reads of every port's second frame leave at once and every port sees close
to that wait. The start-up reserve of Section 7.7 covers it.

The reserve waits only where the bridge spreads its link over many reads
at once, which is what makes the reads of one frame finish together. A
bridge that sends each read's pieces together completes the reads of the
first frame one after another, so the reads of the frame behind leave
while the first frame is fetched. In the rate runs with such a bridge the
ROB of a port never held more than five slots partly received, and the
frame behind was whole 9.2 to 23.8 µs after the first frame of every
chain taken from a pending doorbell, within its 33.3 µs on the wire. With
an interleaving or a random bridge every port held 13 to 24 slots partly
received at start-up (spread-read reserve record). Eight slots therefore tell
the two apart, and the window of 49.2 µs covers *T* = *R* + 38.9 µs at
*R* = 10 µs, the longest fetch of the frame that waits (Section 11.6).

On a quiet wire the first frame waits until 496 beats are in the FIFO,
which is 237 of the 259 beats of the frame behind it, or for at most *H* = 51.7 µs. The last 22
beats are written within the first 2 µs of the first frame's wire
time, once its read pointer has crossed back to ``core_clk`` (Section
11.7). The first frame of a queue that finds the wire quiet therefore starts
at most *L* + *H* after its START, 152.2 µs at *R* = 10 µs. The rule above
that excuses an interval ending in a queue's first frame is unchanged,
because a frame waits only when it became whole after the wire had been
quiet for 32.8 µs.

With a bridge that sends each read's pieces together the reserve does not
wait, and the bound of 51.6 µs above is not covered. The rate runs with
such a bridge keep line rate after each port's first frame, as they did on
release 1.3, which is a measured result and not a bound. The reserve bounds
the second frame's wait only for a bridge that gives every ready read one
piece in turn. A bridge that picks its pieces at random can pass one piece
over any number of times, so with such a bridge an interval after a port's
first frame that exceeds the wire time is excused only when a read that its
frame waited for, which is a data read of that frame or of the frame before
it or a descriptor read of the port that ended while those two frames were
on the wire, took longer than *T* from its MRD to the piece that completes
it, which need not be the piece with the last flag.

12 External Interface Timing
============================

12.1 Bridge link
----------------

Each lane's unit interval is 1.667 ns at 600 Mb/s. The receiver needs no
fixed setup and hold budget because the DELAYF scan of Section 4.2 measures
the eye of all 13 receive lanes, the frame lane included, and centres the
sampling point in each. The budget below states
what the scan must find. Figures marked assumed are the bridge's and the
board's, not the adapter's.

=============================================  ===========  ===================
Item                                           Figure       Source
=============================================  ===========  ===================
Unit interval                                  1,667 ps     600 Mb/s
Bridge output skew, lane to lane               ±200 ps      assumed
Board trace skew, lane to lane                 ±100 ps      assumed
Forwarded clock jitter, peak to peak           150 ps       assumed
Minimum eye at the pins, each receive lane     700 ps       assumed
IDDRX2F setup, DI to ECLK                      284 ps       Trellis timing database, speed 8, IOLOGIC MODE=IDDRX2F
IDDRX2F hold, DI to ECLK                       98 ps        Trellis timing database, speed 8, IOLOGIC MODE=IDDRX2F
DELAYF step                                    25 ps        assumed, nominal
Scan step (4 taps)                             100 ps       Section 4.2
Scan range (taps 0 to 124)                     3,100 ps     Section 4.2
ODDRX2F output, ECLK to IOLDO                  973 to       Trellis timing database, speed 8, IOLOGIC MODE=ODDRX2F
                                               977 ps
LVDS output buffer, PADDO to PAD               957 to       Trellis timing database, speed 8, PIO IOTYPE=LVDS
                                               959 ps
Adapter output skew, lane to lane              ±150 ps      assumed from the ECLK tree
Eye needed at the bridge pins                  700 ps       assumed, as the eye the bridge sends
=============================================  ===========  ===================

The eye at the pins is measured against the forwarded clock, so that clock's
jitter lies inside it. A lane passes the scan wherever the IDDRX2F setup and
hold fit in the eye, which leaves a passing window of 700 - 284 - 98 = 318 ps.
One whole window always lies inside the scan range, because the range is
longer than one UI plus the window (1,985 ps). The scan knows each end of the
window only to within a scan step, and the centre is rounded down to a scan
point, so the chosen tap can sit up to one scan step from the window's centre.
The same arithmetic holds for each of the 13 receive lanes, since every lane
has its own DELAYF and IDDRX2F on the one edge clock.

Skew beyond one UI is removed by the deskew of Section 4.2 (up to 7 UI lead
and 8 UI lag). In the transmit direction the adapter forwards its clock edge
aligned from an ODDRX2F on the same edge clock as its data, and the bridge
centres the clock in its receiver (assumed bridge capability). The cell delays
of the six transmit lanes differ by 6 ps at most in the Trellis figures, so
their skew is that of the ECLK tree. PLL A's jitter reaches the clock and the
data lanes alike and does not narrow the eye.

The margins of the link follow in the table below.

=============================================  ======================================  ======
Path                                           Calculation                             Margin
=============================================  ======================================  ======
Receive lane setup at its IDDRX2F (13 lanes)   (318 - 2 x 100) / 2                     59 ps
Receive lane hold at its IDDRX2F (13 lanes)    (318 - 2 x 100) / 2                     59 ps
Transmit lane setup at the bridge pins         (1,667 - 2 x 150 - 2 x 100 - 700) / 2   233 ps
Transmit lane hold at the bridge pins          (1,667 - 2 x 150 - 2 x 100 - 700) / 2   233 ps
=============================================  ======================================  ======

12.2 RGMII
----------

The PHYs use their internal RGMII delays in both directions (assumed PHY
configuration, set through MDIO). RXC arrives centred in the receive data eye.
It enters on a PCLK pin and reaches the IDDRX1F through a primary clock,
while every RX_CTL and RXD input passes a DELAYG of 39 taps that delays the
data as the clock tree delays RXC. TXC leaves edge aligned from an ODDRX1F
like its data, and the PHY's internal delay moves its sampling point into the
eye. Figures marked RGMII are from the Reduced Gigabit Media Independent
Interface (RGMII) specification, version 2.0, and are assumed to hold for the
PHY.

The figures of the budget are listed below.

=============================================  ===========  ===================
Item                                           Figure       Source
=============================================  ===========  ===================
PHY RX data valid before and after RXC         1,200 ps     assumed, RGMII TsetupT and TholdT with internal delay
Board skew, RXC to RXD and TXC to TXD          ±100 ps      assumed
LVCMOS25 input buffer, RXC and RXD alike       826 to       Trellis timing database, speed 8, PIO IOTYPE=LVCMOS25
                                               876 ps
IDDRX1F setup, DI to CLK                       305 ps       Trellis timing database, speed 8, IOLOGIC MODE=IDDRX1F
IDDRX1F hold, DI to CLK                        197 ps       Trellis timing database, speed 8, IOLOGIC MODE=IDDRX1F
DELAYG step                                    25 ps        assumed, nominal
DELAYG setting (D)                             39 taps,     SCLK_CENTERED code of nextpnr-ecp5 0.11.1
                                               975 ps
RXC insertion beyond the data path (ΔC)        1,030 to     derived below, assumed
                                               1,280 ps
ODDRX1F output, CLK to IOLDO                   739 to       Trellis timing database, speed 8, IOLOGIC MODE=ODDRX1F
                                               743 ps
LVCMOS25 output buffer, PADDO to PAD           1,736 to     Trellis timing database, speed 8, PIO IOTYPE=LVCMOS25
                                               1,766 ps
Adapter TX skew, TXC to TXD                    ±200 ps      assumed from the IOLOGIC placement
TXC to data skew the PHY accepts (TskewT)      ±500 ps      assumed, RGMII
=============================================  ===========  ===================

RXC and the data pass the same input buffer, so the budget needs only the
delay that the clock tree adds beyond the data path (ΔC). nextpnr-ecp5 gives
no figure for it, because it routes a primary clock with zero delay. ΔC is
therefore derived from two DELAYG codes that are defined against that tree.
SCLK_ZEROHOLD (59 taps) leaves no hold requirement at the pin, so
197 + ΔC - 59 x 25 = 0 and ΔC = 1,278 ps. SCLK_CENTERED (39 taps) leaves
equal setup and hold at the pin, so 305 + 975 - ΔC = 197 - 975 + ΔC and
ΔC = 1,029 ps. Both edges of RXC sample, and the rising-edge figures of the
IDDRX1F are taken for the falling edge too.

The setting is given as DEL_VALUE 39 in USER_DEFINED mode. The synthesized
netlist carries a DEL_VALUE beside any DEL_MODE and nextpnr-ecp5 takes the
value, so SCLK_CENTERED alone would leave tap 0 and a hold margin of
1,200 - 100 - 197 - ΔC, which is negative. ``scripts/rgmii_delays.sh`` places
the four ports' RGMII cells on the design's LPF and fails unless every RX
input is routed with 39 taps.

The ECP5 and ECP5-5G Family Data Sheet gives 520 ps of setup and of hold at
the pins for this interface (GDDRX1_RX.SCLK.Centered, External Switching
Characteristics), which leaves 580 ps each and lies inside the margins below.
That figure was taken from a secondary listing and has not been checked
against the current revision of the data sheet.

In the transmit direction TXC and the data leave from the same cells on one
clock tree. Their Trellis figures differ by 34 ps at most (4 ps in the
ODDRX1F and 30 ps in the buffer), and the rest of the ±200 ps is left to
clock skew between the IOLOGIC of a port. The PHY samples correctly for any
skew within TskewT at its pins.

The margins of each port follow in the table below.

=============================================  ======================================  ===============
Path                                           Calculation                             Margin
=============================================  ======================================  ===============
RX_CTL and RXD setup at the IDDRX1F            1,200 - 100 - (305 + 975 - ΔC)          850 to 1,100 ps
RX_CTL and RXD hold at the IDDRX1F             1,200 - 100 - (197 - 975 + ΔC)          598 to 848 ps
TX_CTL and TXD setup at the PHY pins           500 - 200 - 100                         200 ps
TX_CTL and TXD hold at the PHY pins            500 - 200 - 100                         200 ps
=============================================  ======================================  ===============

12.3 Management and flash
-------------------------

MDC runs at 2.5 MHz or less from ``clk_ref`` with MDIO changed half a period
after the MDC rising edge, far inside the 10 ns setup and hold of clause 22.
The flash clock comes from USRMCLK at 12.5 MHz or less, against the 50 MHz
or more that serial NOR flash parts accept (assumed part class). Every MDIO
and flash path is budgeted in PHY Management and Configuration Flash, Section
1.7, and the smallest margin there is the 2.3 ns of MDIO read data hold at the
unit.
