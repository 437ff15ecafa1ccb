# ============================================================================
# scoreboard.py : frame comparison by port, queue and PSN
# ============================================================================

import zlib
from dataclasses import dataclass, field

ETHERTYPE = 0x88B5
HEADER_OFFSET = 14
PAYLOAD_OFFSET = 46
DIFF_LIMIT = 16

# ----------------------------------------------------------------------------
# Frame fields
# ----------------------------------------------------------------------------

# byte ranges of the frame, used to name the first bytes that differ
FIELDS = (
    (0, 6, "destination MAC"),
    (6, 12, "source MAC"),
    (12, 14, "EtherType"),
    (14, 15, "opcode"),
    (15, 16, "generation"),
    (16, 18, "queue pair"),
    (18, 19, "source queue"),
    (19, 22, "PSN"),
    (22, 30, "remote address"),
    (30, 34, "remote key"),
    (34, 38, "message length"),
    (38, 40, "payload length"),
    (40, 42, "reserved"),
    (42, 46, "message offset"),
)


def field_name(offset, length):
    if offset >= length - 4:
        return "FCS"
    for first, end, name in FIELDS:
        if first <= offset < end:
            return name
    return f"payload byte {offset - PAYLOAD_OFFSET}"


def frame_key(frame):
    """(source queue, generation, PSN) of a data frame, or None if it is not one."""
    if len(frame) < PAYLOAD_OFFSET + 4:
        return None
    if int.from_bytes(frame[12:14], "big") != ETHERTYPE:
        return None
    return frame[18], frame[15], int.from_bytes(frame[19:22], "big")


def fcs_good(frame):
    if len(frame) < 8:
        return False
    return zlib.crc32(frame[:-4]) & 0xFFFFFFFF == int.from_bytes(frame[-4:], "little")


def describe(frame):
    key = frame_key(frame)
    if key is None:
        return f"{len(frame)} bytes, not a data frame"
    queue, generation, psn = key
    return (f"{len(frame)} bytes, opcode {frame[14]:#04x}, source queue {queue}, "
            f"generation {generation}, PSN {psn}, payload length "
            f"{int.from_bytes(frame[38:40], 'big')}, message offset "
            f"{int.from_bytes(frame[42:46], 'big')}")


def frame_diff(expected, seen):
    """Readable list of the first differing bytes, named by field."""
    lines = []
    if len(expected) != len(seen):
        lines.append(f"  length: expected {len(expected)}, seen {len(seen)}")
    count = 0
    for offset in range(max(len(expected), len(seen))):
        want = expected[offset] if offset < len(expected) else None
        got = seen[offset] if offset < len(seen) else None
        if want == got:
            continue
        count += 1
        if count <= DIFF_LIMIT:
            want_text = "--" if want is None else f"{want:02x}"
            got_text = "--" if got is None else f"{got:02x}"
            lines.append(f"  byte {offset:5d} ({field_name(offset, len(expected))}): "
                         f"expected {want_text}, seen {got_text}")
    if count > DIFF_LIMIT:
        lines.append(f"  ... {count - DIFF_LIMIT} more bytes differ")
    if not fcs_good(seen):
        lines.append("  seen frame has a bad FCS")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Scoreboard
# ----------------------------------------------------------------------------

@dataclass
class QueueRecord:
    expected: list = field(default_factory=list)
    optional: set = field(default_factory=set)
    matched: set = field(default_factory=set)
    position: int = 0
    retransmissions: int = 0
    skipped: int = 0


