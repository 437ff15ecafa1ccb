#!/usr/bin/env python3
# ============================================================================
# check_flash_image.py : dual-boot flash layout check
# ============================================================================
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

SECTOR = 4096
JUMP_BYTES = 256
PREAMBLE = b"\xff\xff\xbd\xb3"
DONE = b"\x5e\x00\x00\x00"
VERIFY_ID = 0xE2
SPI_READ = 0x03

# IDCODEs of the parts that the Trellis database names (ECP5 family)
IDCODES = {"LFE5U-85F": 0x41113043}


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, detail=""):
        status = "ok" if ok else "FAIL"
        print(f"check_flash_image: {name}: {status}{' (' + detail + ')' if detail else ''}")
        if not ok:
            self.failures += 1
        return ok


def number(text):
    return int(text, 0)


def rtl_protection(path):
    """PROTECT_BASE and PROTECT_FIELD as written in flash_ctrl.sv."""
    text = pathlib.Path(path).read_text()
    base = re.search(r"localparam\s+logic\s*\[23:0\]\s*PROTECT_BASE\s*=\s*24'h([0-9A-Fa-f_]+)\s*;", text)
    field = re.search(r"localparam\s+logic\s*\[4:0\]\s*PROTECT_FIELD\s*=\s*5'b([01_]+)\s*;", text)
    if not base or not field:
        raise ValueError(f"PROTECT_BASE or PROTECT_FIELD not found in {path}")
    return int(base.group(1).replace("_", ""), 16), int(field.group(1).replace("_", ""), 2)


