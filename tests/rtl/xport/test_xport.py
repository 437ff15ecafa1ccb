# ============================================================================
# test_xport.py : transport unit smoke tests through the RGMII PHY model
# ============================================================================

import random
import struct
import zlib
from dataclasses import dataclass, field, replace

import cocotb
from cocotb.utils import get_sim_time
from cocotb.triggers import ClockCycles, ReadOnly, RisingEdge, Timer

PORT = 1
PORT_MAC = 0x02_5A_00_00_10_01
PEER_MAC = 0x02_00_00_00_00_AA
ETHERTYPE = 0x88B5
MIN_GAP = 12
RETRY_LIMIT = 3
ACK_TIMEOUT = 120
TICK_NS = 96 * 32 / 3

OPCODE_FIRST = 0x00
OPCODE_MIDDLE = 0x01
OPCODE_LAST = 0x02
OPCODE_ONLY = 0x03
OPCODE_ACK = 0x11
OPCODE_NAK = 0x12

READ_ERROR = 0x07
PARITY = 0x09
RETRY_LIMIT_ERROR = 0x0A


# ----------------------------------------------------------------------------
# Reference frames
# ----------------------------------------------------------------------------
def opcode_for(message_offset, payload_length, message_length):
    first = message_offset == 0
    last = message_offset + payload_length == message_length
    if first and last:
        return OPCODE_ONLY
    if first:
        return OPCODE_FIRST
    if last:
        return OPCODE_LAST
    return OPCODE_MIDDLE


def transport_header(opcode, generation, queue_pair, source_queue, psn, remote_address,
                     remote_key, message_length, payload_length, message_offset):
    return (struct.pack(">BBHB", opcode, generation, queue_pair, source_queue)
            + psn.to_bytes(3, "big")
            + struct.pack(">QIIHHI", remote_address, remote_key, message_length,
                          payload_length, 0, message_offset))


def ethernet_frame(dest_mac, source_mac, header, payload):
    body = (dest_mac.to_bytes(6, "big") + source_mac.to_bytes(6, "big")
            + ETHERTYPE.to_bytes(2, "big") + header + payload)
    body += bytes(max(0, 60 - len(body)))
    return body + zlib.crc32(body).to_bytes(4, "little")


def ack_frame(opcode, generation, source_queue, psn, dest_mac=PORT_MAC, ethertype=ETHERTYPE,
              bad_fcs=False):
    header = (struct.pack(">BBHB", opcode, generation, 0, source_queue) + psn.to_bytes(3, "big")
              + bytes(24))
    body = (dest_mac.to_bytes(6, "big") + PEER_MAC.to_bytes(6, "big")
            + ethertype.to_bytes(2, "big") + header)
    body += bytes(60 - len(body))
    fcs = zlib.crc32(body) ^ (0xFFFF if bad_fcs else 0)
    return body + fcs.to_bytes(4, "little")


def parse_data_frame(data):
    header = data[14:46]
    return {"opcode": header[0], "generation": header[1], "source_queue": header[4],
            "psn": int.from_bytes(header[5:8], "big")}


@dataclass
class Frame:
    queue: int
    payload: bytes
    message_offset: int = 0
    message_length: int = 0
    remote_address: int = 0
    remote_key: int = 0
    dest_mac: int = PEER_MAC
    queue_pair: int = 0
    generation: int = 1
    replay_epoch: int = 0
    request_id: int = 0
    abort_code: int = 0
    stall: float = 0.0
    psn: int = field(default=-1)

    def __post_init__(self):
        if self.message_length == 0:
            self.message_length = self.message_offset + len(self.payload)

    @property
    def message_last(self):
        return self.message_offset + len(self.payload) == self.message_length

    def wire_bytes(self):
        header = transport_header(
            opcode_for(self.message_offset, len(self.payload), self.message_length),
            self.generation, self.queue_pair, PORT * 16 + self.queue, self.psn,
            self.remote_address, self.remote_key, self.message_length, len(self.payload),
            self.message_offset)
        return ethernet_frame(self.dest_mac, PORT_MAC, header, self.payload)


class PsnModel:
    """PSN per queue, restarted at 0 by a new generation."""

    def __init__(self):
        self.state = {}

    def assign(self, frame):
        generation, psn = self.state.get(frame.queue, (None, 0))
        if generation != frame.generation:
            psn = 0
        frame.psn = psn
        self.state[frame.queue] = (frame.generation, (psn + 1) % (1 << 24))


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
class Bench:
    def __init__(self, dut):
        self.dut = dut
        self.received = []
        self.gaps = []
        self.bad = []
        self.done = []
        self.replays = []
        self.rx_events = {"accepted": 0, "fcs": 0, "destination": 0, "ethertype": 0, "opcode": 0,
                          "overflow": 0}
        self.epochs = [0] * 16
        self.psn = PsnModel()
        self.auto_ack = True
        self.ack_queue = []
        self.expiry_errors_before = int(dut.expiry_errors.value)

    async def reset(self, reads_spread=1):
        dut = self.dut
        dut.board_reset.value = 1
        dut.rx_domain_reset.value = 0
        dut.phy_reset_n.value = 0
        dut.port_mac.value = PORT_MAC
        dut.link_down.value = 0
        dut.replay_epoch.value = 0
        dut.reads_spread.value = reads_spread
        dut.cancel_valid.value = 0
        dut.frame_valid.value = 0
        dut.payload_valid.value = 0
        dut.payload_abort.value = 0
        dut.payload_error_code.value = 0
        dut.retry_limit.value = RETRY_LIMIT
        dut.ack_timeout.value = ACK_TIMEOUT
        dut.rx_clock_enable.value = 1
        dut.core_clock_stop.value = 0
        dut.send_valid.value = 0
        dut.send_last.value = 0
        await Timer(100, "ns")
        dut.board_reset.value = 0
        dut.phy_reset_n.value = 1
        for _ in range(40):
            await RisingEdge(dut.core_clk)

    def start_monitors(self):
        cocotb.start_soon(self.wire_monitor())
        cocotb.start_soon(self.done_monitor())
        cocotb.start_soon(self.peer_sender())
        cocotb.start_soon(self.rx_monitor())

    async def wire_monitor(self):
        dut = self.dut
        current = bytearray()
        while True:
            await RisingEdge(dut.tx_sample_clk)
            if int(dut.frame_start.value):
                current = bytearray()
                self.gaps.append(int(dut.frame_gap_bytes.value))
            if int(dut.frame_byte_valid.value):
                current.append(int(dut.frame_byte.value))
            if int(dut.frame_end.value):
                good = int(dut.frame_fcs_ok.value) and int(dut.frame_preamble_ok.value)
                if not good:
                    self.bad.append(bytes(current))
                self.received.append(bytes(current))
                if good and self.auto_ack and len(current) >= 46:
                    fields = parse_data_frame(current)
                    self.ack_queue.append(ack_frame(OPCODE_ACK, fields["generation"],
                                                    fields["source_queue"], fields["psn"]))

    async def peer_sender(self):
        """Pushes queued frames into the PHY on its receive clock."""
        dut = self.dut
        while True:
            await RisingEdge(dut.rxc)
            if not self.ack_queue:
                continue
            frame = self.ack_queue.pop(0)
            for index, value in enumerate(frame):
                dut.send_byte.value = value
                dut.send_last.value = int(index == len(frame) - 1)
                dut.send_valid.value = 1
                while True:
                    await ReadOnly()
                    taken = int(dut.send_ready.value)
                    await RisingEdge(dut.rxc)
                    if taken:
                        break
            dut.send_valid.value = 0
            dut.send_last.value = 0

    def send_peer(self, frame):
        self.ack_queue.append(frame)

    async def rx_monitor(self):
        dut = self.dut
        signals = {"accepted": dut.rx_ack_accepted, "fcs": dut.rx_drop_fcs,
                   "destination": dut.rx_drop_destination, "ethertype": dut.rx_drop_ethertype,
                   "opcode": dut.rx_drop_opcode, "overflow": dut.rx_ack_overflow}
        while True:
            await RisingEdge(dut.rxc)
            await ReadOnly()
            for name, signal in signals.items():
                if int(signal.value):
                    self.rx_events[name] += 1

    async def done_monitor(self):
        dut = self.dut
        while True:
            await RisingEdge(dut.core_clk)
            await ReadOnly()
            if int(dut.frame_done_valid.value):
                self.done.append((int(dut.frame_done_queue.value),
                                  int(dut.frame_done_request_id.value),
                                  int(dut.frame_done_message_last.value),
                                  int(dut.frame_done_error.value)))
            if int(dut.replay_valid.value):
                self.replays.append((int(dut.replay_queue.value), int(dut.replay_psn.value)))

    def set_epoch(self, queue, epoch):
        self.epochs[queue] = epoch
        value = 0
        for q, e in enumerate(self.epochs):
            value |= (e & 0xF) << (4 * q)
        self.dut.replay_epoch.value = value

    async def cancel(self, queue, request_id, epoch):
        dut = self.dut
        dut.cancel_queue.value = queue
        dut.cancel_request_id.value = request_id
        dut.cancel_epoch.value = epoch
        dut.cancel_valid.value = 1
        await RisingEdge(dut.core_clk)
        dut.cancel_valid.value = 0

    async def push_info(self, frame):
        dut = self.dut
        dut.frame_queue.value = frame.queue
        dut.frame_remote_address.value = frame.remote_address
        dut.frame_remote_key.value = frame.remote_key
        dut.frame_message_length.value = frame.message_length
        dut.frame_message_offset.value = frame.message_offset
        dut.frame_payload_length.value = len(frame.payload)
        dut.frame_dest_mac.value = frame.dest_mac
        dut.frame_queue_pair.value = frame.queue_pair
        dut.frame_generation.value = frame.generation
        dut.frame_replay_epoch.value = frame.replay_epoch
        dut.frame_request_id.value = frame.request_id
        dut.frame_valid.value = 1
        while True:
            await ReadOnly()
            taken = int(dut.frame_ready.value)
            await RisingEdge(dut.core_clk)
            if taken:
                break
        dut.frame_valid.value = 0

    async def push_payload(self, frame, stop_after=None, on_stop=None):
        """Send the payload beats; with stop_after, halt after that many beats."""
        dut = self.dut
        payload = frame.payload
        beats = [payload[i:i + 16] for i in range(0, len(payload), 16)]
        for index, beat in enumerate(beats):
            if stop_after is not None and index == stop_after:
                if on_stop is not None:
                    await on_stop()
                return
            while frame.stall and random.random() < frame.stall:
                dut.payload_valid.value = 0
                await RisingEdge(dut.core_clk)
            last = index == len(beats) - 1
            dut.payload_data.value = int.from_bytes(beat.ljust(16, b"\0"), "little")
            dut.payload_count.value = len(beat)
            dut.payload_last.value = int(last)
            dut.payload_abort.value = int(last and frame.abort_code != 0)
            dut.payload_error_code.value = frame.abort_code if last else 0
            dut.payload_valid.value = 1
            while True:
                await ReadOnly()
                taken = int(dut.payload_ready.value)
                await RisingEdge(dut.core_clk)
                if taken:
                    break
            dut.payload_valid.value = 0
            dut.payload_abort.value = 0

    async def send(self, frames):
        """Push information ahead of payload, as the splitter and packer do."""
        async def infos():
            for frame in frames:
                await self.push_info(frame)
        info_task = cocotb.start_soon(infos())
        for frame in frames:
            await self.push_payload(frame)
        await info_task

    async def wait_wire(self, count, limit_us=400):
        for _ in range(limit_us):
            if len(self.received) >= count:
                return
            await Timer(1, "us")
        raise AssertionError(f"{len(self.received)} frames on the wire, {count} expected")

    async def settle(self, microseconds=10):
        await Timer(microseconds, "us")

    def expect(self, frames):
        """Frames that reach the wire, with their PSNs, in order."""
        expected = []
        for frame in frames:
            self.psn.assign(frame)
            if frame.abort_code == 0:
                expected.append(frame)
        return expected

    def check_wire(self, expected, start=0):
        got = self.received[start:]
        assert not self.bad, f"{len(self.bad)} frames with a bad FCS or preamble"
        errors = int(self.dut.sent_head_errors.value)
        assert errors == 0, f"sent log register differed from its RAM entry {errors} times"
        self.check_expiries()
        assert len(got) == len(expected), (
            f"{len(got)} frames received, {len(expected)} expected: "
            f"{[parse_data_frame(d) for d in got if len(d) >= 46]}")
        for index, (frame, data) in enumerate(zip(expected, got)):
            want = frame.wire_bytes()
            if data != want:
                if len(data) >= 46:
                    frame_fields = parse_data_frame(data)
                    cocotb.log.info("frame %d on the wire: %s", index, frame_fields)
                first = next((i for i in range(min(len(data), len(want))) if data[i] != want[i]),
                             min(len(data), len(want)))
                raise AssertionError(
                    f"frame {index} (queue {frame.queue}, {len(frame.payload)} B): byte {first} "
                    f"differs, got {data[first:first + 8].hex()} want {want[first:first + 8].hex()}, "
                    f"lengths {len(data)} and {len(want)}")

    def check_expiries(self):
        errors = int(self.dut.expiry_errors.value) - self.expiry_errors_before
        assert errors == 0, f"{errors} timer expiries taken on a queue changed since its scan"

    def check_done(self, expected, start=0):
        self.check_expiries()
        got = self.done[start:]
        assert got == expected, f"frame_done events {got}, expected {expected}"
        assert not self.replays, f"unexpected replays {self.replays}"


