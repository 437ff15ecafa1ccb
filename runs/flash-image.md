# Flash image and management unit

## 1 Dual-boot image

`make flash-image` (rtl/mgmt/flash.mk) was run with the two stand-in
bitstreams of tests/cases/mgmt/flash_standin.sv (LFE5U-85F, compressed by
ecppack), because build/pnr/seed1/rnic_top.bit did not exist. Trellis is
version 1.4-12-ge821bcb. The layout check printed the following.

```
check_flash_image: jump table points to the golden image: ok (0xC00000)
check_flash_image: field BOOTADDR points to the golden image: ok (0xC00000)
check_flash_image: golden BOOTADDR points to the field image: ok (0x000000)
check_flash_image: flash block protection equals the logic protection: ok (status field 00101 protects 0xC00000 to 0xFFFFFF)
check_flash_image: field room 10,654,935 bytes, golden room 2,262,231 bytes
check_flash_image: layout ok
```

The layout of the image is given below. ecpmulti writes every image
uncompressed, so the compressed inputs (280 KB) grow to 1.93 MB.

| Region | Start | End | Bytes |
|---|---|---|---|
| Field image | 0x000000 | 0x1D6B28 | 1,927,977 |
| Golden image | 0xC00000 | 0xDD6B28 | 1,927,977 |
| Jump table | 0xFFFF00 | 0xFFFFFF | 256 |

A stand-in with 16 DP16KD in use made a 1,965,065-byte image, 2,318 bytes per
EBR. With all 208 EBR the design's image would be 2.41 MB, which fits the
4 MB golden slot (0xC00000 to 0xFFEFFF) with 1.7 MB to spare.

ecpmulti aborts with `std::out_of_range (map::at)` when `--golden` is given
together with a single `--input`, which is exactly the dual-boot case. The
fragment therefore places the two images with a plain multi-boot run
(`--input field --input golden --address 0xC00000`), which also sets the
field image's BOOTADDR to 0xC0 and the golden image's to 0. It then takes the
top sector from a golden-mode run on three stand-in images (at 0, 0xC00000
and 0xE00000), which fit below the jump table. The jump table holds only an
SPI read (0x03) of the golden address and does not depend on the images. The
check parses it back rather than trusting the splice.

## 2 Broken images

`make flash-image-bad` builds five broken images from the good one, runs the
check on each and fails if any is accepted. Every one was rejected, with the
lines below.

| Image | Fault | Failing check |
|---|---|---|
| jump-address | jump table byte 0xFFFF25 changed from 0xC0 to 0x80 | `jump table points to the golden image: FAIL (0x800000)` |
| golden-outside-protection | golden image and jump at 0x800000 | `logic protection covers the golden image and the jump table: FAIL (0xC00000)` |
| no-jump-table | image cut at 0xFFF000 | `image reaches the jump table: FAIL`, `jump table points to the golden image: FAIL (no preamble)` |
| golden-truncated | last 4 KB of the golden image erased | `golden image ends with the DONE command: FAIL`, ecpunpack CRC failure |
| stray-byte | one 0x00 byte at 0xFFE000 | `golden image ends with the DONE command: FAIL`, ecpunpack parse failure |

## 3 Out-of-context timing

mgmt was synthesized with Yosys (`synth_ecp5 -nowidelut`) and placed and
routed by nextpnr-ecp5 0.11.1 with `--out-of-context --85k --package CABGA381
--speed 8 --placer static`. nextpnr rejects tristate cells out of context, so
the pads were turned into plain logic with `tribuf -formal` for this run
only. An SDC constrained `core_clk` at 125 MHz and `clk_ref` at 33.3 MHz (a
third above 25 MHz). With `--freq 125` on both clocks, clk_ref reached only
121.65 MHz, which does not matter for a 25 MHz clock.

```
Info: Max frequency for clock 'core_clk': 312.40 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock  'clk_ref': 121.65 MHz (PASS at 33.33 MHz)
```

| Path | Delay |
|---|---|
| core_clk, crossing synchronizer to `mgmt_request_ready` enable | 3.20 ns (1.12 logic, 2.09 routing) |
| clk_ref, page buffer EBR output to FLASH_DATA read data | 8.22 ns (5.16 logic, 3.06 routing) |
| clk_ref to core_clk, response data | 1.16 ns |
| core_clk to clk_ref, request data | 1.11 ns |

The crossing data paths have at least 40 ns (one clk_ref cycle) before they
are sampled, so the 1.2 ns routed delays leave a wide margin. The unit uses
674 LUT4, 58 CCU2C, 697 flip-flops, 1 DP16KD and USRMCLK.

## 4 Smoke tests

`tests/rtl/mgmt/run.sh icarus` and `tests/rtl/mgmt/run.sh verilator` both
passed 8 of 8 tests (board reset, MDIO frames, PHY reset, flash basic,
golden protected, field update, core reset alone, model checks) over 20.8 ms
of simulated time. Bugs planted in copies of the RTL gave the results below
(Icarus).

| Planted bug | Result |
|---|---|
| PROGRAM check `address > PROTECT_BASE` | golden_protected failed |
| ERASE_SECTOR check off by one sector | golden_protected failed |
| ERASE_BLOCK check off by one block | golden_protected failed |
| WRITE_STATUS value not checked | golden_protected, model_checks failed |
| PROGRAM page crossing not checked | flash_basic, model_checks failed |
| MISO sampled at the falling edge | flash_basic, golden_protected, field_update failed |
| MDIO write turnaround 11 | mdio_frames, model_checks failed |
| no PHY reset hold after board reset | board_reset failed |
| core side skips its 64-cycle settle | core_reset_alone failed |
| core side does not wait for the acknowledge to fall after reset | not caught |

The last one is not caught because the 64-cycle settle already outlasts any
acknowledge left by an access that a core reset cut off while clk_ref runs,
so it only matters if clk_ref stops, and no test stops it.

## 5 Not run

- No image was built from the design's own bitstream, which does not exist
  yet. Its size is the estimate of Section 1.
- Nothing was booted on a device. That the ECP5 follows the jump table after
  a failed field image is taken from the ecpmulti layout, not observed.
- The flash part class, its timing and its block-protect table are assumed.
  The flash model implements that assumption, so the tests cannot find a
  wrong assumption.
- The pin timing figures in the register document are budgets with assumed
  delays. The pads were not in the routed design.
- Quad read is not built.
