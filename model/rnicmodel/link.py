# ============================================================================
# link.py : bridge link packets, words, lanes, tags and credits
# ============================================================================

import zlib

RX_WORD_BYTES = 6
TX_WORD_BYTES = 2
RX_LANES = 12
TX_LANES = 4
CRC_BYTES = 4


class LinkError(Exception):
    pass


# ----------------------------------------------------------------------------
# Packet types
# ----------------------------------------------------------------------------

TYPE_CODES = {"MRD": 0x01, "MWR": 0x02, "CPL": 0x03, "RWR": 0x04, "RRD": 0x05,
              "RCPL": 0x06, "CRD": 0x07, "TS": 0xFF}
TYPE_KINDS = {code: kind for kind, code in TYPE_CODES.items()}

DIRECTION_KINDS = {
    "tx": ("MRD", "MWR", "RCPL", "CRD", "TS"),
    "rx": ("CPL", "RWR", "RRD", "CRD", "TS"),
}

FIXED_WORDS = {
    ("tx", "MRD"): 9, ("tx", "MWR"): 10, ("tx", "RCPL"): 6, ("tx", "CRD"): 5, ("tx", "TS"): 7,
    ("rx", "RWR"): 2, ("rx", "RRD"): 2, ("rx", "CRD"): 2, ("rx", "TS"): 5,
}

CPL_HEADER_BYTES = 6
CPL_MAX_BYTES = 512

STATUS_OK = 0
STATUS_UR = 1
STATUS_CA = 2
STATUS_EP = 3

# frame lane codes, first UI first
FRAME_IDLE = (1, 0, 0, 0)
FRAME_DATA = (1, 1, 0, 0)
FRAME_START = (1, 1, 1, 0)

TS_NIBBLES = (0xF, 0x0, 0xC, 0xA)
TS_LOCKED = 0x1
TS_READY = 0x2


def word_bytes(direction):
    if direction == "rx":
        return RX_WORD_BYTES
    if direction == "tx":
        return TX_WORD_BYTES
    raise ValueError(f"direction must be 'rx' or 'tx', not {direction!r}")