def payload_of(length, seed):
    generator = random.Random(seed)
    return bytes(generator.randrange(256) for _ in range(length))


def done_of(frame):
    return (frame.queue, frame.request_id, int(frame.message_last), frame.abort_code)


def copy_of(frame, epoch):
    """The frame as a replay in that epoch sends it again, with its PSN."""
    return replace(frame, replay_epoch=epoch)


async def resend_replays(bench, frame, count, delay_ns=0):
    """Answer each replay request of the frame's queue with a copy of the frame."""
    copies = []
    for number in range(1, count + 1):
        for _ in range(int(3 * ACK_TIMEOUT * TICK_NS / 1000) + int(delay_ns / 1000)):
            if len(bench.replays) >= number:
                break
            await Timer(1, "us")
        else:
            raise AssertionError(f"replay {number} never asked for: {bench.replays}")
        await Timer(int(delay_ns) + 10, "ns")
        bench.set_epoch(frame.queue, number)
        copy = copy_of(frame, number)
        copies.append(copy)
        await bench.send([copy])
    return copies


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
@cocotb.test()
async def frames_of_every_short_length(dut):
    """Payloads of 1 to 40 bytes and beat boundaries, padding and opcodes."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()

    frames = []
    for length in list(range(1, 20)) + [29, 30, 31, 32, 33, 47, 48, 49, 64, 100]:
        queue = length % 16
        frames.append(Frame(queue=queue, payload=payload_of(length, length),
                            message_offset=(length % 3) * 4096,
                            message_length=(length % 3) * 4096 + length + (length % 2) * 4096,
                            remote_address=0x1122_3344_5566_7700 + length,
                            remote_key=0xA5A5_0000 + length, queue_pair=0x0100 + queue,
                            request_id=length, stall=0.3 if length % 4 == 0 else 0.0))
    expected = bench.expect(frames)
    await bench.send(frames)
    await bench.wait_wire(len(expected))
    await bench.settle(2)
    bench.check_wire(expected)
    bench.check_done([done_of(f) for f in expected])
    assert all(gap >= MIN_GAP for gap in bench.gaps[1:]), f"gaps {bench.gaps}"
    assert int(dut.fence_done.value) == 1


@cocotb.test()
async def back_to_back_minimum_gap(dut):
    """Whole frames waiting in the FIFO leave with exactly the minimum gap."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()

    frames = [Frame(queue=i % 4, payload=payload_of(18 + i, 100 + i), request_id=i) for i in range(12)]
    expected = bench.expect(frames)
    await bench.send(frames)
    await bench.wait_wire(len(expected))
    await bench.settle(2)
    bench.check_wire(expected)
    assert bench.gaps[1:] == [MIN_GAP] * (len(expected) - 1), f"gaps {bench.gaps}"
    assert [f[3] for f in bench.done] == [0] * len(expected)


@cocotb.test()
async def jumbo_frames_at_line_rate(dut):
    """4,096-byte payloads: FIFO back-pressure, PSN sequence, minimum gap."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()

    message_length = 3 * 4096 + 700
    frames = []
    for index, offset in enumerate(range(0, message_length, 4096)):
        length = min(4096, message_length - offset)
        frames.append(Frame(queue=7, payload=payload_of(length, 7 + index), message_offset=offset,
                            message_length=message_length, remote_address=0x8000_0000 + offset,
                            remote_key=0xCAFE_F00D, queue_pair=0x0707, generation=5,
                            request_id=0x42))
    expected = bench.expect(frames)
    await bench.send(frames)
    await bench.wait_wire(len(expected))
    await bench.settle(2)
    bench.check_wire(expected)
    assert bench.gaps[1:] == [MIN_GAP] * (len(expected) - 1), f"gaps {bench.gaps}"
    assert [f.psn for f in expected] == [0, 1, 2, 3]
    bench.check_done([(7, 0x42, 0, 0)] * 3 + [(7, 0x42, 1, 0)])


@cocotb.test()
async def generation_restarts_psn(dut):
    """PSN runs per queue and restarts at 0 in a new generation."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()

    frames = []
    for index in range(9):
        queue = [2, 5, 2, 2, 5, 2, 5, 2, 2][index]
        generation = 1 if index < 6 else 2
        frames.append(Frame(queue=queue, payload=payload_of(30, index), generation=generation,
                            request_id=index))
    expected = bench.expect(frames)
    await bench.send(frames)
    await bench.wait_wire(len(expected))
    bench.check_wire(expected)
    assert [f.psn for f in expected] == [0, 0, 1, 2, 1, 3, 0, 0, 1]


@cocotb.test()
async def abort_rolls_back(dut):
    """An aborted frame never reaches the wire and is reported with its code."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()

    frames = [
        Frame(queue=1, payload=payload_of(200, 1), request_id=1),
        Frame(queue=1, payload=payload_of(300, 2), request_id=2, abort_code=READ_ERROR),
        Frame(queue=4, payload=payload_of(17, 3), request_id=3),
        Frame(queue=4, payload=payload_of(16, 4), request_id=4, abort_code=PARITY),
        Frame(queue=9, payload=payload_of(4096, 5), request_id=5, stall=0.2),
    ]
    expected = bench.expect(frames)
    await bench.send(frames)
    await bench.wait_wire(len(expected))
    await bench.settle(2)
    bench.check_wire(expected)
    got = sorted(bench.done)
    want = sorted(done_of(f) for f in frames)
    assert got == want, f"frame_done {bench.done}, expected {want}"
    aborts = [d for d in bench.done if d[3] != 0]
    assert aborts == [done_of(frames[1]), done_of(frames[3])]


@cocotb.test()
async def stale_replay_epoch_dropped(dut):
    """Frames of an older replay epoch never reach the FIFO or the wire."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.set_epoch(6, 3)

    stale = Frame(queue=6, payload=payload_of(100, 1), replay_epoch=2, request_id=1)
    fresh = Frame(queue=6, payload=payload_of(100, 2), replay_epoch=3, request_id=2)
    other = Frame(queue=8, payload=payload_of(50, 3), request_id=3)
    expected = bench.expect([fresh, other])
    await bench.send([stale, fresh, other])
    await bench.wait_wire(len(expected))
    await bench.settle(2)
    bench.check_wire(expected)
    bench.check_done([done_of(fresh), done_of(other)])

    # The epoch moves on while the frame is being written. Outside a replay
    # that only happens when the queue stops, so the next frame opens a new
    # generation.
    late = Frame(queue=6, payload=payload_of(1000, 4), replay_epoch=3, request_id=4)
    after = Frame(queue=6, payload=payload_of(64, 5), replay_epoch=4, generation=2, request_id=5)
    bench.psn.assign(late)
    expected_after = bench.expect([after])
    info_task = cocotb.start_soon(bench.push_info(late))

    async def replay():
        bench.set_epoch(6, 4)
        await RisingEdge(dut.core_clk)
    await bench.push_payload(late, stop_after=30, on_stop=replay)
    rest = Frame(queue=6, payload=late.payload[30 * 16:], replay_epoch=3)
    await bench.push_payload(rest)
    await info_task
    start = len(bench.received)
    done_start = len(bench.done)
    await bench.send([after])
    await bench.wait_wire(start + 1)
    await bench.settle(2)
    bench.check_wire(expected_after, start)
    bench.check_done([done_of(after)], done_start)


