# ============================================================================
# descriptors.py : descriptor tables, status entries and chain walk
# ============================================================================

import struct
from dataclasses import dataclass, field, replace

from . import codes

MAGIC = 0xAD4B
STATUS_TABLE_BYTES = 0x200
DESCRIPTOR_BYTES = 32
TABLE_ENTRIES = 128
STATUS_ENTRY_BYTES = 4
MAX_LENGTH = (1 << 28) - 1
TABLE_MASK = ((1 << 64) - 1) & ~0x1F
TABLE_ALIGN = 0x1F

CONTROL_DONE_ALL = 0x1
CONTROL_NO_INTERRUPT = 0x2

LENGTH_NEXT_VALID = 1 << 31
LENGTH_NO_INTERRUPT = 1 << 30
LENGTH_DONE_ALL = 1 << 29
LENGTH_HEADER = 1 << 28


# ----------------------------------------------------------------------------
# Descriptor layout
# ----------------------------------------------------------------------------

@dataclass
class Descriptor:
    src: int = 0
    dest: int = 0
    length: int = 0
    header: bool = False
    next_valid: bool = False
    next_no_interrupt: bool = False
    next_done_all: bool = False
    magic: int = MAGIC
    next_last_ptr: int = 0
    desc_id: int = 0
    next_table: int = 0

    def pack(self):
        length_word = (int(bool(self.next_valid)) << 31 | int(bool(self.next_no_interrupt)) << 30
                       | int(bool(self.next_done_all)) << 29 | int(bool(self.header)) << 28
                       | self.length & MAX_LENGTH)
        id_word = (self.magic & 0xFFFF) << 16 | (self.next_last_ptr & 0xFF) << 8 | self.desc_id & 0x7F
        mask = 0xFFFFFFFF
        return struct.pack("<IIIIIIII", self.src & mask, self.src >> 32 & mask,
                           self.dest & mask, self.dest >> 32 & mask, length_word, id_word,
                           self.next_table & mask, self.next_table >> 32 & mask)

    @classmethod
    def unpack(cls, data):
        words = struct.unpack("<IIIIIIII", bytes(data[:DESCRIPTOR_BYTES]))
        length_word, id_word = words[4], words[5]
        return cls(src=words[0] | words[1] << 32, dest=words[2] | words[3] << 32,
                   length=length_word & MAX_LENGTH,
                   header=bool(length_word & LENGTH_HEADER),
                   next_valid=bool(length_word & LENGTH_NEXT_VALID),
                   next_no_interrupt=bool(length_word & LENGTH_NO_INTERRUPT),
                   next_done_all=bool(length_word & LENGTH_DONE_ALL),
                   magic=id_word >> 16, next_last_ptr=id_word >> 8 & 0xFF,
                   desc_id=id_word & 0x7F, next_table=words[6] | words[7] << 32)

    # header view
    @property
    def remote_key(self):
        return self.src & 0xFFFFFFFF

    @property
    def remote_address(self):
        return self.dest


def descriptor_address(base, index):
    return base + STATUS_TABLE_BYTES + DESCRIPTOR_BYTES * index


def status_address(base, index):
    return base + STATUS_ENTRY_BYTES * index


# ----------------------------------------------------------------------------
# Work requests and tables
# ----------------------------------------------------------------------------

@dataclass
class WorkRequest:
    remote_address: int
    remote_key: int
    segments: list = field(default_factory=list)

    @property
    def message_length(self):
        return sum(length for address, length in self.segments)

    def descriptors(self, first_id=0):
        entries = [Descriptor(src=self.remote_key, dest=self.remote_address,
                              length=self.message_length, header=True, desc_id=first_id & 0x7F)]
        for index, (address, length) in enumerate(self.segments, start=1):
            entries.append(Descriptor(src=address, length=length,
                                      desc_id=(first_id + index) & 0x7F))
        return entries


def build_table(memory, base, descriptors):
    for index, descriptor in enumerate(descriptors):
        packed = descriptor if isinstance(descriptor, (bytes, bytearray)) else descriptor.pack()
        memory.write(descriptor_address(base, index), packed)


def link_descriptor(descriptor, next_table, next_last_ptr, no_interrupt=False, done_all=False):
    return replace(descriptor, next_valid=True, next_table=next_table,
                   next_last_ptr=next_last_ptr, next_no_interrupt=no_interrupt,
                   next_done_all=done_all)


def build_chain(memory, table_bases, descriptors, per_table=TABLE_ENTRIES, control=0):
    """Lay descriptors over linked tables; returns the START window (table, first, last, control)."""
    chunks = [list(descriptors[i:i + per_table]) for i in range(0, len(descriptors), per_table)]
    if len(chunks) > len(table_bases):
        raise ValueError("not enough tables for the descriptors")
    for k, chunk in enumerate(chunks):
        if k + 1 < len(chunks):
            chunk[-1] = link_descriptor(chunk[-1], table_bases[k + 1], len(chunks[k + 1]) - 1,
                                        no_interrupt=bool(control & CONTROL_NO_INTERRUPT),
                                        done_all=bool(control & CONTROL_DONE_ALL))
        build_table(memory, table_bases[k], chunk)
    return table_bases[0], 0, len(chunks[0]) - 1, control