class Scoreboard:
    """Expected frames per (port, source queue) in PSN order, matched as they leave the wire.

    Frames of different queues may interleave in any order on a port, but the
    frames of one queue must appear in order, each byte for byte. A frame of
    a queue that repeats an already matched frame exactly is counted as a
    retransmission when allowed, and is an error otherwise. Optional frames
    (those a fence may cut off) may be missing, but any that appear must be
    in order and exact.
    """

    def __init__(self, log=None, allow_retransmission=True, fail_fast=False):
        self.log = log
        self.allow_retransmission = allow_retransmission
        self.fail_fast = fail_fast
        self.queues = {}
        self.errors = []
        self.matched = 0
        self.seen = {}

    # expectations
    def expect(self, port, frames, optional=False):
        for frame in frames:
            key = frame_key(frame)
            if key is None:
                raise ValueError(f"expected frame on port {port} is not a data frame")
            record = self.queues.setdefault((port, key[0]), QueueRecord())
            if optional:
                record.optional.add(len(record.expected))
            record.expected.append(bytes(frame))

    def expected_count(self, port=None):
        return sum(len(record.expected) for (p, _), record in self.queues.items()
                   if port is None or p == port)

    # observation
    def _error(self, text):
        self.errors.append(text)
        if self.log:
            self.log.error(text)
        if self.fail_fast:
            raise AssertionError(text)

    def observe(self, port, frame, time_ns=None):
        frame = bytes(frame)
        self.seen[port] = self.seen.get(port, 0) + 1
        when = "" if time_ns is None else f" at {time_ns:.0f} ns"
        key = frame_key(frame)
        if key is None:
            self._error(f"port {port}{when}: unparseable frame ({describe(frame)}):\n"
                        f"  {frame[:64].hex()}")
            return False

        record = self.queues.get((port, key[0]))
        if record is None:
            self._error(f"port {port}{when}: extra frame of source queue {key[0]}, none "
                        f"expected ({describe(frame)})")
            return False

        # next expected frame of the queue, past optional frames that never came
        if record.position < len(record.expected):
            want = record.expected[record.position]
            if frame == want:
                record.matched.add(record.position)
                record.position += 1
                self.matched += 1
                return True
            ahead = record.position
            while ahead in record.optional and ahead + 1 < len(record.expected):
                ahead += 1
                if record.expected[ahead] == frame:
                    record.skipped += ahead - record.position
                    record.matched.add(ahead)
                    record.position = ahead + 1
                    self.matched += 1
                    return True
            if frame_key(want) == key or not self._is_repeat(record, frame):
                self._error(f"port {port}{when}: frame differs from the expected frame "
                            f"{record.position} of source queue {key[0]}\n"
                            f"  expected: {describe(want)}\n  seen:     {describe(frame)}\n"
                            + frame_diff(want, frame))
                record.position += 1
                return False

        # repeat of an earlier frame
        if self._is_repeat(record, frame):
            if self.allow_retransmission:
                record.retransmissions += 1
                return True
            self._error(f"port {port}{when}: repeated frame ({describe(frame)})")
            return False

        self._error(f"port {port}{when}: extra frame after all {len(record.expected)} expected "
                    f"frames of source queue {key[0]} ({describe(frame)})")
        return False

    def is_cut(self, port, frame):
        """True if the frame is a strict prefix of an expected frame of its queue."""
        key = frame_key(frame)
        record = self.queues.get((port, key[0])) if key else None
        if record is None:
            return False
        return any(len(frame) < len(want) and want.startswith(frame) for want in record.expected)

    @staticmethod
    def _is_repeat(record, frame):
        return any(record.expected[index] == frame for index in record.matched)

    # results
    def missing(self):
        out = []
        for (port, queue), record in sorted(self.queues.items()):
            for index in range(record.position, len(record.expected)):
                if index not in record.optional:
                    out.append((port, queue, record.expected[index]))
        return out

    def complete(self):
        return not self.missing()

    def report(self):
        lines = [f"{self.matched} of {self.expected_count()} expected frames matched, "
                 f"{len(self.errors)} errors"]
        for (port, queue), record in sorted(self.queues.items()):
            lines.append(f"  port {port} source queue {queue:2d}: {record.position}/"
                         f"{len(record.expected)} frames, {record.retransmissions} repeated, "
                         f"{record.skipped} optional skipped")
        return "\n".join(lines)

    def check(self):
        """Raise with every error and every missing frame."""
        problems = list(self.errors)
        for port, queue, frame in self.missing():
            problems.append(f"port {port}: missing frame of source queue {queue} "
                            f"({describe(frame)})")
        if problems:
            shown = problems[:20]
            if len(problems) > 20:
                shown.append(f"... {len(problems) - 20} more")
            raise AssertionError("scoreboard failed\n" + self.report() + "\n" + "\n".join(shown))