@cocotb.test()
async def link_down_rolls_back(dut):
    """Link down drops the partial frame and queued information only."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()

    whole = Frame(queue=0, payload=payload_of(4096, 1), request_id=1)
    partial = Frame(queue=0, payload=payload_of(2000, 2), request_id=2)
    queued = Frame(queue=3, payload=payload_of(60, 3), request_id=3)
    expected = bench.expect([whole])
    bench.psn.assign(partial)

    for frame in (whole, partial, queued):
        await bench.push_info(frame)
    await bench.push_payload(whole)
    await Timer(2, "us")

    async def drop_link():
        for _ in range(3):
            await RisingEdge(dut.core_clk)
        dut.link_down.value = 1
        await RisingEdge(dut.core_clk)
        dut.link_down.value = 0
        await RisingEdge(dut.core_clk)
    await bench.push_payload(partial, stop_after=40, on_stop=drop_link)
    await ClockCycles(dut.core_clk, 4)
    assert int(dut.fence_done.value) == 1, "fence_done low after link down"

    # The whole frame is still sent and acknowledged. The partial one had a
    # PSN but never left, and its queue must not replay it after the link
    # down, even once the timer would have run out.
    await bench.wait_wire(1, 100)
    await Timer(int(1.5 * ACK_TIMEOUT * TICK_NS), "ns")
    assert bench.done == [done_of(whole)], f"frame_done {bench.done}"
    assert bench.replays == [], f"replays after link down {bench.replays}"

    # a new generation after the retrain
    again = [Frame(queue=0, payload=payload_of(90, 4), generation=2, request_id=4),
             Frame(queue=3, payload=payload_of(33, 5), generation=2, request_id=5)]
    expected += bench.expect(again)
    await bench.send(again)
    await bench.wait_wire(len(expected))
    await bench.settle(5)
    bench.check_wire(expected)
    bench.check_done([done_of(f) for f in expected])


@cocotb.test()
async def reset_in_mid_traffic(dut):
    """A reset in mid-frame, then a frame offered in the first cycle after it.

    The frame on the wire when the reset arrives is cut short, because the
    reset clears the MAC and the frame FIFO together. The PHY must see exactly
    one such frame, a prefix of the one in flight, and nothing else wrong. Its
    last byte is left out of the comparison, because the reset can clear the
    data half a cycle before the DDR cell drops TX_EN.
    """
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()

    frames = [Frame(queue=2, payload=payload_of(4096, 1), request_id=1),
              Frame(queue=2, payload=payload_of(4096, 2), request_id=2)]
    expected_before = bench.expect(frames)
    sender = cocotb.start_soon(bench.send(frames))
    await Timer(20, "us")
    sender.cancel()
    dut.board_reset.value = 1
    dut.frame_valid.value = 0
    dut.payload_valid.value = 0
    await Timer(200, "ns")
    assert int(dut.frame_ready.value) == 0, "frame_ready high in reset"
    assert int(dut.payload_ready.value) == 0, "payload_ready high in reset"
    dut.board_reset.value = 0

    # frame information is valid in the first cycle after the reset ends
    while int(dut.core_reset.value):
        await RisingEdge(dut.core_clk)
    start = len(bench.received)
    done_start = len(bench.done)
    assert len(bench.bad) == 1, f"{len(bench.bad)} bad frames around the reset"
    cut = bench.bad[0]
    assert expected_before[0].wire_bytes().startswith(cut[:-1]), "cut frame is not a prefix"
    bench.bad.clear()

    bench.psn = PsnModel()
    after = [Frame(queue=2, payload=payload_of(77, 3), generation=3, request_id=3)]
    expected = bench.expect(after)
    await bench.send(after)
    await bench.wait_wire(start + len(expected))
    await bench.settle(2)
    bench.check_wire(expected, start)
    bench.check_done([done_of(f) for f in expected], done_start)


@cocotb.test()
async def acknowledgements_retire_frames(dut):
    """Frames retire only on an acknowledgement that covers them."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False

    frames = [Frame(queue=5, payload=payload_of(40 + i, i), generation=9, request_id=10 + i,
                    message_offset=i * 4096, message_length=3 * 4096)
              for i in range(3)]
    frames[-1].payload = payload_of(500, 3)
    frames[-1].message_length = 2 * 4096 + 500
    for frame in frames[:-1]:
        frame.message_length = frames[-1].message_length
    expected = bench.expect(frames)
    await bench.send(frames)
    await bench.wait_wire(len(expected))
    await bench.settle(5)
    bench.check_wire(expected)
    assert bench.done == [], f"frames retired without acknowledgement: {bench.done}"

    source_queue = PORT * 16 + 5
    bench.send_peer(ack_frame(OPCODE_ACK, 9, source_queue, 1))
    await bench.settle(3)
    bench.check_done([done_of(frames[0]), done_of(frames[1])])

    # an old, a foreign-generation and a too-new acknowledgement change nothing
    bench.send_peer(ack_frame(OPCODE_ACK, 9, source_queue, 0))
    bench.send_peer(ack_frame(OPCODE_ACK, 8, source_queue, 2))
    bench.send_peer(ack_frame(OPCODE_ACK, 9, source_queue, 3))
    await bench.settle(5)
    assert bench.rx_events["accepted"] == 4
    bench.check_done([done_of(frames[0]), done_of(frames[1])])

    bench.send_peer(ack_frame(OPCODE_ACK, 9, source_queue, 2))
    await bench.settle(3)
    bench.check_done([done_of(f) for f in frames])


@cocotb.test()
async def nak_replays_from_its_psn(dut):
    """NAK p retires the frames before p and asks for a replay from p."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False

    frames = [Frame(queue=9, payload=payload_of(100 + i, 20 + i), request_id=i) for i in range(5)]
    expected = bench.expect(frames[:4])
    await bench.send(frames[:4])
    await bench.wait_wire(4)
    await bench.settle(2)
    bench.check_wire(expected)

    bench.send_peer(ack_frame(OPCODE_NAK, 1, PORT * 16 + 9, 2))
    for _ in range(100):
        if bench.replays:
            break
        await Timer(200, "ns")
    assert bench.replays == [(9, 2)], f"replays {bench.replays}"
    assert bench.done == [done_of(frames[0]), done_of(frames[1])], f"frame_done {bench.done}"

    # a frame of the old epoch still in the pipeline never reaches the wire
    await bench.send([frames[4]])
    await bench.settle(5)
    assert len(bench.received) == 4, "old-epoch frame sent after the replay request"

    # the descriptor unit replays from PSN 2 in a new epoch
    bench.set_epoch(9, 1)
    replayed = [Frame(queue=9, payload=f.payload, request_id=f.request_id, replay_epoch=1)
                for f in frames[2:]]
    for frame, psn in zip(replayed, (2, 3, 4)):
        frame.psn = psn
    bench.auto_ack = True
    await bench.send(replayed)
    await bench.wait_wire(7)
    await bench.settle(3)
    bench.check_wire(expected + replayed)
    bench.replays.clear()
    bench.check_done([done_of(f) for f in frames])


@cocotb.test()
async def timeout_replays_up_to_the_limit(dut):
    """Without acknowledgements the timer replays RETRY_LIMIT times, then stops."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False

    frame = Frame(queue=11, payload=payload_of(300, 1), request_id=7, generation=4)
    expected = bench.expect([frame])
    await bench.send([frame])
    await bench.wait_wire(1)
    bench.check_wire(expected)

    expected += await resend_replays(bench, frame, RETRY_LIMIT)
    limit_ns = 2 * (ACK_TIMEOUT + 2) * TICK_NS
    waited = 0
    while not bench.done and waited < limit_ns:
        await Timer(1, "us")
        waited += 1000
    bench.check_wire(expected)
    assert bench.replays == [(11, 0)] * RETRY_LIMIT, f"replays {bench.replays}"
    assert bench.done == [(11, 7, 1, RETRY_LIMIT_ERROR)], f"frame_done {bench.done}"

    # the stopped queue sends nothing more in this generation, then restarts
    stray = Frame(queue=11, payload=payload_of(30, 2), request_id=8, generation=4,
                  replay_epoch=RETRY_LIMIT)
    restart = Frame(queue=11, payload=payload_of(30, 3), request_id=9, generation=5,
                    replay_epoch=RETRY_LIMIT)
    bench.replays.clear()
    bench.done.clear()
    bench.auto_ack = True
    expected_after = bench.expect([restart])
    await bench.send([stray, restart])
    await bench.wait_wire(2)
    await bench.settle(3)
    bench.check_wire(expected + expected_after)
    bench.check_done([done_of(restart)])


@cocotb.test()
async def acknowledgement_cancels_replay(dut):
    """An ACK that covers frames of a replay in progress drops their copies."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False

    frames = [Frame(queue=12, payload=payload_of(64, 40 + i), request_id=i) for i in range(5)]
    expected = bench.expect(frames[:4])
    await bench.send(frames[:4])
    await bench.wait_wire(4)
    for _ in range(int(2 * ACK_TIMEOUT * TICK_NS / 1000)):
        if bench.replays:
            break
        await Timer(1, "us")
    assert bench.replays == [(12, 0)], f"replays {bench.replays}"

    bench.set_epoch(12, 1)
    copies = [Frame(queue=12, payload=f.payload, request_id=f.request_id, replay_epoch=1)
              for f in frames]
    copies[0].psn = 0
    await bench.send(copies[:1])
    await bench.wait_wire(5)

    # the originals did arrive after all
    bench.send_peer(ack_frame(OPCODE_ACK, 1, PORT * 16 + 12, 3))
    await bench.settle(3)
    assert bench.done == [done_of(f) for f in frames[:4]], f"frame_done {bench.done}"

    copies[4].psn = 4
    bench.auto_ack = True
    await bench.send(copies[1:])
    await bench.wait_wire(6)
    await bench.settle(3)
    bench.check_wire(expected + [copies[0], copies[4]])
    bench.replays.clear()
    bench.check_done([done_of(f) for f in frames])


@cocotb.test()
async def receive_filters(dut):
    """Damaged or foreign frames are dropped and counted, on a drifting RXC."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()

    source_queue = PORT * 16 + 1
    bench.send_peer(ack_frame(OPCODE_ACK, 1, source_queue, 0, bad_fcs=True))
    bench.send_peer(ack_frame(OPCODE_ACK, 1, source_queue, 0, ethertype=0x0800))
    bench.send_peer(ack_frame(OPCODE_ACK, 1, source_queue, 0, dest_mac=PORT_MAC ^ 1))
    bench.send_peer(ack_frame(OPCODE_ACK, 1, 2 * 16 + 1, 0))
    bench.send_peer(ack_frame(0x05, 1, source_queue, 0))
    bench.send_peer(ack_frame(OPCODE_ACK, 1, source_queue, 0))
    bench.send_peer(ack_frame(OPCODE_ACK, 1, source_queue, 0)[:40])
    await bench.settle(10)
    assert bench.rx_events == {"accepted": 1, "fcs": 2, "destination": 2, "ethertype": 1,
                               "opcode": 1, "overflow": 0}, f"receive events {bench.rx_events}"
    assert bench.done == [] and bench.replays == []

    # traffic still flows
    frames = [Frame(queue=1, payload=payload_of(90, 1), request_id=1)]
    expected = bench.expect(frames)
    await bench.send(frames)
    await bench.wait_wire(1)
    await bench.settle(3)
    bench.check_wire(expected)
    bench.check_done([done_of(frames[0])])


@cocotb.test()
async def ack_fifo_overflow(dut):
    """An ACK dropped by a full ACK FIFO counts as an overflow and not as accepted."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()

    # hold the reader so that the sixteen entries fill
    dut.core_clock_stop.value = 1
    source_queue = PORT * 16 + 2
    for _ in range(20):
        bench.send_peer(ack_frame(OPCODE_ACK, 1, source_queue, 0))
    waited = 0
    while bench.rx_events["accepted"] + bench.rx_events["overflow"] < 20 and waited < 60:
        await Timer(1, "us")
        waited += 1
    await Timer(1, "us")
    assert bench.rx_events == {"accepted": 16, "fcs": 0, "destination": 0, "ethertype": 0,
                               "opcode": 0, "overflow": 4}, f"receive events {bench.rx_events}"

    # the stale entries drain and the queue is acknowledged as usual
    dut.core_clock_stop.value = 0
    await bench.settle(3)
    assert bench.done == [] and bench.replays == []
    frames = [Frame(queue=2, payload=payload_of(80, 1), request_id=1)]
    expected = bench.expect(frames)
    await bench.send(frames)
    await bench.wait_wire(1)
    await bench.settle(3)
    bench.check_wire(expected)
    bench.check_done([done_of(frames[0])])
    assert bench.rx_events["accepted"] == 17 and bench.rx_events["overflow"] == 4, \
        f"receive events {bench.rx_events}"


@cocotb.test()
async def receive_clock_lost(dut):
    """A lost RXC holds only the receive side in reset, and the port goes on."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()

    first = Frame(queue=13, payload=payload_of(70, 1), request_id=1)
    expected = bench.expect([first])
    await bench.send([first])
    await bench.wait_wire(1)
    await bench.settle(3)
    bench.check_done([done_of(first)])

    # the clock stops and the watchdog holds the eth_rx domain in reset
    bench.auto_ack = False
    dut.rx_clock_enable.value = 0
    dut.rx_domain_reset.value = 1
    second = Frame(queue=13, payload=payload_of(70, 2), request_id=2)
    expected += bench.expect([second])
    await bench.send([second])
    await bench.wait_wire(2)
    expected += await resend_replays(bench, second, RETRY_LIMIT)
    limit_ns = 2 * (ACK_TIMEOUT + 2) * TICK_NS
    waited = 0
    while len(bench.done) < 2 and waited < limit_ns:
        await Timer(1, "us")
        waited += 1000
    assert bench.replays == [(13, 1)] * RETRY_LIMIT, f"replays {bench.replays}"
    assert bench.done[1:] == [(13, 2, 1, RETRY_LIMIT_ERROR)], f"frame_done {bench.done}"

    # the clock returns and acknowledgements flow again
    dut.rx_clock_enable.value = 1
    await Timer(1, "us")
    dut.rx_domain_reset.value = 0
    await Timer(1, "us")
    bench.auto_ack = True
    bench.replays.clear()
    bench.done.clear()
    third = Frame(queue=13, payload=payload_of(70, 3), generation=2, request_id=3,
                  replay_epoch=RETRY_LIMIT)
    expected += bench.expect([third])
    await bench.send([third])
    await bench.wait_wire(len(expected))
    await bench.settle(3)
    bench.check_wire(expected)
    bench.check_done([done_of(third)])


