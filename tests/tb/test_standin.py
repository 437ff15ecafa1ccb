# ============================================================================
# test_standin.py : harness checks against the behavioural stand-in
# ============================================================================

import random

import cocotb
from cocotb.triggers import Timer

from rnicmodel import transport
from rnicmodel.memory import HostMemory

from env import Harness, now_ns, planted
from link import HostOptions

DMA_ADDR_LO = 0x0F00
DMA_ADDR_HI = 0x0F04
DMA_LENGTH = 0x0F08
DMA_GO = 0x0F0C
DMA_DONE_ADDR = 0x0F10
DONE_BASE = 0x00F0_0000


async def loopback(harness, rng, port, length, index):
    """One frame through the stand-in's read-and-send path; returns the expected frame."""
    payload = bytes(rng.randrange(256) for _ in range(length))
    frame = transport.data_frame(0x025A00000A01, 0x025A00000010 + port, transport.ONLY, 1,
                                 0x100, port * 16 + index % 16, index, 0x1000, 5, length, 0,
                                 payload)
    body = frame[14:-4]
    address = 0x0800_0000 + 0x10000 * index + rng.randrange(4096)
    harness.memory.write(address, body)
    write = harness.driver.write
    await write(DMA_ADDR_LO, address & 0xFFFFFFFF)
    await write(DMA_ADDR_HI, address >> 32)
    await write(DMA_LENGTH, len(body))
    await write(DMA_DONE_ADDR, DONE_BASE + 4 * index)
    await write(DMA_GO, port)
    return frame, len(body)


async def wait_for(condition, timeout_ns, text):
    deadline = now_ns() + timeout_ns
    while not condition():
        if now_ns() > deadline:
            raise AssertionError(f"{text} after {timeout_ns} ns")
        await Timer(500, "ns")


@cocotb.test(timeout_time=3, timeout_unit="ms")
async def test_standin_register_access(dut):
    harness = Harness(dut, seed=3)
    await harness.power_up(HostMemory())
    driver = harness.driver
    for k in range(20):
        await driver.write(0x0100 + 4 * k, 0x1234_0000 + k)
    for k in reversed(range(20)):
        value = await driver.read(0x0100 + 4 * k)
        assert value == 0x1234_0000 + k, f"register {k}: {value:#x}"
    value, status = await driver.read_status(0x0FFC)
    assert status == 1, "unwritten register should answer with status 1"
    assert driver.register.consumed == 41
    harness.finish()


@cocotb.test(timeout_time=6, timeout_unit="ms")
async def test_standin_frame_loopback(dut):
    options = HostOptions(round_trip_ns=2000, stall_probability=0.05, seed=11)
    harness = Harness(dut, seed=11, host_options=options,
                      model_host_options={"cut": "random", "reorder": True})
    rng = random.Random(11)
    await harness.power_up(HostMemory())
    harness.start_monitors()
    expected, done = [], []
    for index in range(8):
        port = index % 4
        frame, length = await loopback(harness, rng, port, rng.randint(50, 1400), index)
        harness.scoreboard.expect(port, planted([frame], dut._log) if index == 0 else [frame])
        expected.append(frame)
        done.append((DONE_BASE + 4 * index, length))
        await wait_for(lambda: harness.scoreboard.matched + len(harness.scoreboard.errors)
                       > index, 400_000, f"frame {index} not seen")
    await wait_for(lambda: len(harness.driver.writes) >= len(done), 100_000, "done writes missing")
    seen = [(write.address, write.value) for write in harness.driver.writes]
    assert seen == done, f"posted writes {seen} differ from {done}"
    dut._log.info("completions: %d packets, %d bytes, %d data requests",
                  harness.driver.cpl_packets_sent, harness.driver.cpl_bytes_sent,
                  len(harness.driver.data_requests()))
    harness.finish()


@cocotb.test(timeout_time=6, timeout_unit="ms")
async def test_standin_retrain(dut):
    options = HostOptions(piece_sizes=(1, 8), seed=7)
    harness = Harness(dut, seed=7, host_options=options)
    rng = random.Random(7)
    await harness.power_up(HostMemory())
    harness.start_monitors()
    await harness.driver.alert(3000)
    await harness.driver.wait_up()
    assert harness.driver.link_downs == 1
    frame, length = await loopback(harness, rng, 2, 300, 0)
    harness.scoreboard.expect(2, [frame])
    await wait_for(lambda: harness.scoreboard.complete(), 400_000, "frame after retrain")
    harness.finish()
