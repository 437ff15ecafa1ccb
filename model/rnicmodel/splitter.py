# ============================================================================
# splitter.py : read request cuts, frame cutting and tag ring
# ============================================================================

from dataclasses import dataclass

from . import link

HOST_BLOCK = 512
MTU_PAYLOAD = 4096
DATA_TAGS = 64
RING_MASK = 2 * DATA_TAGS - 1
ADDRESS_MASK = (1 << 64) - 1


@dataclass
class Request:
    address: int
    length: int
    message_offset: int
    frame_index: int
    frame_last: bool


# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

def split_segment(address, length, message_offset, message_length):
    requests = []
    while length > 0:
        size = min(length, HOST_BLOCK - address % HOST_BLOCK,
                   MTU_PAYLOAD - message_offset % MTU_PAYLOAD)
        end = message_offset + size
        requests.append(Request(address, size, message_offset, message_offset // MTU_PAYLOAD,
                                end % MTU_PAYLOAD == 0 or end == message_length))
        address = (address + size) & ADDRESS_MASK
        message_offset, length = end, length - size
    return requests


def split_message(segments):
    message_length = sum(length for address, length in segments)
    requests, offset = [], 0
    for address, length in segments:
        requests += split_segment(address, length, offset, message_length)
        offset += length
    return requests


def frames_of(message_length):
    return [(offset, min(MTU_PAYLOAD, message_length - offset))
            for offset in range(0, message_length, MTU_PAYLOAD)]


def frame_end(message_offset, message_length):
    return min((message_offset // MTU_PAYLOAD + 1) * MTU_PAYLOAD, message_length)


def frame_count(message_length):
    return -(-message_length // MTU_PAYLOAD)


# ----------------------------------------------------------------------------
# Frame information
# ----------------------------------------------------------------------------

@dataclass
class FrameInfo:
    queue: int
    remote_address: int
    remote_key: int
    message_length: int
    message_offset: int
    payload_length: int
    dest_mac: int
    queue_pair: int
    generation: int
    replay_epoch: int
    request_id: int


def frame_remote_address(header_remote_address, message_offset):
    return (header_remote_address + message_offset) & ADDRESS_MASK


# ----------------------------------------------------------------------------
# Tag ring
# ----------------------------------------------------------------------------

class TagRing:
    """Allocation and free pointers of the 64 data tags, 7 bits each."""

    def __init__(self, size=DATA_TAGS):
        self.size = size
        self.head = 0
        self.tail = 0

    @property
    def in_use(self):
        return (self.tail - self.head) & (2 * self.size - 1)

    @property
    def full(self):
        return self.in_use == self.size

    @property
    def empty(self):
        return self.in_use == 0

    def allocate(self):
        if self.full:
            raise ValueError("tag ring full")
        slot = self.tail % self.size
        self.tail = (self.tail + 1) & (2 * self.size - 1)
        return slot

    def free(self):
        if self.empty:
            raise ValueError("tag ring empty")
        slot = self.head % self.size
        self.head = (self.head + 1) & (2 * self.size - 1)
        return slot

    def holds(self, slot):
        """True when the slot is allocated and not yet freed."""
        return (slot - self.head) % self.size < self.in_use

    def reset(self):
        self.head = self.tail = 0


def data_tag(epoch, port, slot):
    return link.tag_encode(epoch, port, link.POOL_DATA, slot)


def descriptor_tag(epoch, port, slot):
    return link.tag_encode(epoch, port, link.POOL_DESCRIPTOR, slot)