@cocotb.test()
async def window_of_eight(dut):
    """A queue never has more than eight frames unacknowledged."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False

    frames = [Frame(queue=14, payload=payload_of(50, i), request_id=i) for i in range(10)]
    expected = bench.expect(frames)
    sender = cocotb.start_soon(bench.send(frames))
    await bench.wait_wire(8)
    await bench.settle(10)
    assert len(bench.received) == 8, f"{len(bench.received)} frames out with no acknowledgement"

    bench.send_peer(ack_frame(OPCODE_ACK, 1, PORT * 16 + 14, 1))
    await bench.wait_wire(10)
    await sender
    bench.send_peer(ack_frame(OPCODE_ACK, 1, PORT * 16 + 14, 9))
    await bench.settle(5)
    bench.check_wire(expected)
    bench.check_done([done_of(f) for f in frames])


@cocotb.test()
async def abort_during_retirement(dut):
    """An abort reported while an acknowledgement retires frames loses neither."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False

    frames = [Frame(queue=2, payload=payload_of(60, i), request_id=i) for i in range(6)]
    failing = Frame(queue=3, payload=payload_of(48, 9), request_id=9, abort_code=READ_ERROR)
    expected = bench.expect(frames + [failing])
    await bench.send(frames)
    await bench.wait_wire(6)
    await bench.push_info(failing)
    await bench.push_payload(failing, stop_after=2)

    # The last beat is held until the engine is retiring, which this
    # developer test reads from inside the unit.
    engine_retiring = 5
    bench.send_peer(ack_frame(OPCODE_ACK, 1, PORT * 16 + 2, 5))
    for _ in range(20000):
        await RisingEdge(dut.core_clk)
        if int(dut.dut.gbn.state.value) == engine_retiring:
            break
    else:
        raise AssertionError("acknowledgement never retired")
    last = Frame(queue=3, payload=failing.payload[32:], abort_code=READ_ERROR)
    await bench.push_payload(last)
    await bench.settle(3)
    bench.check_wire(expected)
    assert sorted(bench.done) == sorted([done_of(f) for f in frames] + [done_of(failing)]), (
        f"frame_done {bench.done}")


# ----------------------------------------------------------------------------
# Aborts and the go-back-N timer
# ----------------------------------------------------------------------------
TIMEOUT_NS = ACK_TIMEOUT * TICK_NS


async def wait_replays(bench, count, limit_ns):
    waited = 0
    while len(bench.replays) < count and waited < limit_ns:
        await Timer(1, "us")
        waited += 1000


@cocotb.test()
async def abort_keeps_timer_for_earlier_frames(dut):
    """A lost frame before an aborted one is still replayed, and nothing after it."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False
    source_queue = PORT * 16 + 10

    frames = [Frame(queue=10, payload=payload_of(80 + i, 60 + i), request_id=i, generation=3)
              for i in range(3)]
    frames[2].abort_code = READ_ERROR
    expected = bench.expect(frames)
    await bench.send(frames)
    await bench.wait_wire(2)
    await bench.settle(2)
    bench.check_wire(expected)
    assert bench.done == [done_of(frames[2])], f"frame_done {bench.done}"

    # Frame 1 is lost. The peer acknowledges frame 0 and, with nothing behind
    # frame 1, never sends a NAK.
    bench.send_peer(ack_frame(OPCODE_ACK, 3, source_queue, 0))
    await wait_replays(bench, 1, 2 * TIMEOUT_NS)
    assert bench.done == [done_of(frames[2]), done_of(frames[0])], f"frame_done {bench.done}"
    assert bench.replays == [(10, 1)], f"replays {bench.replays}"

    # The replay sends frame 1 again, and the copy of the aborted frame that
    # follows it is dropped, although its data is good this time.
    bench.set_epoch(10, 1)
    copies = [Frame(queue=10, payload=f.payload, request_id=f.request_id, generation=3,
                    replay_epoch=1) for f in frames[1:]]
    copies[0].psn = 1
    bench.auto_ack = True
    await bench.send(copies)
    await bench.wait_wire(3)
    stray = Frame(queue=10, payload=payload_of(40, 70), request_id=3, generation=3, replay_epoch=1)
    await bench.send([stray])
    await Timer(int(2.5 * TIMEOUT_NS), "ns")
    bench.check_wire(expected + [copies[0]])
    assert bench.replays == [(10, 1)], f"replays {bench.replays}"
    assert bench.done == [done_of(frames[2]), done_of(frames[0]), done_of(frames[1])], (
        f"frame_done {bench.done}")

    # a new generation starts again at PSN 0
    restart = Frame(queue=10, payload=payload_of(50, 71), request_id=4, generation=4, replay_epoch=1)
    after = bench.expect([restart])
    await bench.send([restart])
    await bench.wait_wire(4)
    await bench.settle(3)
    bench.check_wire(expected + [copies[0]] + after)
    assert after[0].psn == 0
    assert bench.done[3:] == [done_of(restart)], f"frame_done {bench.done}"


@cocotb.test()
async def abort_with_lost_frame_reaches_retry_limit(dut):
    """A lost frame before an abort, resent but never acknowledged, ends with RETRY_LIMIT."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False

    frames = [Frame(queue=8, payload=payload_of(90 + i, 80 + i), request_id=20 + i, generation=5)
              for i in range(3)]
    frames[2].abort_code = READ_ERROR
    expected = bench.expect(frames)
    await bench.send(frames)
    await bench.wait_wire(2)
    await bench.settle(2)
    bench.send_peer(ack_frame(OPCODE_ACK, 5, PORT * 16 + 8, 0))

    expected += await resend_replays(bench, frames[1], RETRY_LIMIT)
    limit_ns = 2 * (ACK_TIMEOUT + 2) * TICK_NS
    waited = 0
    while len(bench.done) < 3 and waited < limit_ns:
        await Timer(1, "us")
        waited += 1000
    await Timer(int(1.5 * TIMEOUT_NS), "ns")
    bench.check_wire(expected)
    assert bench.replays == [(8, 1)] * RETRY_LIMIT, f"replays {bench.replays}"
    assert bench.done == [done_of(frames[2]), done_of(frames[0]),
                          (8, frames[1].request_id, 1, RETRY_LIMIT_ERROR)], f"frame_done {bench.done}"


@cocotb.test()
async def abort_then_acknowledgement(dut):
    """Once the frames before an abort are acknowledged the queue is quiet."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False
    source_queue = PORT * 16 + 6

    frames = [Frame(queue=6, payload=payload_of(33 + i, 90 + i), request_id=30 + i, generation=2)
              for i in range(3)]
    frames[2].abort_code = PARITY
    expected = bench.expect(frames)
    await bench.send(frames)
    await bench.wait_wire(2)
    await bench.settle(2)
    bench.send_peer(ack_frame(OPCODE_ACK, 2, source_queue, 1))
    await Timer(int(2.5 * TIMEOUT_NS), "ns")
    assert bench.done == [done_of(frames[2]), done_of(frames[0]), done_of(frames[1])], (
        f"frame_done {bench.done}")
    assert bench.replays == [], f"replays {bench.replays}"

    # The aborted PSN was never sent, so a NAK or an ACK of it is ignored,
    # and a later frame of the generation never reaches the wire.
    bench.send_peer(ack_frame(OPCODE_NAK, 2, source_queue, 2))
    bench.send_peer(ack_frame(OPCODE_ACK, 2, source_queue, 2))
    stray = Frame(queue=6, payload=payload_of(20, 93), request_id=33, generation=2)
    await bench.send([stray])
    await Timer(int(1.5 * TIMEOUT_NS), "ns")
    bench.check_wire(expected)
    assert len(bench.done) == 3, f"frame_done {bench.done}"
    assert bench.replays == [], f"replays {bench.replays}"

    bench.auto_ack = True
    restart = Frame(queue=6, payload=payload_of(20, 94), request_id=34, generation=3)
    after = bench.expect([restart])
    await bench.send([restart])
    await bench.wait_wire(3)
    await bench.settle(3)
    bench.check_wire(expected + after)
    assert bench.done[3:] == [done_of(restart)], f"frame_done {bench.done}"


@cocotb.test()
async def dropped_frame_leaves_no_psn_out(dut):
    """A frame dropped after it started is never waited for or replayed."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False
    source_queue = PORT * 16 + 4

    frames = [Frame(queue=4, payload=payload_of(70 + i, 100 + i), request_id=40 + i)
              for i in range(2)]
    expected = bench.expect(frames)
    await bench.send(frames)
    await bench.wait_wire(2)

    # The descriptor unit moves the epoch while the next frame is being
    # written, as it does to close a frame that a descriptor error ends.
    held = Frame(queue=4, payload=payload_of(600, 102), request_id=42)
    bench.psn.assign(held)
    info_task = cocotb.start_soon(bench.push_info(held))

    async def move_epoch():
        bench.set_epoch(4, 1)
        await RisingEdge(dut.core_clk)
    await bench.push_payload(held, stop_after=10, on_stop=move_epoch)
    await bench.push_payload(Frame(queue=4, payload=held.payload[160:]))
    await info_task

    bench.send_peer(ack_frame(OPCODE_ACK, 1, source_queue, 1))
    await Timer(int(2.5 * TIMEOUT_NS), "ns")
    bench.send_peer(ack_frame(OPCODE_NAK, 1, source_queue, 2))
    await bench.settle(5)
    bench.check_wire(expected)
    bench.check_done([done_of(f) for f in frames])


@cocotb.test()
async def cancelled_frame_dropped(dut):
    """A cancelled frame is dropped and never reported, while the earlier frames of its
    queue and a frame of another queue with the same label and epoch are sent. The cancel
    is used up by its frame (Spec. 10.6)."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()

    earlier = [Frame(queue=4, payload=payload_of(300 + i, 110 + i), request_id=40 + i)
               for i in range(2)]
    cancelled = Frame(queue=4, payload=payload_of(1001, 112), request_id=42)
    other = Frame(queue=9, payload=payload_of(500, 113), request_id=42)
    expected = bench.expect(earlier)
    bench.psn.assign(cancelled)
    expected += bench.expect([other])

    # The descriptor unit cancels the frame before its last request is issued, so the
    # cancel comes while the earlier frames may still be in flight.
    info_task = cocotb.start_soon(bench.send(earlier))
    await bench.cancel(4, 42, 0)
    await info_task
    await bench.send([cancelled, other])
    await bench.wait_wire(len(expected))
    await bench.settle(5)
    bench.check_wire(expected)
    bench.check_done([done_of(f) for f in earlier + [other]])

    # the same label and epoch in the next generation is sent
    again = Frame(queue=4, payload=payload_of(64, 114), request_id=42, generation=2)
    start = len(bench.received)
    done_start = len(bench.done)
    expected_again = bench.expect([again])
    await bench.send([again])
    await bench.wait_wire(start + 1)
    await bench.settle(5)
    bench.check_wire(expected_again, start)
    bench.check_done([done_of(again)], done_start)


@cocotb.test()
async def cancel_cleared_by_other_drop(dut):
    """A cancelled frame that the framer drops for another reason, here the queue closed by
    an earlier abort, still uses up its cancel, so a frame of the next generation with the
    same label and epoch is sent."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()

    aborted = Frame(queue=3, payload=payload_of(200, 120), request_id=1, abort_code=READ_ERROR)
    cancelled = Frame(queue=3, payload=payload_of(700, 121), request_id=2)
    bench.expect([aborted, cancelled])
    await bench.send([aborted])
    await bench.cancel(3, 2, 0)
    await bench.send([cancelled])
    await bench.settle(5)
    bench.check_wire([])
    bench.check_done([done_of(aborted)])

    again = Frame(queue=3, payload=payload_of(90, 122), request_id=2, generation=2)
    expected = bench.expect([again])
    await bench.send([again])
    await bench.wait_wire(1)
    await bench.settle(5)
    bench.check_wire(expected)
    bench.check_done([done_of(aborted), done_of(again)])