def block_protected_range(field, flash_size):
    """Byte range [low, high) that status bits SEC, TB, BP2..BP0 protect in the
    assumed 128 Mbit part class; None when nothing is protected."""
    block_protect = field & 7
    top_bottom = (field >> 3) & 1
    sector = (field >> 4) & 1
    if block_protect == 0:
        return None
    if sector:
        span = 32 * 1024 if block_protect >= 5 else (4 * 1024) << (block_protect - 1)
    elif block_protect == 7:
        span = flash_size
    else:
        span = (flash_size // 64) << (block_protect - 1)
    return (0, span) if top_bottom else (flash_size - span, flash_size)


def find_image(data, address, limit, check, name):
    """Extent [start, end) of the bitstream at address, searched up to limit."""
    window = data[address:min(address + SECTOR, limit)]
    preamble = window.find(PREAMBLE)
    if not check.result(f"{name} preamble within 4 KB of 0x{address:06X}", preamble >= 0):
        return None
    start = window.find(b"\xff\x00")
    if start < 0 or start > preamble:
        start = preamble
    region = data[address:limit]
    end = address + len(region.rstrip(b"\xff"))
    check.result(f"{name} ends with the DONE command", data[end - 4:end] == DONE,
                 f"last bytes {data[end - 8:end].hex()}")
    return address + start, end


def idcode_after_preamble(data, start):
    position = data.find(PREAMBLE, start)
    for offset in range(position + 4, position + 64):
        if data[offset] == VERIFY_ID and data[offset + 1:offset + 4] == b"\x00\x00\x00":
            return int.from_bytes(data[offset + 4:offset + 8], "big")
    return None


def boot_address(data, start, end, work):
    """BOOTADDR of one image, read back with ecpunpack."""
    bit = work / f"image_{start:06X}.bit"
    config = work / f"image_{start:06X}.config"
    bit.write_bytes(data[start:end + 4])
    result = subprocess.run(["ecpunpack", str(bit), str(config)], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"ecpunpack failed on the image at 0x{start:06X}: {result.stderr.strip()}")
    text = config.read_text()
    device = re.search(r"^\.device\s+(\S+)", text, re.M)
    word = re.search(r"^word:\s+BOOTADDR\s+([01]+)", text, re.M)
    return (device.group(1) if device else None), (int(word.group(1), 2) if word else 0)


def parse_jump(table):
    """Golden address of the jump table, or an error text."""
    position = table.find(PREAMBLE)
    if position < 0:
        return None, "no preamble"
    offset = position + 4
    target = None
    while offset < len(table):
        command = table[offset]
        if command == 0xFF:
            offset += 1
        elif command == 0x22:
            offset += 8
        elif command == 0x7E:
            if table[offset + 1:offset + 4] != b"\x00\x00\x00" or table[offset + 4] != SPI_READ:
                return None, f"jump command {table[offset:offset + 8].hex()}"
            if target is not None:
                return None, "two jump commands"
            target = int.from_bytes(table[offset + 5:offset + 8], "big")
            offset += 8
        else:
            return None, f"unknown command 0x{command:02X} at offset {offset}"
    if target is None:
        return None, "no jump command"
    return target, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image")
    parser.add_argument("--rtl", required=True, help="flash_ctrl.sv holding PROTECT_BASE")
    parser.add_argument("--golden-address", type=number, required=True)
    parser.add_argument("--flash-size", type=number, default=16 * 1024 * 1024)
    parser.add_argument("--device", default="LFE5U-85F")
    args = parser.parse_args()

    if shutil.which("ecpunpack") is None:
        print("check_flash_image: ecpunpack not found")
        return 1

    check = Check()
    data = pathlib.Path(args.image).read_bytes()
    flash_size = args.flash_size
    golden = args.golden_address
    top_sector = flash_size - SECTOR
    jump_base = flash_size - JUMP_BYTES

    # size and padding
    if not check.result("image fits the flash", len(data) <= flash_size,
                        f"{len(data)} bytes, flash {flash_size}"):
        return 1
    check.result("image reaches the jump table", len(data) > jump_base, f"{len(data)} bytes")
    data = data + b"\xff" * (flash_size - len(data))
    check.result("golden address is 64 KB aligned and below the top sector",
                 golden % 65536 == 0 and 0 < golden < top_sector, f"0x{golden:06X}")

    # images
    field = find_image(data, 0, golden, check, "field image")
    golden_image = find_image(data, golden, top_sector, check, "golden image")
    if field is None or golden_image is None:
        print(f"check_flash_image: {check.failures} failed")
        return 1
    check.result("field image ends before the golden image", field[1] <= golden,
                 f"0x{field[1]:06X}")
    check.result("golden image ends before the top sector", golden_image[1] <= top_sector,
                 f"0x{golden_image[1]:06X}")
    check.result("top sector holds only the jump table",
                 data[top_sector:jump_base] == b"\xff" * (jump_base - top_sector))

    for name, (start, _) in (("field image", field), ("golden image", golden_image)):
        idcode = idcode_after_preamble(data, start)
        check.result(f"{name} IDCODE", idcode == IDCODES[args.device],
                     f"0x{idcode:08X}" if idcode is not None else "none")

    # jump table
    target, error = parse_jump(data[jump_base:])
    check.result("jump table points to the golden image", target == golden,
                 error or f"0x{target:06X}")

    # boot addresses set by ecpmulti
    with tempfile.TemporaryDirectory() as work:
        work = pathlib.Path(work)
        try:
            field_device, field_boot = boot_address(data, *field, work)
            golden_device, golden_boot = boot_address(data, *golden_image, work)
        except RuntimeError as error:
            check.result("images unpack", False, str(error))
            print(f"check_flash_image: {check.failures} failed")
            return 1
    check.result("images are for the device", field_device == golden_device == args.device,
                 f"{field_device}, {golden_device}")
    check.result("field BOOTADDR points to the golden image", field_boot == golden >> 16,
                 f"0x{field_boot:02X}0000")
    check.result("golden BOOTADDR points to the field image", golden_boot == 0,
                 f"0x{golden_boot:02X}0000")

    # protection in logic and in the flash
    protect_base, protect_field = rtl_protection(args.rtl)
    protected = block_protected_range(protect_field, flash_size)
    check.result("logic protection covers the golden image and the jump table",
                 protect_base <= golden_image[0] and protect_base <= jump_base, f"0x{protect_base:06X}")
    check.result("logic protection leaves the field image writable", field[1] <= protect_base)
    check.result("flash block protection equals the logic protection",
                 protected == (protect_base, flash_size),
                 f"status field {protect_field:05b} protects "
                 + (f"0x{protected[0]:06X} to 0x{protected[1] - 1:06X}" if protected else "nothing"))

    # layout
    print("check_flash_image: region         start     end       bytes")
    for name, start, end in (("field image", 0, field[1]),
                             ("golden image", golden, golden_image[1]),
                             ("jump table", jump_base, flash_size)):
        print(f"check_flash_image: {name:<14} 0x{start:06X}  0x{end - 1:06X}  {end - start:>9,}")
    print(f"check_flash_image: field room {golden - field[1]:,} bytes, "
          f"golden room {top_sector - golden_image[1]:,} bytes")

    if check.failures:
        print(f"check_flash_image: {check.failures} failed")
        return 1
    print("check_flash_image: layout ok")
    return 0


if __name__ == "__main__":
    sys.exit(main())
