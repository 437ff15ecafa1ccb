# ============================================================================
# memory.py : sparse host memory with a seeded fill pattern
# ============================================================================

import hashlib

PAGE_BYTES = 4096
PATTERN_BLOCK = 64
ADDRESS_MASK = (1 << 64) - 1


def pattern_bytes(address, length, seed):
    """Bytes of the fill pattern; each byte depends only on its address and the seed."""
    key = (seed & ADDRESS_MASK).to_bytes(8, "little")
    first = address - address % PATTERN_BLOCK
    out = bytearray()
    for block in range(first, address + length, PATTERN_BLOCK):
        out += hashlib.blake2b((block & ADDRESS_MASK).to_bytes(8, "little"), key=key,
                               digest_size=PATTERN_BLOCK).digest()
    skip = address - first
    return bytes(out[skip:skip + length])


class HostMemory:
    def __init__(self):
        self._pages = {}

    def _page(self, number):
        page = self._pages.get(number)
        if page is None:
            page = self._pages[number] = bytearray(PAGE_BYTES)
        return page

    def write(self, address, data):
        data = bytes(data)
        position = 0
        while position < len(data):
            at = (address + position) & ADDRESS_MASK
            offset = at % PAGE_BYTES
            count = min(PAGE_BYTES - offset, len(data) - position)
            self._page(at // PAGE_BYTES)[offset:offset + count] = data[position:position + count]
            position += count

    def read(self, address, length):
        out = bytearray()
        while len(out) < length:
            at = (address + len(out)) & ADDRESS_MASK
            offset = at % PAGE_BYTES
            count = min(PAGE_BYTES - offset, length - len(out))
            page = self._pages.get(at // PAGE_BYTES)
            out += page[offset:offset + count] if page is not None else bytes(count)
        return bytes(out)

    def fill_pattern(self, address, length, seed):
        data = pattern_bytes(address, length, seed)
        self.write(address, data)
        return data

    def write_dword(self, address, value):
        self.write(address, (value & 0xFFFFFFFF).to_bytes(4, "little"))

    def read_dword(self, address):
        return int.from_bytes(self.read(address, 4), "little")

    def copy(self):
        other = HostMemory()
        other._pages = {number: bytearray(page) for number, page in self._pages.items()}
        return other

    def regions(self):
        """(address, bytes) of every run of touched pages, in address order."""
        runs = []
        for number in sorted(self._pages):
            if runs and runs[-1][0] + len(runs[-1][1]) == number * PAGE_BYTES:
                runs[-1][1].extend(self._pages[number])
            else:
                runs.append((number * PAGE_BYTES, bytearray(self._pages[number])))
        return [(address, bytes(data)) for address, data in runs]
