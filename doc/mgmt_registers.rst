.. ============================================================================
.. mgmt_registers.rst : PHY management and configuration flash registers
.. ============================================================================

1 PHY Management and Configuration Flash
========================================

The management unit (``mgmt``) drives the two MDIO buses, the four PHY
resets and the configuration flash. Its registers live in the ``clk_ref``
domain and are reached from the register bus through a sub-bus in
``core_clk``. A board reset clears them. A core reset alone leaves them,
and any MDIO frame or flash command in progress, untouched.

1.1 Sub-bus
-----------

The register bus forwards every access in 0x1300 to 0x137F to the unit
through the signals below, all in ``core_clk``.

========================  ====  =====  =========================================================
Signal                    Dir   Width  Meaning
========================  ====  =====  =========================================================
mgmt_request_valid        in    1
mgmt_request_ready        out   1
mgmt_request_write        in    1      1 write, 0 read
mgmt_request_address      in    7      byte offset from 0x1300, dword aligned
mgmt_request_data         in    32     write data
mgmt_response_valid       out   1      event, one per request, read or write, in order
mgmt_response_data        out   32     read data, zero for a write
mgmt_response_error       out   1      the access was refused (Section 1.8)
========================  ====  =====  =========================================================

One access is open at a time. The request crosses to ``clk_ref`` and the
response returns by a four-phase handshake (specification Section 10.7), so
``mgmt_request_ready`` stays low from the transfer until the handshake has
completed. In simulation a response follows its transfer after 0.28 µs, and
back-to-back accesses take 0.37 µs each.

``mgmt_request_ready`` is low during a core reset and for 64 ``core_clk``
cycles after it, and then until the ``clk_ref`` side has dropped any
acknowledge left from an access that the reset cut off. A request
transferred before a core reset gets no response. If its request level had
already reached ``clk_ref``, the access is executed, so a write cut off by a
core reset has either taken effect whole or not at all.

1.2 Register map
----------------

The registers are listed below. A read of an address not listed returns zero
with ``mgmt_response_error`` set, and a write to it, or to a read-only
register, is dropped with ``mgmt_response_error`` set.

=======  ================  ======  ============  ==============================================
Address  Name              Access  Reset         Contents
=======  ================  ======  ============  ==============================================
0x1300   MDIO_COMMAND      RW      0x0000_0000   a write starts an MDIO frame (Section 1.3)
0x1304   MDIO_STATUS       RO      0x0000_0000   busy, flags and read data of the last frame
0x1308   MDIO_DIVIDER      RW      0x0000_0005   [7:0] MDC half period in ``clk_ref`` cycles
0x1310   PHY_RESET         RW      0x0000_0FF0   PHY reset control (Section 1.4)
0x1314   PHY_RESET_TIME    RW      0x0003_D090   [23:0] timed reset length in ``clk_ref`` cycles
0x1318   PHY_INTERRUPT     RO      --            [3:0] bit p set while ``eth_int_n[p]`` is low
0x1340   FLASH_ADDRESS     RW      0x0000_0000   [23:0] flash byte address
0x1344   FLASH_LENGTH      RW      0x0000_0001   [8:0] bytes to read or program, 1 to 256
0x1348   FLASH_COMMAND     RW      0x0000_0000   a write starts a flash command (Section 1.5)
0x134C   FLASH_STATUS      RO      0x0000_0000   busy, outcome of the last command, flash status
0x1350   FLASH_DATA        RW      --            page buffer access
0x1354   FLASH_PROTECT     RO      0x00C0_0000   [23:0] first protected flash address
0x1358   FLASH_REFUSED     RO      0x0000_0000   [15:0] commands refused as PROTECTED, wrapping
=======  ================  ======  ============  ==============================================

1.3 MDIO
--------

A write to MDIO_COMMAND sends one IEEE 802.3 clause 22 frame (32-bit
preamble, start, opcode, PHY address, register address, turnaround and 16
data bits). The fields are given below.