@cocotb.test()
async def abort_of_replayed_copy(dut):
    """An abort during a replay forgets the frames sent before at and after its PSN."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False
    source_queue = PORT * 16 + 3

    frames = [Frame(queue=3, payload=payload_of(50 + i, 110 + i), request_id=50 + i)
              for i in range(4)]
    expected = bench.expect(frames)
    await bench.send(frames)
    await bench.wait_wire(4)
    bench.send_peer(ack_frame(OPCODE_NAK, 1, source_queue, 1))
    await wait_replays(bench, 1, 20000)
    assert bench.replays == [(3, 1)], f"replays {bench.replays}"

    # The copy of frame 2 fails its read, so the copy of frame 3 is dropped
    # and an ACK of frame 3, which the peer cannot send after its NAK, is
    # ignored.
    bench.set_epoch(3, 1)
    copies = [Frame(queue=3, payload=f.payload, request_id=f.request_id, replay_epoch=1)
              for f in frames[1:]]
    copies[0].psn = 1
    copies[1].abort_code = READ_ERROR
    await bench.send(copies)
    await bench.wait_wire(5)
    bench.send_peer(ack_frame(OPCODE_ACK, 1, source_queue, 3))
    await bench.settle(5)
    bench.send_peer(ack_frame(OPCODE_ACK, 1, source_queue, 1))
    await Timer(int(2.5 * TIMEOUT_NS), "ns")
    bench.check_wire(expected + [copies[0]])
    assert bench.replays == [(3, 1)], f"replays {bench.replays}"
    assert bench.done == [done_of(frames[0]), done_of(copies[1]), done_of(frames[1])], (
        f"frame_done {bench.done}")


# ----------------------------------------------------------------------------
# Replays that wait for the queue's turn
# ----------------------------------------------------------------------------
async def wire_time_of(bench, count, limit_us):
    """Simulation time in ns at which the count-th frame has reached the wire."""
    await bench.wait_wire(count, limit_us)
    return get_sim_time("ns")


@cocotb.test()
async def unsent_replay_counts_no_retry(dut):
    """Timer expiries and a NAK before the replay is sent ask for nothing and count nothing.

    The replay of queue 15 waits five timeouts, as it would behind a queue of
    large weight. The timer then runs from the copy, not from the request.
    """
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False
    source_queue = PORT * 16 + 15

    frame = Frame(queue=15, payload=payload_of(120, 130), request_id=60, generation=7)
    expected = bench.expect([frame])
    await bench.send([frame])
    await bench.wait_wire(1)
    await wait_replays(bench, 1, 2 * TIMEOUT_NS)
    assert bench.replays == [(15, 0)], f"replays {bench.replays}"

    await Timer(int((RETRY_LIMIT + 2) * TIMEOUT_NS), "ns")
    bench.send_peer(ack_frame(OPCODE_NAK, 7, source_queue, 0))
    await bench.settle(5)
    assert bench.replays == [(15, 0)], f"replays while the first is unsent {bench.replays}"
    assert bench.done == [], f"frame_done {bench.done}"

    # the copy leaves, and the next expiry is one timeout after it
    bench.set_epoch(15, 1)
    copy = copy_of(frame, 1)
    expected.append(copy)
    await bench.send([copy])
    sent_ns = await wire_time_of(bench, 2, 50)
    await wait_replays(bench, 2, 2 * TIMEOUT_NS)
    waited_ns = get_sim_time("ns") - sent_ns
    assert bench.replays == [(15, 0)] * 2, f"replays {bench.replays}"
    assert 0.9 * TIMEOUT_NS <= waited_ns <= 1.3 * TIMEOUT_NS, (
        f"second replay {waited_ns:.0f} ns after the copy, timeout {TIMEOUT_NS:.0f} ns")

    # the second copy is acknowledged and the frame retires without an error
    bench.set_epoch(15, 2)
    second = copy_of(frame, 2)
    expected.append(second)
    bench.auto_ack = True
    await bench.send([second])
    await bench.wait_wire(3)
    await bench.settle(5)
    bench.check_wire(expected)
    assert bench.done == [done_of(frame)], f"frame_done {bench.done}"


@cocotb.test()
async def late_replays_still_reach_the_limit(dut):
    """Replays sent late but never acknowledged still end the queue with RETRY_LIMIT."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False

    frame = Frame(queue=0, payload=payload_of(64, 140), request_id=70, generation=2)
    expected = bench.expect([frame])
    await bench.send([frame])
    await bench.wait_wire(1)

    # every copy waits one and a half timeouts before it is sent
    expected += await resend_replays(bench, frame, RETRY_LIMIT, delay_ns=1.5 * TIMEOUT_NS)
    limit_ns = 2 * (ACK_TIMEOUT + 2) * TICK_NS
    waited = 0
    while not bench.done and waited < limit_ns:
        await Timer(1, "us")
        waited += 1000
    await bench.settle(5)
    bench.check_wire(expected)
    assert bench.replays == [(0, 0)] * RETRY_LIMIT, f"replays {bench.replays}"
    assert bench.done == [(0, 70, 1, RETRY_LIMIT_ERROR)], f"frame_done {bench.done}"


@cocotb.test()
async def acknowledgements_during_skipped_copies(dut):
    """ACKs that arrive while replayed copies are skipped add to the skip count.

    After NAK 0 the copy of frame 0 is sent. ACK 2 leaves copies 1 and 2 to
    skip, copy 1 is dropped, and ACK 4 then arrives with one copy still to
    skip, ahead of the replay cursor, so copies 2 to 4 are dropped and copy 5
    and a new frame 6 go out with their own PSNs.
    """
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False
    source_queue = PORT * 16 + 5

    frames = [Frame(queue=5, payload=payload_of(48 + i, 150 + i), request_id=80 + i)
              for i in range(7)]
    expected = bench.expect(frames[:6])
    await bench.send(frames[:6])
    await bench.wait_wire(6)

    bench.send_peer(ack_frame(OPCODE_NAK, 1, source_queue, 0))
    await wait_replays(bench, 1, 20000)
    assert bench.replays == [(5, 0)], f"replays {bench.replays}"

    bench.set_epoch(5, 1)
    copies = [copy_of(f, 1) for f in frames[:6]]
    new = replace(frames[6], replay_epoch=1)
    bench.psn.assign(new)
    await bench.send(copies[:1])
    await bench.wait_wire(7)

    bench.send_peer(ack_frame(OPCODE_ACK, 1, source_queue, 2))
    await bench.settle(3)
    assert bench.done == [done_of(f) for f in frames[:3]], f"frame_done {bench.done}"
    await bench.send(copies[1:2])
    await bench.settle(2)
    assert len(bench.received) == 7, "a copy of an acknowledged frame was sent"

    bench.send_peer(ack_frame(OPCODE_ACK, 1, source_queue, 4))
    await bench.settle(3)
    assert bench.done == [done_of(f) for f in frames[:5]], f"frame_done {bench.done}"

    bench.auto_ack = True
    await bench.send(copies[2:] + [new])
    await bench.wait_wire(9)
    await bench.settle(5)
    bench.check_wire(expected + [copies[0], copies[5], new])
    bench.replays.clear()
    bench.check_done([done_of(f) for f in frames])


# ----------------------------------------------------------------------------
# Unsent replays, the retry count and short timeouts
# ----------------------------------------------------------------------------
async def replay_time_of(bench, count, limit_ns):
    """Simulation time in ns at which the count-th replay request was seen."""
    await wait_replays(bench, count, limit_ns)
    assert len(bench.replays) >= count, f"replay {count} never asked for: {bench.replays}"
    return get_sim_time("ns")


@cocotb.test()
async def full_ack_ends_unsent_replay(dut):
    """An ACK of every frame while a replay is unsent ends the unsent state.

    Frames 0 and 1 time out and a replay is asked for, then their late ACK
    retires both before the copy is sent. The copies are dropped as
    acknowledged, and frame 2 that follows is lost, so one GBN_TIMEOUT after
    it is sent the timer must ask for a replay from PSN 2.
    """
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False
    source_queue = PORT * 16 + 13

    frames = [Frame(queue=13, payload=payload_of(200 + i, 170 + i), request_id=90 + i,
                    generation=2) for i in range(2)]
    expected = bench.expect(frames)
    await bench.send(frames)
    await bench.wait_wire(2)
    await replay_time_of(bench, 1, 2 * TIMEOUT_NS)
    assert bench.replays == [(13, 0)], f"replays {bench.replays}"

    bench.send_peer(ack_frame(OPCODE_ACK, 2, source_queue, 1))
    await bench.settle(5)
    assert bench.done == [done_of(f) for f in frames], f"frame_done {bench.done}"

    # the replay regenerates both copies, then frame 2 follows in the new epoch
    bench.set_epoch(13, 1)
    copies = [copy_of(f, 1) for f in frames]
    new = Frame(queue=13, payload=payload_of(300, 175), request_id=92, generation=2,
                replay_epoch=1)
    bench.psn.assign(new)
    await bench.send(copies + [new])
    sent_ns = await wire_time_of(bench, 3, 50)
    await bench.settle(2)
    bench.check_wire(expected + [new])

    asked_ns = await replay_time_of(bench, 2, 3 * TIMEOUT_NS)
    waited_ns = asked_ns - sent_ns
    assert bench.replays == [(13, 0), (13, 2)], f"replays {bench.replays}"
    assert 0.9 * TIMEOUT_NS <= waited_ns <= 1.3 * TIMEOUT_NS, (
        f"replay of PSN 2 {waited_ns:.0f} ns after it was sent, timeout {TIMEOUT_NS:.0f} ns")

    bench.set_epoch(13, 2)
    copy = copy_of(new, 2)
    bench.auto_ack = True
    await bench.send([copy])
    await bench.wait_wire(4)
    await bench.settle(5)
    bench.check_wire(expected + [new, copy])
    assert bench.done == [done_of(f) for f in frames] + [done_of(new)], f"frame_done {bench.done}"


@cocotb.test()
async def advancing_nak_after_last_replay(dut):
    """A NAK that acknowledges frames clears the count, also after the last replay.

    With RETRY_LIMIT 1 frames 0 to 3 time out and are replayed once. The peer
    receives copies 0 to 2 and loses copy 3, and its NAK 3 must retire frames
    0 to 2 and ask for a replay from PSN 3, which has been sent only once.
    """
    bench = Bench(dut)
    await bench.reset()
    dut.retry_limit.value = 1
    bench.start_monitors()
    bench.auto_ack = False
    source_queue = PORT * 16 + 14

    frames = [Frame(queue=14, payload=payload_of(60 + i, 180 + i), request_id=100 + i,
                    generation=3) for i in range(4)]
    expected = bench.expect(frames)
    await bench.send(frames)
    await bench.wait_wire(4)
    await replay_time_of(bench, 1, 2 * TIMEOUT_NS)
    assert bench.replays == [(14, 0)], f"replays {bench.replays}"

    bench.set_epoch(14, 1)
    copies = [copy_of(f, 1) for f in frames]
    await bench.send(copies)
    await bench.wait_wire(8)

    bench.send_peer(ack_frame(OPCODE_NAK, 3, source_queue, 3))
    await wait_replays(bench, 2, 20000)
    await bench.settle(3)
    assert bench.done == [done_of(f) for f in frames[:3]], f"frame_done {bench.done}"
    assert bench.replays == [(14, 0), (14, 3)], f"replays {bench.replays}"

    bench.set_epoch(14, 2)
    copy = copy_of(frames[3], 2)
    bench.auto_ack = True
    await bench.send([copy])
    await bench.wait_wire(9)
    await bench.settle(5)
    bench.check_wire(expected + copies + [copy])
    assert bench.done == [done_of(f) for f in frames], f"frame_done {bench.done}"