def lane_count(direction):
    return RX_LANES if word_bytes(direction) == RX_WORD_BYTES else TX_LANES


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def cpl_packet_words(n_bytes):
    return -(-(CPL_HEADER_BYTES + n_bytes + CRC_BYTES) // RX_WORD_BYTES)


def completion_words(packet_words):
    """RX FIFO entries (two RX words each) taken by a packet of that many words."""
    return (packet_words + 1) // 2


def cpl_credits(n_bytes):
    return completion_words(cpl_packet_words(n_bytes))


# ----------------------------------------------------------------------------
# Field packing
# ----------------------------------------------------------------------------

def _field(value, bits, name):
    value = int(value)
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name}={value:#x} does not fit in {bits} bits")
    return value


def _put(buffer, offset, size, value):
    buffer[offset:offset + size] = value.to_bytes(size, "little")


def _get(data, offset, size):
    return int.from_bytes(data[offset:offset + size], "little")


def ts_pattern(direction):
    size = word_bytes(direction)
    return b"".join(bytes([nibble * 0x11]) * size for nibble in TS_NIBBLES)


def _body(kind, direction, fields):
    get = fields.get
    if kind == "MRD":
        body = bytearray(14)
        _put(body, 2, 2, _field(get("tag", 0), 12, "tag"))
        _put(body, 4, 2, _field(get("length", 0), 10, "length"))
        _put(body, 6, 8, _field(get("address", 0), 64, "address"))
    elif kind == "MWR":
        body = bytearray(16)
        _put(body, 4, 8, _field(get("address", 0), 64, "address"))
        _put(body, 12, 4, _field(get("data", 0), 32, "data"))
    elif kind == "CPL":
        data = bytes(get("data", b""))
        length = get("length", len(data))
        if length != len(data):
            raise ValueError("CPL length differs from its data")
        first = (_field(get("tag", 0), 12, "tag") | (_field(get("status", 0), 2, "status") << 12)
                 | (int(bool(get("last", False))) << 14))
        second = _field(get("address_low", 0), 9, "address_low") | (_field(length, 10, "length") << 9)
        body = bytearray(CPL_HEADER_BYTES)
        _put(body, 1, 2, first)
        _put(body, 3, 3, second)
        body += data
    elif kind == "RWR":
        body = bytearray(8)
        _put(body, 2, 2, _field(get("register_address", 0), 16, "register_address"))
        _put(body, 4, 4, _field(get("data", 0), 32, "data"))
    elif kind == "RRD":
        body = bytearray(4)
        body[1] = _field(get("read_tag", 0), 8, "read_tag")
        _put(body, 2, 2, _field(get("register_address", 0), 16, "register_address"))
    elif kind == "RCPL":
        body = bytearray(8)
        body[1] = _field(get("read_tag", 0), 8, "read_tag")
        body[2] = _field(get("status", 0), 8, "status")
        _put(body, 4, 4, _field(get("data", 0), 32, "data"))
    elif kind == "CRD":
        body = bytearray(6)
        if direction == "rx":
            _put(body, 2, 2, _field(get("request_credits", 0), 16, "request_credits"))
        else:
            _put(body, 2, 2, _field(get("completion_credits", 0), 16, "completion_credits"))
            _put(body, 4, 2, _field(get("register_credits", 0), 16, "register_credits"))
    elif kind == "TS":
        body = bytearray(ts_pattern(direction))
        body += _field(get("ts_status", 0), 16, "ts_status").to_bytes(2, "little")
    else:
        raise ValueError(f"unknown packet kind {kind!r}")
    body[0] = TYPE_CODES[kind]
    return bytes(body)


# ----------------------------------------------------------------------------
# Encode and decode
# ----------------------------------------------------------------------------

def seal(body, direction):
    """Pad to whole words with the CRC in the last four bytes."""
    size = word_bytes(direction)
    total = -(-(len(body) + CRC_BYTES) // size) * size
    body = bytes(body) + bytes(total - CRC_BYTES - len(body))
    return body + crc32(body).to_bytes(4, "little")


def encode_packet(kind, direction, **fields):
    if kind not in DIRECTION_KINDS[_direction(direction)]:
        raise ValueError(f"{kind} is not sent in the {direction} direction")
    packet = seal(_body(kind, direction, fields), direction)
    expected = FIXED_WORDS.get((direction, kind))
    assert expected is None or len(packet) == expected * word_bytes(direction)
    return packet


def _direction(direction):
    word_bytes(direction)
    return direction


def expected_words(kind, direction, data):
    if kind == "CPL":
        length = _get(data, 3, 3) >> 9 & 0x3FF
        if length > CPL_MAX_BYTES:
            raise LinkError(f"completion length {length} above {CPL_MAX_BYTES}")
        return cpl_packet_words(length)
    return FIXED_WORDS[(direction, kind)]


def decode_packet(data, direction):
    data = bytes(data)
    size = word_bytes(direction)

    # framing and CRC
    if len(data) % size or len(data) < CRC_BYTES + 1:
        raise LinkError(f"packet of {len(data)} bytes is not whole {size}-byte words")
    if crc32(data[:-CRC_BYTES]) != _get(data, len(data) - CRC_BYTES, CRC_BYTES):
        raise LinkError("CRC mismatch")

    # type and length
    kind = TYPE_KINDS.get(data[0])
    if kind is None or kind not in DIRECTION_KINDS[direction]:
        raise LinkError(f"type {data[0]:#04x} not valid in the {direction} direction")
    if kind == "CPL" and len(data) < CPL_HEADER_BYTES + CRC_BYTES:
        raise LinkError("completion shorter than its header")
    words = expected_words(kind, direction, data)
    if len(data) != words * size:
        raise LinkError(f"{kind} of {len(data) // size} words, header implies {words}")

    fields = {"kind": kind, "type": data[0], "words": words}
    fields.update(_parse_fields(kind, direction, data))
    return fields


def _parse_fields(kind, direction, data):
    if kind == "MRD":
        return {"tag": _get(data, 2, 2) & 0xFFF, "length": _get(data, 4, 2) & 0x3FF,
                "address": _get(data, 6, 8)}
    if kind == "MWR":
        return {"address": _get(data, 4, 8), "data": _get(data, 12, 4)}
    if kind == "CPL":
        first, second = _get(data, 1, 2), _get(data, 3, 3)
        length = second >> 9 & 0x3FF
        return {"tag": first & 0xFFF, "status": first >> 12 & 3, "last": bool(first >> 14 & 1),
                "address_low": second & 0x1FF, "length": length,
                "data": data[CPL_HEADER_BYTES:CPL_HEADER_BYTES + length]}
    if kind == "RWR":
        return {"register_address": _get(data, 2, 2), "data": _get(data, 4, 4)}
    if kind == "RRD":
        return {"read_tag": data[1], "register_address": _get(data, 2, 2)}
    if kind == "RCPL":
        return {"read_tag": data[1], "status": data[2], "data": _get(data, 4, 4)}
    if kind == "CRD":
        if direction == "rx":
            return {"request_credits": _get(data, 2, 2)}
        return {"completion_credits": _get(data, 2, 2), "register_credits": _get(data, 4, 2)}
    pattern = ts_pattern(direction)
    return {"ts_status": _get(data, len(pattern), 2),
            "pattern_ok": data[:len(pattern)] == pattern}


# ----------------------------------------------------------------------------
# Words, lanes and the frame lane
# ----------------------------------------------------------------------------

def packet_to_words(data, direction):
    size = word_bytes(direction)
    if len(data) % size:
        raise ValueError(f"{len(data)} bytes are not whole {size}-byte words")
    return [int.from_bytes(data[i:i + size], "little") for i in range(0, len(data), size)]


def words_to_packet(words, direction):
    size = word_bytes(direction)
    return b"".join(word.to_bytes(size, "little") for word in words)


def words_to_lanes(words, direction):
    lanes = [[] for _ in range(lane_count(direction))]
    for word in words:
        for lane, bits in enumerate(lanes):
            nibble = word >> (4 * lane) & 0xF
            bits += [nibble >> 3 & 1, nibble >> 2 & 1, nibble >> 1 & 1, nibble & 1]
    return lanes


def lanes_to_words(lanes, direction):
    if len(lanes) != lane_count(direction):
        raise ValueError("wrong number of lanes")
    count = len(lanes[0]) // 4
    words = []
    for k in range(count):
        word = 0
        for lane, bits in enumerate(lanes):
            ui = bits[4 * k:4 * k + 4]
            word |= (ui[0] << 3 | ui[1] << 2 | ui[2] << 1 | ui[3]) << (4 * lane)
        words.append(word)
    return words


def serialize(packets, direction, idle_words=1):
    """Data lanes and frame lane for packets separated by IDLE words."""
    words, frame = [], []
    for packet in packets:
        packet_words = packet_to_words(packet, direction)
        words += [0] * idle_words + packet_words
        frame += list(FRAME_IDLE) * idle_words + list(FRAME_START)
        frame += list(FRAME_DATA) * (len(packet_words) - 1)
    words.append(0)
    frame += list(FRAME_IDLE)
    return words_to_lanes(words, direction), frame


def deserialize(lanes, frame, direction):
    """Packets found on the lanes; any other frame code is a link error."""
    words = lanes_to_words(lanes, direction)
    packets, current = [], None
    for k, word in enumerate(words):
        code = tuple(frame[4 * k:4 * k + 4])
        if code == FRAME_START:
            if current is not None:
                packets.append(current)
            current = [word]
        elif code == FRAME_DATA and current is not None:
            current.append(word)
        elif code == FRAME_IDLE:
            if current is not None:
                packets.append(current)
            current = None
        else:
            raise LinkError(f"frame code {code} at word {k}")
    if current is not None:
        packets.append(current)
    return [words_to_packet(packet, direction) for packet in packets]


# ----------------------------------------------------------------------------
# Tags
# ----------------------------------------------------------------------------

POOL_DATA = 0
POOL_DESCRIPTOR = 1


def tag_encode(epoch, port, pool, slot):
    return (_field(epoch, 3, "epoch") << 9 | _field(port, 2, "port") << 7
            | _field(pool, 1, "pool") << 6 | _field(slot, 6, "slot"))


def tag_decode(tag):
    tag = _field(tag, 12, "tag")
    return tag >> 9, tag >> 7 & 3, tag >> 6 & 1, tag & 0x3F


# ----------------------------------------------------------------------------
# Credits
# ----------------------------------------------------------------------------

CREDIT_MODULUS = 1 << 16
INITIAL_REQUEST_CREDITS = 32
INITIAL_COMPLETION_CREDITS = 504
INITIAL_REGISTER_CREDITS = 8
CRD_THRESHOLD = 16
CRD_INTERVAL = 256


def credits_available(granted, consumed):
    return (granted - consumed) % CREDIT_MODULUS


def may_send(granted, consumed, cost=1):
    # A packet that costs several credits waits until all of them are granted.
    return credits_available(granted, consumed) >= cost


def crd_due(unreported, tx_idle, cycles_since_report):
    return (unreported >= CRD_THRESHOLD or (unreported > 0 and tx_idle)
            or cycles_since_report >= CRD_INTERVAL)


class CreditCounter:
    """Cumulative grant and consumption counts of one credit type."""

    def __init__(self, granted=0):
        self.granted = granted % CREDIT_MODULUS
        self.consumed = 0

    def grant(self, cumulative):
        self.granted = cumulative % CREDIT_MODULUS

    def add(self, count):
        self.granted = (self.granted + count) % CREDIT_MODULUS

    @property
    def available(self):
        return credits_available(self.granted, self.consumed)

    def consume(self, cost=1):
        if not may_send(self.granted, self.consumed, cost):
            raise LinkError("credit overflow")
        self.consumed = (self.consumed + cost) % CREDIT_MODULUS