# ----------------------------------------------------------------------------
# Status entries
# ----------------------------------------------------------------------------

def status_entry(done, error, code, desc_id):
    return int(bool(done)) | int(bool(error)) << 1 | (code & 0xFF) << 8 | (desc_id & 0x7F) << 16


def decode_status(value):
    return {"done": bool(value & 1), "error": bool(value >> 1 & 1), "code": value >> 8 & 0xFF,
            "desc_id": value >> 16 & 0x7F}


# ----------------------------------------------------------------------------
# Loop detection
# ----------------------------------------------------------------------------

class BrentState:
    """Checkpoint, power and hop count of the chain walker."""

    def __init__(self, first_table):
        self.checkpoint = first_table
        self.power = 1
        self.hops = 1
        self.links = 0

    def link(self, base):
        """Follow one table link; True when the walker reports a loop."""
        self.links += 1
        if base == self.checkpoint:
            return True
        if self.hops == self.power:
            self.checkpoint = base
            self.power *= 2
            self.hops = 0
        self.hops += 1
        return False

    def snapshot(self):
        return self.checkpoint, self.power, self.hops, self.links

    def restore(self, state):
        self.checkpoint, self.power, self.hops, self.links = state


def loop_walk(before, loop, count):
    """Table numbers of a walk with `before` tables ahead of a loop of `loop` tables."""
    return [k if k < before + loop else before + (k - before) % loop for k in range(count)]


def loop_hop(before, loop, limit=None):
    """Hop, counted from START, at which the walker reports the loop (None within limit)."""
    limit = limit if limit is not None else 4 * (before + loop) + 8
    walk = loop_walk(before, loop, limit + 1)
    brent = BrentState(walk[0])
    for hop in range(1, len(walk)):
        if brent.link(walk[hop]):
            return hop
    return None


def loop_bound(before, loop):
    return 2 * max(before, loop) + loop


# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------

@dataclass
class DescriptorRecord:
    table: int
    index: int
    desc_id: int = 0
    done_all: bool = False
    no_interrupt: bool = False
    last: bool = False

    @property
    def status_address(self):
        return status_address(self.table, self.index)

    @property
    def key(self):
        return self.table, self.index


@dataclass
class WalkEntry:
    record: DescriptorRecord
    descriptor: Descriptor


@dataclass
class WalkError:
    code: int
    record: DescriptorRecord = None


class ChainWalk:
    """Descriptors of one START window in walk order.

    fetch(table, index, last_ptr) returns a Descriptor, or None when its read failed.
    """

    def __init__(self, table, first_ptr, last_ptr, control, fetch):
        self.table = table & TABLE_MASK
        self.index = first_ptr
        self.last = last_ptr
        self.done_all = bool(control & CONTROL_DONE_ALL)
        self.no_interrupt = bool(control & CONTROL_NO_INTERRUPT)
        self.brent = BrentState(self.table)
        self.fetch = fetch
        self.previous = None
        self.bad_start = last_ptr < first_ptr
        self.ended = False

    def _follow_link(self):
        entry = self.previous
        if entry is None or not entry.descriptor.next_valid:
            return None
        descriptor = entry.descriptor
        base = descriptor.next_table
        if self.brent.link(base):
            return WalkError(codes.CHAIN_LOOP, entry.record)
        if descriptor.next_last_ptr >= TABLE_ENTRIES or base & TABLE_ALIGN:
            return WalkError(codes.BAD_POINTER, entry.record)
        self.table, self.index, self.last = base, 0, descriptor.next_last_ptr
        self.done_all = descriptor.next_done_all
        self.no_interrupt = descriptor.next_no_interrupt
        return True

    def next(self):
        """Next WalkEntry, a WalkError, or None at the end of the chain."""
        if self.ended:
            return None
        if self.bad_start:
            self.ended = True
            return WalkError(codes.BAD_POINTER, None)

        # table link
        if self.index > self.last:
            linked = self._follow_link()
            if linked is not True:
                self.ended = True
                return linked

        # descriptor checks
        record = DescriptorRecord(self.table, self.index, 0, self.done_all, self.no_interrupt,
                                  self.index == self.last)
        descriptor = self.fetch(self.table, self.index, self.last)
        if descriptor is None:
            self.ended = True
            return WalkError(codes.DESC_READ_ERROR, record)
        record.desc_id = descriptor.desc_id
        if descriptor.magic != MAGIC:
            self.ended = True
            return WalkError(codes.BAD_MAGIC, record)
        if descriptor.length == 0:
            self.ended = True
            return WalkError(codes.ZERO_LENGTH, record)

        entry = WalkEntry(record, descriptor)
        self.previous = entry
        self.index += 1
        return entry


def memory_fetch(memory):
    """Fetch callback that reads descriptors straight from host memory."""
    def fetch(table, index, last_ptr):
        return Descriptor.unpack(memory.read(descriptor_address(table, index), DESCRIPTOR_BYTES))
    return fetch