@cocotb.test()
async def retry_limit_zero_stops_at_first_expiry(dut):
    """With RETRY_LIMIT 0 the first expiry stops the queue and asks for no replay."""
    bench = Bench(dut)
    await bench.reset()
    dut.retry_limit.value = 0
    bench.start_monitors()
    bench.auto_ack = False

    frame = Frame(queue=2, payload=payload_of(90, 190), request_id=110, generation=5)
    expected = bench.expect([frame])
    await bench.send([frame])
    sent_ns = await wire_time_of(bench, 1, 50)
    waited = 0
    while not bench.done and waited < 3 * TIMEOUT_NS:
        await Timer(1, "us")
        waited += 1000
    stopped_ns = get_sim_time("ns") - sent_ns
    await bench.settle(5)
    bench.check_wire(expected)
    assert bench.replays == [], f"replays {bench.replays}"
    assert bench.done == [(2, 110, 1, RETRY_LIMIT_ERROR)], f"frame_done {bench.done}"
    assert 0.9 * TIMEOUT_NS <= stopped_ns <= 1.3 * TIMEOUT_NS, (
        f"stop {stopped_ns:.0f} ns after the frame was sent, timeout {TIMEOUT_NS:.0f} ns")


async def frame_behind_other_queue(bench, queue, other, seed, request_id):
    """A short frame of queue, a 3,000-byte frame of other, then a 4,096-byte frame of queue.

    All three are committed within 5 us. The peer acknowledges the short frame
    10 us after the start, which restarts the timer of queue while its second
    frame waits behind the other queue's frame, about 48 us before it has left
    the MAC. Every later frame is acknowledged as it ends.
    """
    frames = [Frame(queue=queue, payload=payload_of(64, seed), request_id=request_id),
              Frame(queue=other, payload=payload_of(3000, seed + 1), request_id=request_id + 1),
              Frame(queue=queue, payload=payload_of(4096, seed + 2), request_id=request_id + 2)]
    start = len(bench.received)
    expected = bench.expect(frames)
    bench.auto_ack = False
    started_ns = get_sim_time("ns")
    sending = cocotb.start_soon(bench.send(frames))
    await Timer(int(started_ns + 10_000 - get_sim_time("ns")), "ns")
    assert len(bench.received) == start + 1, "the short frame had not ended 10 us after the start"
    bench.send_peer(ack_frame(OPCODE_ACK, 1, PORT * 16 + queue, expected[0].psn))
    bench.auto_ack = True
    await sending
    await wire_time_of(bench, start + 3, 200)
    return frames, expected


@cocotb.test()
async def timeout_below_frame_wait_replays_delivered_frame(dut):
    """A GBN_TIMEOUT below the wait of a frame behind another queue's frame replays it.

    With 40 ticks (41 us) the timer restarted by the ACK of the short frame
    expires before the second frame of the queue has left the MAC, and a
    replay is asked for although the peer acknowledges every frame. With 80
    ticks (82 us), more than that frame's wait and wire time and the ACK round
    trip of this bench, no replay is asked for.
    """
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()

    dut.ack_timeout.value = 40
    frames, expected = await frame_behind_other_queue(bench, 1, 2, 210, 120)
    await bench.settle(20)
    assert bench.replays == [(1, 1)], f"replays with GBN_TIMEOUT 40: {bench.replays}"
    assert sorted(bench.done) == sorted(done_of(f) for f in frames), f"frame_done {bench.done}"
    bench.check_wire(expected)

    bench.replays.clear()
    bench.done.clear()
    dut.ack_timeout.value = 80
    frames, more = await frame_behind_other_queue(bench, 3, 4, 220, 130)
    await Timer(int(2 * 80 * TICK_NS), "ns")
    assert bench.replays == [], f"replays with GBN_TIMEOUT 80: {bench.replays}"
    assert sorted(bench.done) == sorted(done_of(f) for f in frames), f"frame_done {bench.done}"
    bench.check_wire(expected + more)


# ----------------------------------------------------------------------------
# Counterexamples of the link protocol model
# ----------------------------------------------------------------------------
@cocotb.test()
async def nak_while_unsent_at_the_limit(dut):
    """A NAK that arrives after the last replay was asked for, but before it is sent, stops nothing.

    With RETRY_LIMIT 1 frame 0 is lost and frame 1 reaches the peer. The timer
    asks for the one replay allowed, and the peer's NAK 0 arrives while that
    replay is unsent. Counting the NAK as a replay would stop the queue with
    RETRY_LIMIT although no copy was ever sent.
    """
    bench = Bench(dut)
    await bench.reset()
    dut.retry_limit.value = 1
    bench.start_monitors()
    bench.auto_ack = False
    source_queue = PORT * 16 + 6

    frames = [Frame(queue=6, payload=payload_of(80 + i, 230 + i), request_id=140 + i,
                    generation=4) for i in range(2)]
    expected = bench.expect(frames)
    await bench.send(frames)
    await bench.wait_wire(2)
    await replay_time_of(bench, 1, 2 * TIMEOUT_NS)
    assert bench.replays == [(6, 0)], f"replays {bench.replays}"

    bench.send_peer(ack_frame(OPCODE_NAK, 4, source_queue, 0))
    await bench.settle(5)
    assert bench.done == [], f"frame_done while the replay is unsent {bench.done}"
    assert bench.replays == [(6, 0)], f"replays while the first is unsent {bench.replays}"

    bench.set_epoch(6, 1)
    copies = [copy_of(f, 1) for f in frames]
    bench.auto_ack = True
    await bench.send(copies)
    await bench.wait_wire(4)
    await bench.settle(5)
    bench.check_wire(expected + copies)
    assert bench.replays == [(6, 0)], f"replays {bench.replays}"
    assert bench.done == [done_of(f) for f in frames], f"frame_done {bench.done}"


@cocotb.test()
async def repeated_nak_reaches_the_limit(dut):
    """A NAK that retires nothing leaves the retry count, so a NAK after the last replay stops the queue.

    With RETRY_LIMIT 1 frame 0 is lost and frame 1 reaches the peer, whose
    NAK 0 asks for the one replay allowed. The copy of frame 0 is lost again
    and the copy of frame 1 brings a second NAK 0. Clearing the count at that
    NAK would replay frame 0 for as long as the peer keeps losing it.
    """
    bench = Bench(dut)
    await bench.reset()
    dut.retry_limit.value = 1
    bench.start_monitors()
    bench.auto_ack = False
    source_queue = PORT * 16 + 12

    frames = [Frame(queue=12, payload=payload_of(96 + i, 240 + i), request_id=150 + i,
                    generation=6) for i in range(2)]
    expected = bench.expect(frames)
    await bench.send(frames)
    await bench.wait_wire(2)

    bench.send_peer(ack_frame(OPCODE_NAK, 6, source_queue, 0))
    await wait_replays(bench, 1, 20000)
    assert bench.replays == [(12, 0)], f"replays {bench.replays}"

    bench.set_epoch(12, 1)
    copies = [copy_of(f, 1) for f in frames]
    await bench.send(copies)
    await bench.wait_wire(4)
    bench.send_peer(ack_frame(OPCODE_NAK, 6, source_queue, 0))
    await bench.settle(5)
    bench.check_wire(expected + copies)
    assert bench.replays == [(12, 0)], f"replays {bench.replays}"
    assert bench.done == [(12, 150, 1, RETRY_LIMIT_ERROR)], f"frame_done {bench.done}"


@cocotb.test()
async def cancelled_oldest_copy_ends_unsent_replay(dut):
    """A replay whose copy of the oldest frame is cancelled asks again one timeout later.

    Frames 0 and 1 are lost and the timer asks for a replay from PSN 0. The re-read of
    frame 0 faults while frame 1 is still counted, so the descriptor unit cancels the copy,
    and the old frame 1 behind it is dropped as stale. No copy of PSN 0 is committed, so a
    timer held until that commit would never ask again (Spec. 7.4).
    """
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False

    frames = [Frame(queue=6, payload=payload_of(150 + i, 260 + i), request_id=70 + i,
                    generation=4) for i in range(2)]
    expected = bench.expect(frames)
    await bench.send(frames)
    await bench.wait_wire(2)
    await wait_replays(bench, 1, 2 * TIMEOUT_NS)
    assert bench.replays == [(6, 0)], f"replays {bench.replays}"

    bench.set_epoch(6, 1)
    await bench.cancel(6, 70, 1)
    await bench.send([copy_of(frames[0], 1), frames[1]])
    dropped_ns = get_sim_time("ns")
    await bench.settle(2)
    bench.check_wire(expected)

    asked_ns = await replay_time_of(bench, 2, 3 * TIMEOUT_NS)
    waited_ns = asked_ns - dropped_ns
    assert bench.replays == [(6, 0)] * 2, f"replays {bench.replays}"
    assert 0.9 * TIMEOUT_NS <= waited_ns <= 1.3 * TIMEOUT_NS, (
        f"second replay {waited_ns:.0f} ns after the cancelled copy, timeout {TIMEOUT_NS:.0f} ns")

    # the second walk takes the epoch path, so its copy of frame 0 is dropped as stale
    bench.set_epoch(6, 2)
    stale_copy = copy_of(frames[0], 2)
    bench.set_epoch(6, 3)
    await bench.send([stale_copy])
    await bench.settle(5)
    bench.check_wire(expected)
    assert bench.done == [], f"frame_done {bench.done}"