=======  ===========  ==========================================================
Bits     Field        Meaning
=======  ===========  ==========================================================
15:0     DATA         data of a write frame, ignored for a read
20:16    REGISTER     register address
25:21    PHY          PHY address, any of 0 to 31
26       BUS          0 ``eth_mdc[0]`` and ``eth_mdio[0]`` (PHYs 0 and 1),
                      1 ``eth_mdc[1]`` and ``eth_mdio[1]`` (PHYs 2 and 3)
27       WRITE        1 write frame, 0 read frame
31:28    reserved     zero
=======  ===========  ==========================================================

MDIO_STATUS reports the frame in progress and the result of the last one.

=======  ===========  ==========================================================
Bits     Field        Meaning
=======  ===========  ==========================================================
15:0     READ_DATA    data of the last read frame
16       BUSY         a frame is being sent
17       REJECTED     the last write to MDIO_COMMAND came while BUSY was set
                      and was dropped, cleared by the next accepted command
18       NO_RESPONSE  no PHY drove the second turnaround bit of the last read
                      (READ_DATA is then 0xFFFF from the bus pull-up)
31:19    reserved     zero
=======  ===========  ==========================================================

MDC runs only during a frame and only on the selected bus, and is low
otherwise. Its half period is MDIO_DIVIDER ``clk_ref`` cycles, and values
below 5 are stored as 5, so MDC never exceeds 2.5 MHz. The station drives
MDIO from the falling edge of MDC and releases it after the register address
of a read and at the end of every frame. A frame takes 64 MDC periods,
25.6 µs at 2.5 MHz. MDIO_DIVIDER is sampled when a frame starts.

1.4 PHY reset and interrupts
----------------------------

``eth_reset_n[p]`` is low while HOLD[p] is set or a timed reset of PHY p is
running. A board reset starts a timed reset of all four PHYs, so they are
held in reset during the board reset and for PHY_RESET_TIME cycles (10 ms
at reset) after it. PHY_RESET is laid out as below.

=======  ===========  ==========================================================
Bits     Field        Meaning
=======  ===========  ==========================================================
3:0      HOLD         PHY p held in reset while bit p is set
7:4      PULSE        write 1 to bit 4+p to start a timed reset of PHY p, read
                      1 while it runs
11:8     ASSERTED     read only, bit 8+p set while ``eth_reset_n[p]`` is low
31:12    reserved     zero
=======  ===========  ==========================================================

The four PHYs share one timer, so a timed reset started while another runs
restarts the timer for both, and both end together after at least
PHY_RESET_TIME cycles. PHY_INTERRUPT shows ``eth_int_n`` inverted, through a
two-stage synchronizer, with no latching.

1.5 Flash access
----------------

