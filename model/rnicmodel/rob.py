# ============================================================================
# rob.py : reorder buffer slots, parity and in-order retirement
# ============================================================================

from dataclasses import dataclass

from .splitter import DATA_TAGS, HOST_BLOCK, TagRing

WORD_BYTES = 16
SLOT_BYTES = HOST_BLOCK
SLOT_WORDS = SLOT_BYTES // WORD_BYTES
BYTE_PARITY = [bin(value).count("1") & 1 for value in range(256)]


class ProtocolError(Exception):
    pass


def byte_parity(word):
    bits = 0
    for lane, value in enumerate(word):
        bits |= BYTE_PARITY[value] << lane
    return bits


@dataclass
class RetireWord:
    data: bytes
    first_byte: int
    last_byte: int
    slot_last: bool
    frame_last: bool
    error: bool
    parity_error: bool
    queue: int
    slot: int = 0
    status: int = 0


class _Slot:
    def __init__(self, start, length, frame_last, queue):
        self.start = start
        self.length = length
        self.frame_last = frame_last
        self.queue = queue
        self.count = 0
        self.status = 0
        self.error = False
        self.data = bytearray(SLOT_BYTES)
        self.parity = bytearray(SLOT_BYTES)
        self.written = bytearray(SLOT_BYTES)

    @property
    def complete(self):
        return self.error or self.count == self.length


class Rob:
    def __init__(self, slots=DATA_TAGS, strict=True):
        self.slots = slots
        self.ring = TagRing(slots)
        self.entries = [None] * slots
        self.strict = strict

    @property
    def in_use(self):
        return self.ring.in_use

    @property
    def full(self):
        return self.ring.full

    def allocate(self, start, length, frame_last, queue):
        start &= SLOT_BYTES - 1
        if not 1 <= length <= SLOT_BYTES - start:
            raise ValueError(f"request of {length} bytes at {start:#x} does not fit a slot")
        slot = self.ring.allocate()
        self.entries[slot] = _Slot(start, length, bool(frame_last), queue)
        return slot

    def allocate_marker(self, queue, status=1):
        """Slot with no read behind it that closes a frame with an error."""
        slot = self.allocate(0, 1, True, queue)
        self.error(slot, status)
        return slot

    def _open(self, slot):
        entry = self.entries[slot] if 0 <= slot < self.slots else None
        if entry is None or not self.ring.holds(slot):
            raise ProtocolError(f"slot {slot} has no outstanding request")
        if entry.complete:
            raise ProtocolError(f"slot {slot} is already complete")
        return entry

    def write_piece(self, slot, address_low, data):
        entry = self._open(slot)
        offset = (address_low & (SLOT_BYTES - 1)) - entry.start
        if offset < 0 or offset + len(data) > entry.length:
            raise ProtocolError(f"piece at {address_low:#x}+{len(data)} outside slot {slot}")
        if entry.count + len(data) > entry.length:
            raise ProtocolError(f"slot {slot} byte count above its request length")
        at = entry.start + offset
        if self.strict and any(entry.written[at:at + len(data)]):
            raise ProtocolError(f"piece overlaps earlier bytes of slot {slot}")
        entry.data[at:at + len(data)] = data
        entry.parity[at:at + len(data)] = bytes(BYTE_PARITY[value] for value in data)
        entry.written[at:at + len(data)] = b"\x01" * len(data)
        entry.count += len(data)

    def error(self, slot, status):
        entry = self._open(slot)
        entry.error = True
        entry.status = status

    def corrupt(self, slot, address_low, bit=0):
        """Flip one stored data bit without its parity, as a RAM upset would."""
        entry = self.entries[slot]
        entry.data[address_low & (SLOT_BYTES - 1)] ^= 1 << bit

    def _words(self, slot, entry):
        first_word = entry.start // WORD_BYTES
        end = entry.start + entry.length - 1
        last_word = end // WORD_BYTES
        words = []
        for word in range(first_word, last_word + 1):
            low = word * WORD_BYTES
            first = entry.start % WORD_BYTES if word == first_word else 0
            last = end % WORD_BYTES if word == last_word else WORD_BYTES - 1
            data = bytes(entry.data[low:low + WORD_BYTES])

            # Parity is checked on valid bytes of slots that completed OK only, because
            # an error slot may hold bytes that were never written.
            parity_error = False
            if not entry.error:
                for lane in range(first, last + 1):
                    if BYTE_PARITY[data[lane]] != entry.parity[low + lane]:
                        parity_error = True
            words.append(RetireWord(data, first, last, word == last_word,
                                    entry.frame_last and word == last_word, entry.error,
                                    parity_error, entry.queue, slot, entry.status))
        return words

    def retire(self):
        words = []
        while not self.ring.empty:
            slot = self.ring.head % self.ring.size
            entry = self.entries[slot]
            if not entry.complete:
                break
            words += self._words(slot, entry)
            self.ring.free()
            self.entries[slot] = None
        return words

    def flush(self):
        self.ring.reset()
        self.entries = [None] * self.slots