class ScanRounds:
    """Rounds that put an event of one queue beside the timer scan's visit.

    Each round arms the queue with a new generation's frame and waits for a
    scan visit before the deadline. The round's event is then started lead
    cycles ahead of the first visit past the deadline. A round whose event
    comes too late sees an expiry first, and when the replay request comes
    before the next frame, that frame is dropped as stale and sent again in
    a new epoch.
    """

    def __init__(self, bench, queue, ticks, frames=1):
        self.bench = bench
        self.dut = bench.dut
        self.gbn = bench.dut.dut.gbn
        self.queue = queue
        self.ticks = ticks
        self.frames = frames
        self.generation = 0
        self.epoch = 0
        self.count = 0

    async def send_new_generation(self):
        bench = self.bench
        self.generation = self.generation % 200 + 1
        self.count = len(bench.received)
        frames = [Frame(queue=self.queue, payload=payload_of(64, 300 + self.generation + index),
                        generation=self.generation, replay_epoch=self.epoch,
                        request_id=self.generation)
                  for index in range(self.frames)]
        await bench.send(frames)

    async def wait_sent(self):
        bench = self.bench
        for _ in range(3):
            for _ in range(30):
                if len(bench.received) >= self.count + self.frames:
                    return
                await Timer(1, "us")
            self.epoch = (self.epoch + 1) % 16
            bench.set_epoch(self.queue, self.epoch)
            await self.send_new_generation()
        raise AssertionError(f"generation {self.generation} never reached the wire")

    async def cycles_to_visit(self):
        """From a visit of the armed queue, the cycles to the first visit past its deadline."""
        dut, gbn, queue = self.dut, self.gbn, self.queue
        for _ in range(20000):
            await RisingEdge(dut.core_clk)
            await ReadOnly()
            flags = (int(gbn.armed.value) >> queue) & 1, (int(gbn.unsent.value) >> queue) & 1
            age = int(gbn.scan_age.value)
            if int(gbn.scan.value) == queue and flags == (1, 0) and age >= 0x8000:
                break
        else:
            raise AssertionError(f"queue {queue} never armed")
        tick = 96
        boundary = tick - int(gbn.prescale.value) + tick * (0x10000 - age - 1)
        return 16 * -(-boundary // 16)

    async def run(self, leads, event):
        dut = self.dut
        dut.ack_timeout.value = self.ticks
        hits_before = int(dut.expiry_guard_hits.value)
        taken_before = int(dut.expiries_taken.value)
        await self.send_new_generation()

        # A spurious expiry can stall a round, so the expiry count is checked first.
        try:
            for lead in leads:
                await self.wait_sent()
                visit = await self.cycles_to_visit()
                assert visit > lead, f"lead {lead}: first visit {visit} cycles ahead"
                await ClockCycles(dut.core_clk, visit - lead)
                await event()
            await self.wait_sent()
        except AssertionError:
            self.bench.check_expiries()
            raise

        await self.bench.settle(5)
        assert not self.bench.bad, f"{len(self.bench.bad)} frames with a bad FCS or preamble"
        self.bench.check_expiries()
        hits = int(dut.expiry_guard_hits.value) - hits_before
        taken = int(dut.expiries_taken.value) - taken_before
        cocotb.log.info("%d expiries taken, %d verdicts withheld", taken, hits)
        assert hits > 0, "no round put its event in the scan's visit"


@cocotb.test()
async def new_generation_at_expiry_scan(dut):
    """A queue restarted in the cycle that the timer scan finds it expired is not replayed.

    The start follows the frame information by a few cycles, which the leads
    of 1 to 40 cycles cover.
    """
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False
    rounds = ScanRounds(bench, queue=6, ticks=3)
    await rounds.run(range(1, 41), rounds.send_new_generation)


@cocotb.test()
async def acknowledgement_at_expiry_scan(dut):
    """A queue whose last frame is retired in the cycle that the timer scan finds it expired is
    not replayed.

    The ACK retires the frame about 116 cycles after the peer starts to send
    it, so the leads run from 100 to 132 cycles.
    """
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False
    rounds = ScanRounds(bench, queue=9, ticks=4)

    async def acknowledge():
        bench.send_peer(ack_frame(OPCODE_ACK, rounds.generation, PORT * 16 + rounds.queue, 0))
        await Timer(3, "us")
        await rounds.send_new_generation()

    await rounds.run(range(100, 133), acknowledge)


@cocotb.test()
async def partial_acknowledgement_at_expiry_scan(dut):
    """A queue whose timer restarts on an ACK of its first of two frames, in the cycle that the
    timer scan finds it expired, is not replayed.

    The queue stays armed after this ACK, with a new deadline. The leads are those of
    the test above.
    """
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    bench.auto_ack = False
    rounds = ScanRounds(bench, queue=11, ticks=4, frames=2)

    async def acknowledge():
        bench.send_peer(ack_frame(OPCODE_ACK, rounds.generation, PORT * 16 + rounds.queue, 0))
        await Timer(3, "us")
        await rounds.send_new_generation()

    await rounds.run(range(100, 133), acknowledge)


# ----------------------------------------------------------------------------
# Start-up reserve
# ----------------------------------------------------------------------------
ETH_NS = 8
CORE_NS = 32 / 3
QUIET_CYCLES = 4096
HOLD_CYCLES = 6464
NEARLY_FULL = 496

# A frame with nothing to wait for starts in the cycle in which its commit count
# reaches the MAC. The fill flag crosses in one core_clk register and two
# eth_tx_clk flops, so a release by the fill level is seen up to one core_clk
# cycle and three eth_tx_clk cycles late.
START_SLACK = 2
SYNC_SLACK_NS = CORE_NS + 3 * ETH_NS


class MacProbe:
    """The eth_tx_clk cycle in which each frame is whole, starts and ends at the MAC."""

    def __init__(self, dut):
        self.dut = dut
        self.fifo = dut.dut.frame_fifo
        self.cycle = 0
        self.whole = []
        self.behind = []
        self.starts = []
        self.ends = []
        self.fill_ns = None
        cocotb.start_soon(self.read_side())
        cocotb.start_soon(self.write_side())

    async def read_side(self):
        dut = self.dut
        seen = int(self.fifo.frames_committed_seen.value)
        while True:
            await RisingEdge(dut.eth_tx_clk)
            await ReadOnly()
            self.cycle += 1
            committed = int(self.fifo.frames_committed_seen.value)
            while seen != committed:
                seen = (seen + 1) % 256
                self.whole.append(self.cycle)
                self.behind.append(int(self.fifo.filling.value))
            if int(dut.dut.frame_take.value):
                self.starts.append(self.cycle)
            if int(dut.dut.frame_sent.value):
                self.ends.append(self.cycle)

    async def write_side(self):
        while True:
            await RisingEdge(self.dut.core_clk)
            await ReadOnly()
            if self.fill_ns is None and int(self.fifo.occupancy.value) >= NEARLY_FULL:
                self.fill_ns = get_sim_time("ns")

    def time_of(self, cycle):
        """Simulation time in ns of a probe cycle, from the present one."""
        return get_sim_time("ns") - (self.cycle - cycle) * ETH_NS

    async def wait_for(self, events, count, limit_us=200):
        for _ in range(limit_us * 10):
            if len(events) >= count:
                return
            await Timer(100, "ns")
        raise AssertionError(f"{len(events)} MAC events, {count} expected")

    def wait_of(self, index):
        """Cycles from the frame being whole to its start."""
        return self.starts[index] - self.whole[index]

    def wire_cycles(self, frame):
        return 8 + len(frame.wire_bytes()) + MIN_GAP


def beats_of(frame):
    return -(-len(frame.payload) // 16)


async def push_beats(bench, frame, first, stop, spacing=1):
    """Payload beats first to stop - 1 of the frame, one every spacing core_clk cycles."""
    beats = beats_of(frame)
    for index in range(first, stop):
        rest = replace(frame, payload=frame.payload[16 * index:], stall=0.0)
        await bench.push_payload(rest, stop_after=None if index == beats - 1 else 1)
        if spacing > 1:
            await ClockCycles(bench.dut.core_clk, spacing - 1)


async def push_infos(bench, frames):
    for frame in frames:
        await bench.push_info(frame)


async def whole_after_gap(bench, probe, frame, ended, gap_cycles):
    """All but the last beat at once, then the last beat so that the MAC sees the frame
    whole gap_cycles after the end of frame number ended."""
    beats = beats_of(frame)
    await push_beats(bench, frame, 0, beats - 1)
    await probe.wait_for(probe.ends, ended)
    crossing_ns = 2 * CORE_NS + 4 * ETH_NS
    delay_ns = probe.time_of(probe.ends[ended - 1]) + gap_cycles * ETH_NS - crossing_ns \
        - get_sim_time("ns")
    assert delay_ns > 0, f"frame already {-delay_ns:.0f} ns late for a gap of {gap_cycles} cycles"
    await Timer(round(delay_ns), "ns")
    await push_beats(bench, frame, beats - 1, beats)


def jumbo(queue, seed, request_id):
    return Frame(queue=queue, payload=payload_of(4096, seed), request_id=request_id)


@cocotb.test()
async def reserve_lone_jumbo_after_reset(dut):
    """A jumbo frame with nothing behind it starts at once after a reset."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    probe = MacProbe(dut)

    frame = jumbo(3, 400, 1)
    expected = bench.expect([frame])
    await bench.send([frame])
    await probe.wait_for(probe.starts, 1)
    await bench.wait_wire(1)
    await bench.settle(2)
    bench.check_wire(expected)
    cocotb.log.info("lone frame started %d cycles after it was whole", probe.wait_of(0))
    assert 0 <= probe.wait_of(0) <= START_SLACK, (
        f"lone frame started {probe.wait_of(0)} cycles after it was whole")


@cocotb.test()
async def reserve_waits_for_nearly_full(dut):
    """A jumbo frame waits for the slow jumbo frame behind it until the FIFO holds 496 beats.

    The second frame's payload comes one beat every 16 core_clk cycles, so it reaches
    the fill point about 40 us after the first is whole, and it would take 44 us in
    all, more than the 33.3 us wire time of the first.
    """
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    probe = MacProbe(dut)

    frames = [jumbo(5, 410, 1), jumbo(5, 411, 2)]
    expected = bench.expect(frames)
    infos = cocotb.start_soon(push_infos(bench, frames))
    await push_beats(bench, frames[0], 0, beats_of(frames[0]))
    await push_beats(bench, frames[1], 0, beats_of(frames[1]), spacing=16)
    await infos
    await bench.wait_wire(2)
    await bench.settle(2)
    bench.check_wire(expected)

    assert probe.fill_ns is not None, (
        f"the FIFO never held {NEARLY_FULL} beats, the first frame waited {probe.wait_of(0)} cycles")
    started_ns = probe.time_of(probe.starts[0])
    late_ns = started_ns - probe.fill_ns
    cocotb.log.info("first frame waited %.2f us, started %.1f ns after the fill point",
                    probe.wait_of(0) * ETH_NS / 1000, late_ns)
    assert 0 < late_ns <= SYNC_SLACK_NS, (
        f"first frame started {late_ns:.1f} ns after the FIFO reached {NEARLY_FULL} beats")
    interval = probe.starts[1] - probe.starts[0]
    assert interval == probe.wire_cycles(expected[0]), (
        f"frames started {interval} cycles apart, wire time {probe.wire_cycles(expected[0])}")
    assert bench.gaps[1:] == [MIN_GAP], f"gaps {bench.gaps}"


@cocotb.test()
async def reserve_ends_at_hold_limit(dut):
    """A jumbo frame whose follower stalls for 60 us waits 6,464 cycles, the hold limit."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    probe = MacProbe(dut)

    frames = [jumbo(6, 420, 1), jumbo(6, 421, 2)]
    expected = bench.expect(frames)
    infos = cocotb.start_soon(push_infos(bench, frames))
    await push_beats(bench, frames[0], 0, beats_of(frames[0]))
    await push_beats(bench, frames[1], 0, 50)
    await Timer(60, "us")
    await push_beats(bench, frames[1], 50, beats_of(frames[1]))
    await infos
    await bench.wait_wire(2)
    await bench.settle(2)
    bench.check_wire(expected)

    waited = probe.wait_of(0)
    cocotb.log.info("first frame waited %d cycles", waited)
    assert HOLD_CYCLES <= waited <= HOLD_CYCLES + START_SLACK, (
        f"first frame waited {waited} cycles, limit {HOLD_CYCLES}")
    assert probe.fill_ns is None, "the FIFO reached the fill point"
    assert bench.gaps[1:] == [MIN_GAP], f"gaps {bench.gaps}"


@cocotb.test()
async def reserve_ends_at_two_whole_frames(dut):
    """A short frame waits until the short frame behind it is whole, though a third is
    still being written."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    probe = MacProbe(dut)

    frames = [Frame(queue=2, payload=payload_of(200, 430), request_id=1),
              Frame(queue=2, payload=payload_of(300, 431), request_id=2),
              Frame(queue=2, payload=payload_of(1000, 432), request_id=3)]
    expected = bench.expect(frames)
    infos = cocotb.start_soon(push_infos(bench, frames))
    await push_beats(bench, frames[0], 0, beats_of(frames[0]))
    await Timer(5, "us")
    await push_beats(bench, frames[1], 0, beats_of(frames[1]))
    await push_beats(bench, frames[2], 0, 4)
    await probe.wait_for(probe.starts, 2)
    assert len(probe.whole) == 2, f"{len(probe.whole)} frames whole while the third is held"
    await Timer(20, "us")
    await push_beats(bench, frames[2], 4, beats_of(frames[2]))
    await infos
    await bench.wait_wire(3)
    await bench.settle(2)
    bench.check_wire(expected)

    released = probe.starts[0] - probe.whole[1]
    cocotb.log.info("first frame waited %d cycles, started %d cycles after the second was whole",
                    probe.wait_of(0), released)
    assert 0 <= released <= START_SLACK, (
        f"first frame started {released} cycles after the second was whole")
    assert probe.wait_of(0) * ETH_NS >= 4000, f"first frame waited only {probe.wait_of(0)} cycles"
    assert bench.gaps[1] == MIN_GAP, f"gaps {bench.gaps}"


async def stream_opening(bench, probe, queue, seed):
    """A lone frame, so that the wire has carried a frame before the stream."""
    opening = Frame(queue=queue, payload=payload_of(100, seed), request_id=0)
    expected = bench.expect([opening])
    await bench.send([opening])
    await probe.wait_for(probe.ends, 1)
    return expected


@cocotb.test()
async def reserve_not_while_streaming(dut):
    """Frames whole less than 32.8 us after the previous frame ended start at once, each
    with the next one being written behind it."""
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    probe = MacProbe(dut)
    expected = await stream_opening(bench, probe, 8, 440)

    gaps = [1250, 40, 3125, 3900, 4000]
    frames = [Frame(queue=8, payload=payload_of(1000, 441 + i), request_id=1 + i)
              for i in range(len(gaps) + 1)]
    expected += bench.expect(frames)
    infos = cocotb.start_soon(push_infos(bench, frames))
    for index, gap in enumerate(gaps):
        await whole_after_gap(bench, probe, frames[index], index + 1, gap)
    await push_beats(bench, frames[-1], 0, beats_of(frames[-1]))
    await infos
    await bench.wait_wire(len(expected))
    await bench.settle(2)
    bench.check_wire(expected)

    quiet = [probe.whole[i] - probe.ends[i - 1] for i in range(1, len(gaps) + 1)]
    cocotb.log.info("frames 1 to %d whole %s cycles after the last end, waits %s", len(gaps),
                    quiet, [probe.wait_of(i) for i in range(1, len(gaps) + 1)])
    assert all(probe.behind[1:len(gaps) + 1]), f"no frame behind at whole: {probe.behind}"
    for index, cycles in enumerate(quiet, start=1):
        assert cycles < QUIET_CYCLES, f"frame {index} whole {cycles} cycles after the last end"
        assert 0 <= probe.wait_of(index) <= START_SLACK, (
            f"frame {index}, whole {cycles} cycles after the last end, waited "
            f"{probe.wait_of(index)} cycles")


@cocotb.test()
async def reserve_after_quiet_gap(dut):
    """In a stream, a frame whole more than 32.8 us after the last one ended waits again.

    Frame 2 is whole 4,200 cycles after frame 1 ended, with frame 3 behind it, and
    waits until frame 3 is whole 6 us later. Frame 4 then follows frame 3 within
    32.8 us and does not wait for frame 5.
    """
    bench = Bench(dut)
    await bench.reset()
    bench.start_monitors()
    probe = MacProbe(dut)
    expected = await stream_opening(bench, probe, 9, 450)

    frames = [Frame(queue=9, payload=payload_of(600, 451 + i), request_id=1 + i) for i in range(5)]
    expected += bench.expect(frames)
    infos = cocotb.start_soon(push_infos(bench, frames))
    await whole_after_gap(bench, probe, frames[0], 1, 1250)
    await whole_after_gap(bench, probe, frames[1], 2, 4200)
    await Timer(6, "us")
    await push_beats(bench, frames[2], 0, beats_of(frames[2]))
    await whole_after_gap(bench, probe, frames[3], 4, 2500)
    await push_beats(bench, frames[4], 0, beats_of(frames[4]))
    await infos
    await bench.wait_wire(len(expected))
    await bench.settle(2)
    bench.check_wire(expected)

    quiet = [probe.whole[i] - probe.ends[i - 1] for i in range(1, 5)]
    cocotb.log.info("frames 1 to 4 whole %s cycles after the last end, waits %s", quiet,
                    [probe.wait_of(i) for i in range(1, 5)])
    assert quiet[1] > QUIET_CYCLES, f"frame 2 whole {quiet[1]} cycles after frame 1 ended"
    assert probe.behind[2] and probe.behind[4], f"no frame behind at whole: {probe.behind}"
    assert quiet[0] < QUIET_CYCLES and quiet[3] < QUIET_CYCLES, f"gaps {quiet}"
    assert 0 <= probe.wait_of(1) <= START_SLACK, f"frame 1 waited {probe.wait_of(1)} cycles"
    released = probe.starts[2] - probe.whole[3]
    assert 0 <= released <= START_SLACK and probe.wait_of(2) * ETH_NS >= 5000, (
        f"frame 2 waited {probe.wait_of(2)} cycles and started {released} cycles after "
        f"frame 3 was whole")
    assert probe.starts[3] - probe.starts[2] == probe.wire_cycles(expected[2]), (
        f"frame 3 started {probe.starts[3] - probe.starts[2]} cycles after frame 2")
    assert 0 <= probe.wait_of(4) <= START_SLACK, f"frame 4 waited {probe.wait_of(4)} cycles"


# ----------------------------------------------------------------------------
# Start-up reserve after spread reads
# ----------------------------------------------------------------------------
SPREAD_CYCLES = 4608


async def pulse_spread(bench):
    """Raise reads_spread for one core_clk cycle and return the time of the edge that takes it."""
    dut = bench.dut
    await RisingEdge(dut.core_clk)
    dut.reads_spread.value = 1
    await RisingEdge(dut.core_clk)
    taken_ns = get_sim_time("ns")
    dut.reads_spread.value = 0
    return taken_ns


class Behind:
    """Bench times showing that frame 1 was being written while frame 0 was whole and
    waiting: its information was taken before and its last beat came after."""

    def __init__(self, bench, frames):
        self.infos_ns = None
        self.last_beat_ns = None
        self.task = cocotb.start_soon(self.infos(bench, frames))

    async def infos(self, bench, frames):
        await push_infos(bench, frames)
        self.infos_ns = get_sim_time("ns")

    def check(self, probe):
        whole_ns = probe.time_of(probe.whole[0])
        started_ns = probe.time_of(probe.starts[0])
        assert self.infos_ns is not None and self.infos_ns < whole_ns, (
            f"frame 1 information taken at {self.infos_ns} ns, frame 0 whole at {whole_ns} ns")
        assert self.last_beat_ns is not None and self.last_beat_ns > started_ns, (
            f"frame 1 last beat at {self.last_beat_ns} ns, frame 0 started at {started_ns} ns")


async def held_behind_stall(bench, probe, frames):
    """Frame 0 whole with frame 1 stalled after 50 beats until frame 0 starts."""
    behind = Behind(bench, frames)
    await push_beats(bench, frames[0], 0, beats_of(frames[0]))
    await push_beats(bench, frames[1], 0, 50)
    await probe.wait_for(probe.whole, 1)
    return behind


async def finish_behind_stall(bench, probe, frames, behind, expected):
    await probe.wait_for(probe.starts, 1)
    await push_beats(bench, frames[1], 50, beats_of(frames[1]))
    behind.last_beat_ns = get_sim_time("ns")
    await behind.task
    await bench.wait_wire(2)
    await bench.settle(2)
    bench.check_wire(expected)


def check_window_release(probe, behind, spread_ns):
    """The first frame waited and started when the window of the last pulse ran out."""
    started_ns = probe.time_of(probe.starts[0])
    whole_ns = probe.time_of(probe.whole[0])
    window_end_ns = spread_ns + SPREAD_CYCLES * CORE_NS
    late_ns = started_ns - window_end_ns
    cocotb.log.info("first frame waited %.2f us, started %.1f ns after the window ended",
                    probe.wait_of(0) * ETH_NS / 1000, late_ns)
    behind.check(probe)
    assert probe.fill_ns is None or probe.fill_ns > started_ns, "the FIFO reached the fill point"
    assert whole_ns < window_end_ns, "the first frame was whole after the window"
    assert 0 < late_ns <= SYNC_SLACK_NS, (
        f"first frame waited {probe.wait_of(0)} cycles and started {late_ns:.1f} ns after the "
        f"window of {SPREAD_CYCLES} cycles ended")


@cocotb.test()
async def reserve_without_spread_starts_at_once(dut):
    """With reads_spread low, the frames of reserve_waits_for_nearly_full do not wait."""
    bench = Bench(dut)
    await bench.reset(reads_spread=0)
    bench.start_monitors()
    probe = MacProbe(dut)

    frames = [jumbo(5, 460, 1), jumbo(5, 461, 2)]
    expected = bench.expect(frames)
    behind = Behind(bench, frames)
    await push_beats(bench, frames[0], 0, beats_of(frames[0]))
    await push_beats(bench, frames[1], 0, beats_of(frames[1]), spacing=16)
    behind.last_beat_ns = get_sim_time("ns")
    await behind.task
    await bench.wait_wire(2)
    await bench.settle(2)
    bench.check_wire(expected)

    cocotb.log.info("first frame started %d cycles after it was whole", probe.wait_of(0))
    behind.check(probe)
    assert 0 <= probe.wait_of(0) <= START_SLACK, (
        f"first frame, without spread reads, waited {probe.wait_of(0)} cycles")


@cocotb.test()
async def reserve_spread_window_ends(dut):
    """After one reads_spread pulse a frame behind a quiet wire waits until 4,608 core_clk
    cycles have passed since the pulse, well before the hold limit."""
    bench = Bench(dut)
    await bench.reset(reads_spread=0)
    bench.start_monitors()
    probe = MacProbe(dut)

    frames = [jumbo(7, 470, 1), jumbo(7, 471, 2)]
    expected = bench.expect(frames)
    spread_ns = await pulse_spread(bench)
    await Timer(10, "us")
    behind = await held_behind_stall(bench, probe, frames)
    await finish_behind_stall(bench, probe, frames, behind, expected)
    check_window_release(probe, behind, spread_ns)


@cocotb.test()
async def reserve_spread_pulse_extends(dut):
    """A second pulse 20.5 us after the first, while the frame waits, moves the end of the
    window to 4,608 cycles after the second pulse."""
    bench = Bench(dut)
    await bench.reset(reads_spread=0)
    bench.start_monitors()
    probe = MacProbe(dut)

    frames = [jumbo(4, 480, 1), jumbo(4, 481, 2)]
    expected = bench.expect(frames)
    first_ns = await pulse_spread(bench)
    await Timer(17, "us")
    behind = await held_behind_stall(bench, probe, frames)
    await Timer(500, "ns")
    assert not probe.starts, "the first frame started before the second pulse"
    second_ns = await pulse_spread(bench)
    await finish_behind_stall(bench, probe, frames, behind, expected)

    cocotb.log.info("pulses %.1f ns apart, the frame whole %.1f ns before the second",
                    second_ns - first_ns, second_ns - probe.time_of(probe.whole[0]))
    assert second_ns - first_ns < SPREAD_CYCLES * CORE_NS, "the second pulse came after the window"
    check_window_release(probe, behind, second_ns)