The flash is driven in single-bit SPI mode 0 with SCK at 12.5 MHz (half of
``clk_ref``), each byte in 8 SCK periods, and SCK stays low for 3 more
``clk_ref`` cycles between two bytes of one command. SCK leaves through USRMCLK, ``flash_dq[0]`` carries MOSI,
``flash_dq[1]`` MISO, and ``flash_dq[2]`` (WP#) and ``flash_dq[3]`` (HOLD#)
are held high. Each write to FLASH_COMMAND runs one flash command with its
own chip select, using FLASH_ADDRESS and FLASH_LENGTH as they are at that
moment. FLASH_COMMAND[3:0] selects the command and FLASH_COMMAND[15:8]
carries the value for WRITE_STATUS.

=====  ==============  ======  =====================================================
Code   Command         Opcode  Transfer
=====  ==============  ======  =====================================================
0x0    READ            0x03    address, then FLASH_LENGTH bytes into the buffer
0x1    PROGRAM         0x02    address, then FLASH_LENGTH bytes from the buffer
0x2    ERASE_SECTOR    0x20    address, erases the 4 KB sector holding it
0x3    ERASE_BLOCK     0xD8    address, erases the 64 KB block holding it
0x4    READ_STATUS     0x05    one byte into FLASH_STATUS[15:8]
0x5    WRITE_ENABLE    0x06
0x6    WRITE_DISABLE   0x04
0x7    WRITE_STATUS    0x01    FLASH_COMMAND[15:8] into status register 1
0x8    READ_ID         0x9F    three bytes into the buffer
=====  ==============  ======  =====================================================

The unit sends no command by itself. Software enables writing before every
PROGRAM, erase or WRITE_STATUS and polls the flash's own WIP bit with
READ_STATUS until it clears. FLASH_STATUS is laid out as below.

=======  ===========  ==========================================================
Bits     Field        Meaning
=======  ===========  ==========================================================
0        BUSY         a command is being sent
1        REJECTED     the last write to FLASH_COMMAND came while BUSY was set
2        PROTECTED    the last command was refused by the protection
                      (Section 1.6)
3        INVALID      the last command was refused: unknown code, FLASH_LENGTH
                      of 0 or above 256 for READ or PROGRAM, or a PROGRAM that
                      crosses a 256-byte page
15:8     FLASH_SR     status register 1 from the last READ_STATUS
31:16    reserved     zero
=======  ===========  ==========================================================

Every write to FLASH_COMMAND sets REJECTED, PROTECTED and INVALID to its own
outcome. A refused command never reaches the flash.

The page buffer holds 64 dwords with the byte at the lower flash address in
bits [7:0]. Writes to FLASH_DATA fill it and reads empty it, each from its
own index, which advances by one dword per access and wraps after 64. Every
command that starts returns both indices to zero. READ and READ_ID fill the
buffer from byte 0, PROGRAM sends bytes 0 to FLASH_LENGTH - 1, and bytes past
the end of a read in its last dword read as zero. FLASH_DATA is refused while
BUSY is set.

1.6 Flash layout and protection
-------------------------------

The 16 MB flash holds the ECP5 dual-boot layout that ``ecpmulti`` assembles.
The device loads the field image from address 0. If that image fails to
configure, it follows the jump table in the last 256 bytes of the flash to
the golden image. The regions are given below.

==============  ==========  ==========  =======================================
Region          Start       End         Contents
==============  ==========  ==========  =======================================
Field image     0x000000    0xBFFFFF    image written by field updates
Golden image    0xC00000    0xFFEFFF    last good image, written only at
                                        production
Jump table      0xFFF000    0xFFFFFF    top sector, jump at 0xFFFF00 to
                                        0xC00000
==============  ==========  ==========  =======================================

An image of the LFE5U-85F as ``ecpmulti`` writes it is 1,927,977 bytes plus
2,318 bytes for each EBR in use. At all 208 EBR that is 2.41 MB, within the
4 MB slot of the golden image.

Everything from 0xC00000 to the top of the flash is protected twice. The
unit refuses, with PROTECTED, a PROGRAM at an address from 0xC00000 up, an
ERASE_SECTOR or ERASE_BLOCK whose sector or block lies there, and a
WRITE_STATUS whose bits [6:2] are not 00101. No register changes this range.
The flash's own block protection covers the same range once status register
1 holds SEC = 0, TB = 0 and BP2 to BP0 = 101 (the value 0x14), which software
sets once with this sequence:

1. FLASH_COMMAND = 0x05 (WRITE_ENABLE).
2. FLASH_COMMAND = 0x1407 (WRITE_STATUS with 0x14).
3. FLASH_COMMAND = 0x04 (READ_STATUS) until FLASH_STATUS[8] (WIP) is clear.
4. FLASH_STATUS[15:8] reads 0x14.

The flash is an assumed part class: 128 Mbit SPI NOR with 4 KB sectors, 64
KB blocks, 256-byte pages, the opcodes above, status register 1 with WIP,
WEL, BP0 to BP2, TB, SEC and SRP0 in bits 0 to 7, writable alone with a
one-byte WRITE_STATUS, and BP = 5 protecting the upper quarter. A part that
differs must be checked against this section.

A field update erases the sectors of the field image, programs it page by
page (FLASH_DATA, then WRITE_ENABLE, PROGRAM and READ_STATUS until WIP
clears), and reads it back. It takes effect at the next configuration of the
device, which the unit cannot start.

1.7 Pin timing
--------------

The timing budgets of the two interfaces are given below. Available is the
time the unit leaves and Required the time the far end or the path needs.
Figures marked (assumed) are not taken from a data sheet or a routed design.

=================================  =========  ========  ======================================
Item                               Available  Required  Basis
=================================  =========  ========  ======================================
MDIO setup at the PHY              195 ns     10 ns     MDIO changes 200 ns before MDC rises,
                                                        MDC and MDIO skew 5 ns (assumed)
MDIO hold at the PHY               195 ns     10 ns     as above
MDIO read data at the unit         400 ns     315 ns    PHY output 300 ns after MDC, MDC clock
                                                        to pin 8 ns, board 2 ns, pin to flop
                                                        5 ns (assumed)
MDIO read data hold at the unit    2.5 ns     0.2 ns    PHY output 0 ns after MDC, LVCMOS25
                                                        output 1.74 ns and input 0.83 ns,
                                                        flip-flop hold 0.23 ns (Trellis timing
                                                        database)
SPI MOSI setup at the flash        35 ns      3 ns      MOSI changes 40 ns before SCK rises,
                                                        MOSI late 8 ns, SCK early 3 ns
                                                        (assumed)
SPI MOSI hold at the flash         30 ns      5 ns      MOSI changes 40 ns after SCK rises,
                                                        SCK late 10 ns (assumed)
SPI MISO at the unit               40 ns      24 ns     SCK through USRMCLK 10 ns, flash clock
                                                        to output 7 ns, board 2 ns, pin to
                                                        flop 5 ns (assumed)
SPI MISO hold at the unit          40 ns      0.2 ns    MISO changes after the SCK fall 40 ns
                                                        after the sampling edge, flip-flop
                                                        hold 0.23 ns (Trellis timing database)
Chip select to first SCK rise      120 ns     5 ns      3 ``clk_ref`` cycles (required assumed)
Last SCK fall to chip select rise  80 ns      5 ns      2 ``clk_ref`` cycles (required assumed)
Chip select high between commands  160 ns     50 ns     at least 4 ``clk_ref`` cycles
                                                        (required assumed)
=================================  =========  ========  ======================================

MDC runs at exactly a tenth of ``clk_ref``, so its rate carries the
reference's tolerance, and its high and low times of 200 ns meet the
160 ns minimum with room.

1.8 Requests that meet
----------------------

Accesses are executed one at a time in the order they arrive, so a read
returns the value of every write before it. The outcomes where an access
meets work in progress are fixed below.

=============================================  ==========================================
Case                                           Outcome
=============================================  ==========================================
MDIO_COMMAND written while BUSY                dropped, REJECTED set, response error
FLASH_COMMAND written while BUSY               dropped, REJECTED set, response error
FLASH_COMMAND refused as PROTECTED or INVALID  not sent, flag set, response error;
                                               PROTECTED also counts in FLASH_REFUSED
FLASH_DATA read or written while BUSY          dropped, read returns zero, response error
FLASH_ADDRESS or FLASH_LENGTH written while    accepted, used by the next command
BUSY
MDIO_DIVIDER written during a frame            accepted, used from the next frame
PHY_RESET PULSE written during a timed reset   timer restarts, all pulsing PHYs end
                                               together
Core reset during an access                    no response; executed whole or not at all
Core reset during a frame or flash command     the frame or command completes
=============================================  ==========================================
