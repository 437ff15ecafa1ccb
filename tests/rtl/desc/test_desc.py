# ============================================================================
# test_desc.py : smoke tests of the register bus and one descriptor unit
# ============================================================================

from collections import Counter

import cocotb
from cocotb.triggers import FallingEdge
from cocotb.utils import get_sim_time

from desc_models import (BAD_MAGIC, BAD_POINTER, CHAIN_LOOP, DESC_READ_ERROR, LENGTH_MISMATCH,
                         LINK_DOWN, MISSING_HEADER, PARITY, READ_ERROR, RESET_CODE, RETRY_LIMIT,
                         ZERO_LENGTH, Environment,
                         descriptor, expected_writes, reference_walk, value, write_table)

TABLE_REGION = 0x1_0000_0000
INTERRUPT_REGION = 0x7000_0000

# engine states, as in desc_engine.sv
S_FRAME_CHECK = 25
S_REPLAY_SET  = 38


def table_address(q, n):
    return TABLE_REGION + q * 0x100_0000 + n * 0x2000


def interrupt_address(q):
    return INTERRUPT_REGION + q * 0x100


def gathers(env, total, sizes=None, align=None):
    """Gather descriptors adding up to total bytes at random host addresses."""
    result = []
    left = total
    while left:
        size = min(left, sizes.pop(0) if sizes else env.random.randint(1, 3000))
        address = 0x2000_0000 + env.random.randrange(0, 1 << 24) * 16 + \
            (env.random.randrange(16) if align is None else align)
        result.append((address, size))
        left -= size
    return result


def work_request(env, total, first_id, sizes=None):
    descs = [descriptor(src=0xC0DE0000 + first_id, dest=0xABCD_0000_0000 + total,
                        length=total, header=True, desc_id=first_id)]
    for n, (address, size) in enumerate(gathers(env, total, sizes)):
        descs.append(descriptor(src=address, length=size, desc_id=(first_id + n + 1) & 0x7F))
    return descs


def link(d_bytes, next_table, next_last, done_all=False, no_interrupt=False):
    """Turn a packed descriptor into the link descriptor of its table."""
    import struct
    src, dest, length_word, id_word, _ = struct.unpack("<QQIIQ", d_bytes)
    length_word |= 1 << 31 | int(no_interrupt) << 30 | int(done_all) << 29
    id_word = (id_word & 0xFFFF00FF) | (next_last & 0xFF) << 8
    return struct.pack("<QQIIQ", src, dest, length_word, id_word, next_table)


async def run_queue_checks(env, plans):
    """Compare commands and posted writes of every planned queue with the reference."""
    await env.wait_quiet()
    assert env.protocol_errors == 0
    env.check_reads([t for plan in plans for t in plan["tables"]])
    for plan in plans:
        q = plan["queue"]
        expect_commands = []
        expect_writes = []
        first_id = plan.get("first_id", 0)
        for walk in plan["walks"]:
            expect_commands += walk["commands"]
            count = len(walk["work_requests"])
            done = env.completed(q, first_id, count)
            expect_writes += expected_writes(walk["work_requests"], done, walk["error"],
                                             interrupt_address(q), 0x1000 + q)
            first_id += walk["headers"]
        got = env.commands[q]
        assert got == expect_commands, f"queue {q} commands\n got {got}\n exp {expect_commands}"
        lo = TABLE_REGION + q * 0x100_0000
        got_writes = env.writes_in(lo, lo + 0x100_0000, extra=(interrupt_address(q),))
        assert got_writes == expect_writes, \
            f"queue {q} writes\n got {[(hex(a), hex(d)) for a, d in got_writes]}\n" \
            f" exp {[(hex(a), hex(d)) for a, d in expect_writes]}"
        status = await env.queue_status(q)
        error = plan["walks"][-1]["error"]
        if error is None:
            assert status["stopped"] == 0 and status["code"] == 0, status
        else:
            assert status["stopped"] == 1 and status["code"] == error[0], status
        assert status["running"] == 0 and status["pending"] == 0


async def start_plan(env, q, tables, first, last, control):
    await env.setup_queue(q, tables[0][0], first, last, control, interrupt_address(q), 0x1000 + q)
    await env.start(q)


# ----------------------------------------------------------------------------
# Register bus
# ----------------------------------------------------------------------------
@cocotb.test()
async def register_access_rules(dut):
    env = Environment(dut, seed=11)
    await env.begin()
    assert await env.read_register(0x1000) == (0x524E4943, 0)
    assert await env.read_register(0x1004) == (0x00010000, 0)
    await env.write_register(0x1010, 0xDEADBEEF)
    assert await env.read_register(0x1010) == (0xDEADBEEF, 0)

    # window bits that are not defined read back as zero
    await env.write_register(0x0020, 0xFFFFFFFF)
    assert await env.read_register(0x0020) == (0xFFFFFFE0, 0)
    await env.write_register(0x0030, 0xFFFFFFFF)
    assert await env.read_register(0x0030) == (0x7F, 0)
    await env.write_register(0x0838, 0x1234)
    assert await env.read_register(0x0838) == (0, 1)

    # START is write-only, QUEUE_STATUS read-only, holes are unmapped
    assert await env.read_register(0x003C) == (0, 1)
    dropped = (await env.read_register(0x1014))[0]
    await env.write_register(0x0028, 5)
    await env.write_register(0x1000, 5)
    await env.write_register(0x5000, 5)
    await env.write_register(0x3FFC, 5)
    assert (await env.read_register(0x1014))[0] == dropped + 4
    assert await env.read_register(0x5000) == (0, 1)
    assert await env.read_register(0x10F0) == (0, 1)

    # defaults of the port registers
    assert await env.read_register(0x1200) == (0x0, 0)
    assert await env.read_register(0x1204) == (0x0200, 0)
    assert await env.read_register(0x1244) == (0x0200, 0)
    assert await env.read_register(0x1240) == (0x1, 0)
    assert await env.read_register(0x1214) == (7, 0)
    assert await env.read_register(0x1218) == (8, 0)
    assert await env.read_register(0x1210) == (977, 0)
    assert await env.read_register(0x1118) == (732, 0)
    assert await env.read_register(0x1108) == (3, 0)
    dut.link_down_cause.value = 0x9
    await env.cycles(2)
    assert await env.read_register(0x1100) == (0x901, 0)

    # MDIO and flash registers go to the management unit, one access at a time
    dropped = (await env.read_register(0x1014))[0]
    assert await env.read_register(0x1308) == (0xA5000008, 0)
    await env.write_register(0x1344, 0x1234)
    assert await env.read_register(0x137C) == (0, 1)
    await env.write_register(0x137C, 1)
    assert (await env.read_register(0x1014))[0] == dropped + 1
    assert env.mgmt_accesses == [(0, 0x08, 0), (1, 0x44, 0x1234), (0, 0x7C, 0), (1, 0x7C, 1)]

    # soft reset bits are one register seen at two addresses
    await env.write_register(0x1008, 0x5)
    assert await env.read_register(0x1208) == (1, 0)
    assert await env.read_register(0x1248) == (0, 0)
    await env.write_register(0x1248, 1)
    assert await env.read_register(0x1008) == (0x7, 0)

    # receive counters of a port in reset complete with an error, core registers do not
    dut.port_rx_reset.value = 0x2
    await env.cycles(3)
    count = len(env.counter_accesses)
    assert await env.read_register(0x3180) == (0, 1)
    assert len(env.counter_accesses) == count
    assert await env.read_register(0x3080) == (0xC0001080, 0)
    await env.write_register(0x2010, 7)
    await env.cycles(20)
    assert env.counter_accesses[-2:] == [(0, 0x1080, 0), (1, 0x0010, 7)]
    assert await env.read_register(0x124C) == (0x2, 0)
    dut.port_rx_reset.value = 0

    # a read right behind a write to the same address returns the new value
    await env.write_register(0x0044, 0x12345678)
    assert await env.read_register(0x0044) == (0x12345678, 0)

    # reset state of a queue
    status = await env.queue_status(5)
    assert status == {"running": 0, "pending": 0, "stopped": 0, "rejected": 0,
                      "code": 0, "generation": 0}
    assert env.reg_dones > 30


# ----------------------------------------------------------------------------
# Normal operation
# ----------------------------------------------------------------------------
@cocotb.test()
async def single_queue_chain(dut):
    env = Environment(dut, seed=21)
    await env.begin()
    q = 0
    a, b = table_address(q, 0), table_address(q, 1)
    first = work_request(env, 5000, 1, sizes=[1000, 3000, 1000])
    second = work_request(env, 100, 5)
    third = work_request(env, 300, 7, sizes=[200, 100])
    table_a = first + second + [link(third[0], b, 3)]
    table_b = third[1:] + work_request(env, 64, 9, sizes=[64])
    write_table(env.memory, a, table_a)
    write_table(env.memory, b, table_b)
    walk = reference_walk(env.memory, a, 0, len(table_a) - 1, 0b01)
    await start_plan(env, q, [(a, 0, len(table_a) - 1)], 0, len(table_a) - 1, 0b01)
    await run_queue_checks(env, [{"queue": q, "walks": [walk],
                                  "tables": [(a, 0, len(table_a) - 1), (b, 0, 3)]}])
    status = await env.queue_status(q)
    assert status["generation"] == 1


@cocotb.test()
async def many_queues_random(dut):
    env = Environment(dut, seed=31, cut="random")
    await env.begin()
    plans = []
    for q in (0, 3, 7, 15):
        tables = []
        descs = []
        desc_id = 0
        for n in range(env.random.randint(2, 5)):
            descs += work_request(env, env.random.randint(1, 9000), desc_id)
            desc_id = len(descs)
        # split into linked tables of random size
        cut_points = sorted(env.random.sample(range(1, len(descs)), min(2, len(descs) - 1)))
        pieces = [descs[i:j] for i, j in zip([0] + cut_points, cut_points + [len(descs)])]
        bases = [table_address(q, n) + 32 * env.random.randrange(16) for n in range(len(pieces))]
        controls = [env.random.randrange(4) for _ in pieces]
        for n, piece in enumerate(pieces):
            piece = list(piece)
            if n + 1 < len(pieces):
                piece[-1] = link(piece[-1], bases[n + 1], len(pieces[n + 1]) - 1,
                                 done_all=controls[n + 1] & 1,
                                 no_interrupt=bool(controls[n + 1] & 2))
            write_table(env.memory, bases[n], piece)
            tables.append((bases[n], 0, len(piece) - 1))
        walk = reference_walk(env.memory, bases[0], 0, len(pieces[0]) - 1, controls[0])
        assert walk["error"] is None
        await env.setup_queue(q, bases[0], 0, len(pieces[0]) - 1, controls[0],
                              interrupt_address(q), 0x1000 + q)
        plans.append({"queue": q, "walks": [walk], "tables": tables})
    for plan in plans:
        await env.start(plan["queue"])
    await run_queue_checks(env, plans)


# ----------------------------------------------------------------------------
# Descriptor errors
# ----------------------------------------------------------------------------
@cocotb.test()
async def descriptor_errors(dut):
    env = Environment(dut, seed=41)
    await env.begin()
    plans = []

    def good(n):
        return work_request(env, 700, n, sizes=[300, 400])

    cases = {
        1: good(0) + [descriptor(src=0x100, length=64, header=True, desc_id=9, magic=0xBEEF)],
        2: good(0) + [descriptor(length=64, header=True, desc_id=9), descriptor(src=0x4000,
                                                                               length=0, desc_id=10)],
        3: good(0) + [descriptor(length=64, header=True, desc_id=9),
                      descriptor(src=0x4000, length=65, desc_id=10)],
        4: good(0) + [descriptor(src=0x4000, length=65, desc_id=11)],
        5: good(0) + [descriptor(length=64, header=True, desc_id=9),
                      descriptor(length=64, header=True, desc_id=10)],
        6: good(0) + [descriptor(length=64, header=True, desc_id=9),
                      descriptor(src=0x5000, length=32, desc_id=10)],
    }
    expect_codes = {1: BAD_MAGIC, 2: ZERO_LENGTH, 3: LENGTH_MISMATCH, 4: MISSING_HEADER,
                    5: LENGTH_MISMATCH, 6: LENGTH_MISMATCH}
    for q, descs in cases.items():
        base = table_address(q, 0)
        write_table(env.memory, base, descs)
        walk = reference_walk(env.memory, base, 0, len(descs) - 1, 0b01)
        assert walk["error"] and walk["error"][0] == expect_codes[q], (q, walk["error"])
        await env.setup_queue(q, base, 0, len(descs) - 1, 0b01, interrupt_address(q), 0x1000 + q)
        plans.append({"queue": q, "walks": [walk], "tables": [(base, 0, len(descs) - 1)]})

    # a descriptor read that completes with an error status
    q = 8
    base, broken = table_address(q, 0), table_address(q, 1)
    descs = good(0)
    descs[-1] = link(descs[-1], broken, 4)
    write_table(env.memory, base, descs)
    write_table(env.memory, broken, good(3))
    env.error_ranges.append((broken + 0x200, broken + 0x200 + 32 * 5))
    walk = reference_walk(env.memory, base, 0, 2, 0b00, env.error_ranges)
    assert walk["error"][0] == DESC_READ_ERROR
    await env.setup_queue(q, base, 0, 2, 0b00, interrupt_address(q), 0x1000 + q)
    plans.append({"queue": q, "walks": [walk], "tables": [(base, 0, 2), (broken, 0, 4)]})

    # a link to a table that is not 32-byte aligned
    q = 9
    base = table_address(q, 0)
    descs = good(0)
    descs[-1] = link(descs[-1], table_address(q, 1) + 4, 2)
    write_table(env.memory, base, descs)
    walk = reference_walk(env.memory, base, 0, 2, 0b01)
    assert walk["error"][0] == BAD_POINTER
    await env.setup_queue(q, base, 0, 2, 0b01, interrupt_address(q), 0x1000 + q)
    plans.append({"queue": q, "walks": [walk], "tables": [(base, 0, 2)]})

    for plan in plans:
        await env.start(plan["queue"])
    await run_queue_checks(env, plans)

    # LAST_PTR below FIRST_PTR stops the queue at START with no status entry
    q = 10
    await env.setup_queue(q, table_address(q, 0), 5, 2, 0b01, interrupt_address(q), 0x1000 + q)
    await env.start(q)
    await env.cycles(20)
    status = await env.queue_status(q)
    assert status["stopped"] == 1 and status["code"] == BAD_POINTER, status


@cocotb.test()
async def error_inside_frame(dut):
    """The frame in progress is closed at once and cancelled by its label and epoch while the
    frames wholly before the fault are still unacknowledged, and those frames are sent."""
    env = Environment(dut, seed=51, frame_delay=(1500, 2500))
    await env.begin()
    q = 2
    base = table_address(q, 0)
    descs = work_request(env, 9000, 0, sizes=[3000] * 3)
    descs += [descriptor(dest=0x9000, length=6000, header=True, desc_id=4),
              descriptor(src=0x2000_0003, length=1500, desc_id=5),
              descriptor(src=0x2100_0000, length=1000, desc_id=6),
              descriptor(src=0x2200_0000, length=0, desc_id=7)]
    write_table(env.memory, base, descs)
    walk = reference_walk(env.memory, base, 0, 7, 0b01)
    assert walk["error"][0] == ZERO_LENGTH
    assert walk["commands"][-1] == (0x2100_0000, 1, 2500, 2501)
    await env.setup_queue(q, base, 0, 7, 0b01, interrupt_address(q), 0x1000 + q)
    await env.start(q)

    # the fault is found while the frames of the first work request are unacknowledged
    for _ in range(20000):
        await env.cycles(1)
        if value(dut.port0.engine.error_pending):
            break
    assert sum(f["queue"] == q for f in env.frames) >= 2, "earlier frames already acknowledged"
    await run_queue_checks(env, [{"queue": q, "walks": [walk], "tables": [(base, 0, 7)]}])
    assert env.completed(q, 0, 2) == {0}
    assert [f["number"] for f in env.dropped] == [3], env.dropped
    assert [f["number"] for f in env.cancelled] == [3], env.cancelled
    assert value(dut.queue_replay_epoch) >> (4 * q) & 15 == 0


# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------
@cocotb.test()
async def chain_loops(dut):
    env = Environment(dut, seed=61)
    await env.begin()
    plans = []

    def chain(q, order, loop_to):
        """Tables visited in order, the last one linking to loop_to (or ending)."""
        bases = [table_address(q, n) for n in range(max(order) + 1)]
        tables = []
        for position, n in enumerate(order):
            descs = work_request(env, 200, 2 * n, sizes=[200])
            if position + 1 < len(order):
                descs[-1] = link(descs[-1], bases[order[position + 1]], 1, done_all=True)
            elif loop_to is not None:
                descs[-1] = link(descs[-1], bases[loop_to], 1, done_all=True)
            write_table(env.memory, bases[n], descs)
            tables.append((bases[n], 0, 1))
        return bases, tables

    # self loop, loop to the first table, loop to a later table, and a long distinct chain
    layouts = {0: ([0], 0), 1: ([0, 1, 2], 0), 4: ([0, 1, 2, 3, 4], 2),
               5: (list(range(12)), None)}
    for q, (order, loop_to) in layouts.items():
        bases, tables = chain(q, order, loop_to)
        walk = reference_walk(env.memory, bases[0], 0, 1, 0b01)
        if loop_to is None:
            assert walk["error"] is None
        else:
            assert walk["error"][0] == CHAIN_LOOP
            m = loop_to
            loop = len(order) - loop_to
            hops = len(walk["work_requests"]) + 1
            assert hops <= 2 * max(m, loop) + loop, (q, hops)
        await env.setup_queue(q, bases[0], 0, 1, 0b01, interrupt_address(q), 0x1000 + q)
        plans.append({"queue": q, "walks": [walk], "tables": tables})
    for plan in plans:
        await env.start(plan["queue"])
    await run_queue_checks(env, plans)

    # two tables reused as a ring, each pass restarted by START, never a loop
    env.reads.clear()
    q = 6
    a, b = table_address(q, 0), table_address(q, 1)
    walks = []
    next_id = 0
    for rounds in range(4):
        first = work_request(env, 300, next_id, sizes=[300])
        first[-1] = link(first[-1], b, 1, done_all=True)
        write_table(env.memory, a, first)
        write_table(env.memory, b, work_request(env, 200, next_id + 2, sizes=[200]))
        walk = reference_walk(env.memory, a, 0, 1, 0b01)
        assert walk["error"] is None
        walks.append(walk)
        await env.setup_queue(q, a, 0, 1, 0b01, interrupt_address(q), 0x1000 + q)
        await env.start(q)
        await env.wait_quiet()
        next_id += 4
    await run_queue_checks(env, [{"queue": q, "walks": walks, "tables": [(a, 0, 1), (b, 0, 1)]}])


@cocotb.test()
async def walk_errors_after_transfer(dut):
    """CHAIN_LOOP and BAD_POINTER follow the linking descriptor's own transfer (8.2)."""
    env = Environment(dut, seed=65)
    await env.begin()
    plans = []

    # q1: a gather inside a frame links back to its own table: the transfer is made, the
    # open frame is closed by the filler and the entry has DONE clear
    q = 1
    base = table_address(q, 0)
    descs = [descriptor(dest=0x9000, length=6000, header=True, desc_id=0),
             descriptor(src=0x2000_0000, length=3000, desc_id=1, next_valid=True,
                        next_table=base, next_last=1)]
    write_table(env.memory, base, descs)
    walk = reference_walk(env.memory, base, 0, 1, 0b00)
    assert walk["error"][:1] == (CHAIN_LOOP,) and walk["error"][5] is False
    assert walk["commands"] == [(0x2000_0000, 3000, 0, 6000), (0x2000_0000, 1, 3000, 3001)]
    await env.setup_queue(q, base, 0, 1, 0b00, interrupt_address(q), 0x1000 + q)
    plans.append({"queue": q, "walks": [walk], "tables": [(base, 0, 1)]})

    # q2: a header links to a misaligned table after one whole work request
    q = 2
    base = table_address(q, 0)
    descs = work_request(env, 700, 0, sizes=[700])
    descs.append(descriptor(dest=0x9000, length=500, header=True, desc_id=2, next_valid=True,
                            next_table=base + 0x2008, next_last=0))
    write_table(env.memory, base, descs)
    walk = reference_walk(env.memory, base, 0, 2, 0b01)
    assert walk["error"] == (BAD_POINTER, base, 2, 2, 0b01, False)
    await env.setup_queue(q, base, 0, 2, 0b01, interrupt_address(q), 0x1000 + q)
    plans.append({"queue": q, "walks": [walk], "tables": [(base, 0, 2)]})

    # q3: a gather that ends a frame but not its message links past LAST_PTR 127
    q = 3
    base = table_address(q, 0)
    descs = [descriptor(dest=0x9000, length=8192, header=True, desc_id=0),
             descriptor(src=0x2300_0000, length=4096, desc_id=1, next_valid=True,
                        next_table=table_address(q, 1), next_last=200)]
    write_table(env.memory, base, descs)
    walk = reference_walk(env.memory, base, 0, 1, 0b01)
    assert walk["error"] == (BAD_POINTER, base, 1, 1, 0b01, False)
    assert len(walk["commands"]) == 1
    await env.setup_queue(q, base, 0, 1, 0b01, interrupt_address(q), 0x1000 + q)
    plans.append({"queue": q, "walks": [walk], "tables": [(base, 0, 1)]})

    # q4: the link ends its work request: DONE entry, then DONE and ERROR in a second write
    q = 4
    base = table_address(q, 0)
    descs = work_request(env, 5000, 0, sizes=[2000, 3000])
    descs[-1] = link(descs[-1], base + 0x10, 1)
    write_table(env.memory, base, descs)
    walk = reference_walk(env.memory, base, 0, 2, 0b00)
    assert walk["error"] == (BAD_POINTER, base, 2, 2, 0b00, True)
    await env.setup_queue(q, base, 0, 2, 0b00, interrupt_address(q), 0x1000 + q)
    plans.append({"queue": q, "walks": [walk], "tables": [(base, 0, 2)]})

    for plan in plans:
        await env.start(plan["queue"])
    await run_queue_checks(env, plans)
    assert value(dut.queue_replay_epoch) >> 4 & 15 == 1
    assert value(dut.queue_replay_epoch) >> 12 & 15 == 0


@cocotb.test()
async def frame_errors(dut):
    """frame_done errors: earlier work requests complete, the error entry goes to the header
    of the failed one, and an earlier failure reported later replaces the error (8.2)."""
    env = Environment(dut, seed=67, frame_delay=(1500, 2000))
    await env.begin()
    # queue: (frame errors by frame number, index of the failed work request, code)
    cases = {1: ({3: READ_ERROR}, 1, READ_ERROR),
             2: ({2: RETRY_LIMIT}, 1, RETRY_LIMIT),
             3: ({5: PARITY, 1: RETRY_LIMIT}, 0, RETRY_LIMIT),
             4: ({0: READ_ERROR}, 0, READ_ERROR)}
    walks = {}
    for q, (errors, failed, code) in cases.items():
        base = table_address(q, 0)
        descs = []
        for n in range(4):
            descs += work_request(env, 5000, len(descs), sizes=[2500, 2500])
        write_table(env.memory, base, descs)
        control = 0b01 if q != 2 else 0b11
        walks[q] = reference_walk(env.memory, base, 0, len(descs) - 1, control)
        env.frame_errors[q] = errors
        await env.setup_queue(q, base, 0, len(descs) - 1, control, interrupt_address(q),
                              0x1000 + q)
    for q in cases:
        await env.start(q)
    await env.wait_quiet()
    assert env.protocol_errors == 0
    for q, (errors, failed, code) in cases.items():
        walk = walks[q]
        header = walk["work_requests"][failed]["descs"][0]
        base, index, desc_id, ctl, _ = header
        done = env.completed(q, 0, len(walk["work_requests"]))
        assert done == set(range(failed)), (q, done)
        expect = expected_writes(walk["work_requests"], done, (code, base, index, desc_id, ctl,
                                 False), interrupt_address(q), 0x1000 + q)
        lo = TABLE_REGION + q * 0x100_0000
        got = env.writes_in(lo, lo + 0x100_0000, extra=(interrupt_address(q),))
        assert got == expect, f"queue {q}\n got {[(hex(a), hex(d)) for a, d in got]}\n" \
                              f" exp {[(hex(a), hex(d)) for a, d in expect]}"
        status = await env.queue_status(q)
        assert status["stopped"] == 1 and status["code"] == code, (q, status)
        assert env.commands[q] == walk["commands"][:len(env.commands[q])]

    # a stopped queue restarts with a new generation
    q = 1
    base = table_address(q, 1)
    write_table(env.memory, base, work_request(env, 3000, 40, sizes=[3000]))
    env.writes.clear()
    env.frame_errors[q] = {}
    await env.setup_queue(q, base, 0, 1, 0b01, interrupt_address(q), 0x1000 + q)
    await env.start(q)
    await env.wait_quiet()
    status = await env.queue_status(q)
    assert status["stopped"] == 0 and status["code"] == 0 and status["generation"] == 2, status
    assert len(env.writes_in(base, base + 0x200)) == 2


# ----------------------------------------------------------------------------
# START, pending doorbell and rejection
# ----------------------------------------------------------------------------
@cocotb.test()
async def start_pending_reject(dut):
    env = Environment(dut, seed=71, frame_delay=(200, 400))
    await env.begin()
    q = 4
    a, b, c = table_address(q, 0), table_address(q, 1), table_address(q, 2)
    write_table(env.memory, a, work_request(env, 20000, 0, sizes=[4000] * 5))
    write_table(env.memory, b, work_request(env, 3000, 10, sizes=[1000] * 3))
    write_table(env.memory, c, work_request(env, 100, 20, sizes=[100]))
    walks = [reference_walk(env.memory, t, 0, last, 0b01) for t, last in ((a, 5), (b, 3))]
    await env.setup_queue(q, a, 0, 5, 0b01, interrupt_address(q), 0x1000 + q)
    await env.start(q)
    status = await env.queue_status(q)
    assert status["running"] == 1 and status["pending"] == 0

    # the second START is held, the third is rejected and leaves the held window alone
    await env.setup_queue(q, b, 0, 3, 0b01, interrupt_address(q), 0x1000 + q)
    await env.start(q)
    status = await env.queue_status(q)
    assert status["running"] == 1 and status["pending"] == 1 and status["rejected"] == 0
    await env.setup_queue(q, c, 0, 1, 0b01, interrupt_address(q), 0x1000 + q)
    await env.start(q)
    status = await env.queue_status(q)
    assert status["pending"] == 1 and status["rejected"] == 1
    assert (await env.read_register(0x121C))[0] == 1

    # a window write while running changes nothing until the next START
    await env.write_register(q * 0x20 + 0x10, 0)
    await run_queue_checks(env, [{"queue": q, "walks": walks,
                                  "tables": [(a, 0, 5), (b, 0, 3)]}])
    status = await env.queue_status(q)
    assert status["rejected"] == 1 and status["generation"] == 1

    # an accepted START clears START_REJECTED
    await env.setup_queue(q, c, 0, 1, 0b01, interrupt_address(q), 0x1000 + q)
    await env.start(q)
    await env.wait_quiet()
    status = await env.queue_status(q)
    assert status["rejected"] == 0 and status["generation"] == 1


# ----------------------------------------------------------------------------
# Link down
# ----------------------------------------------------------------------------
@cocotb.test()
async def fence_and_restart(dut):
    env = Environment(dut, seed=81, host_delay=(200, 400), frame_delay=(100, 300))
    await env.begin()
    queues = (1, 2, 3)
    for q in queues:
        base = table_address(q, 0)
        descs = []
        for n in range(4):
            descs += work_request(env, 9000, len(descs), sizes=[3000] * 3)
        write_table(env.memory, base, descs)
        await env.setup_queue(q, base, 0, len(descs) - 1, 0b01, interrupt_address(q), 0x1000 + q)
    for q in queues:
        await env.start(q)
    await env.cycles(1500)
    assert value(dut.port0.engine.running) != 0

    # a queue whose walk has ended still shows RUNNING while its frame is unacknowledged,
    # and the fence stops it as well
    ended = 4
    base = table_address(ended, 0)
    write_table(env.memory, base, work_request(env, 300, 0, sizes=[300]))
    await env.setup_queue(ended, base, 0, 1, 0b01, interrupt_address(ended), 0x1000 + ended)
    await env.start(ended)
    for _ in range(5000):
        await env.cycles(1)
        if env.commands[ended] and not value(dut.port0.engine.running) >> ended & 1:
            break
    assert any(f["queue"] == ended for f in env.frames), "frame of the ended walk not in flight"
    assert (await env.queue_status(ended))["running"] == 1
    queues = queues + (ended,)

    # link down in mid-traffic
    await env.cycles(1)
    dut.link_up.value = 0
    dut.link_down.value = 1
    await env.cycles(1)
    dut.link_down.value = 0
    dut.link_epoch.value = 1
    writes_before = len(env.writes)
    reads_before = len(env.reads)
    for _ in range(50):
        await env.cycles(1)
        if value(dut.fence_done):
            break
    assert value(dut.fence_done) == 1
    await env.cycles(3000)
    assert len(env.writes) == writes_before and len(env.reads) == reads_before
    assert value(dut.host_request_valid) == 0

    dut.link_up.value = 1
    await env.cycles(10)
    for q in queues:
        status = await env.queue_status(q)
        assert status["stopped"] == 1 and status["code"] == LINK_DOWN, status
        assert status["generation"] == 1

    # restart one queue on a fresh table: a new generation, no stale completion counted
    q = 2
    base = table_address(q, 3)
    write_table(env.memory, base, work_request(env, 5000, 50, sizes=[2500, 2500]))
    env.writes.clear()
    env.commands[q].clear()
    await env.setup_queue(q, base, 0, 2, 0b01, interrupt_address(q), 0x1000 + q)
    await env.start(q)
    await env.wait_quiet()
    assert env.protocol_errors == 0
    status = await env.queue_status(q)
    assert status["stopped"] == 0 and status["generation"] == 2, status
    walk = reference_walk(env.memory, base, 0, 2, 0b01)
    assert env.commands[q] == walk["commands"]
    writes = env.writes_in(base, base + 0x200, extra=(interrupt_address(q),))
    assert writes == expected_writes(walk["work_requests"], {0}, None, interrupt_address(q),
                                     0x1000 + q)


async def fence_with_start(env, epoch):
    """Pulses link_down in the cycle in which port 0 takes a START."""
    from cocotb.triggers import FallingEdge
    dut = env.dut
    while True:
        await FallingEdge(dut.clk)
        if value(dut.start_valid) & 1 and value(dut.start_ready) & 1:
            break
    dut.link_up.value = 0
    dut.link_down.value = 1
    await FallingEdge(dut.clk)
    dut.link_down.value = 0
    dut.link_epoch.value = epoch


@cocotb.test()
async def start_in_fence_cycle(dut):
    """A START taken in the cycle of a link down is rejected or reads LINK_DOWN."""
    env = Environment(dut, seed=87, frame_delay=(200, 400))
    await env.begin()

    # idle queue: fenced with its START
    q = 6
    base = table_address(q, 0)
    write_table(env.memory, base, work_request(env, 2000, 0, sizes=[1000, 1000]))
    await env.setup_queue(q, base, 0, 2, 0b01, interrupt_address(q), 0x1000 + q)
    fence = cocotb.start_soon(fence_with_start(env, 1))
    await env.start(q)
    await fence
    status = await env.queue_status(q)
    assert (status["running"], status["pending"], status["stopped"], status["rejected"],
            status["code"]) == (0, 0, 1, 0, LINK_DOWN), status
    await env.cycles(100)
    assert value(dut.fence_done) == 1
    dut.link_up.value = 1
    await env.cycles(10)

    # pending queue: the third START is rejected, and the queue reads LINK_DOWN
    q = 9
    a, b = table_address(q, 0), table_address(q, 1)
    write_table(env.memory, a, work_request(env, 40000, 0, sizes=[4000] * 10))
    write_table(env.memory, b, work_request(env, 1000, 20, sizes=[1000]))
    await env.setup_queue(q, a, 0, 10, 0b01, interrupt_address(q), 0x1000 + q)
    await env.start(q)
    await env.setup_queue(q, b, 0, 1, 0b01, interrupt_address(q), 0x1000 + q)
    await env.start(q)
    assert (await env.queue_status(q))["pending"] == 1
    fence = cocotb.start_soon(fence_with_start(env, 2))
    await env.start(q)
    await fence
    await env.cycles(100)
    status = await env.queue_status(q)
    assert (status["running"], status["pending"], status["stopped"], status["rejected"],
            status["code"]) == (0, 0, 1, 1, LINK_DOWN), status
    dut.link_up.value = 1
    await env.cycles(10)

    # both queues start again, queue 6 in its first generation, since its fenced START
    # never ran, and queue 9 in a new one
    restarts = ((6, table_address(6, 0), 2, 1), (9, table_address(9, 1), 1, 2))
    for q, base, last, _ in restarts:
        env.commands[q].clear()
        await env.setup_queue(q, base, 0, last, 0b01, interrupt_address(q), 0x1000 + q)
        await env.start(q)
    await env.wait_quiet()
    for q, base, last, generation in restarts:
        status = await env.queue_status(q)
        assert status["stopped"] == 0 and status["generation"] == generation, (q, status)
        assert env.commands[q] == reference_walk(env.memory, base, 0, last, 0b01)["commands"]


# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------
@cocotb.test()
async def fast_completion(dut):
    """frame_done may arrive before the engine has handled the frame's last response."""
    env = Environment(dut, seed=91, cut="64", host_delay=(5, 20), frame_delay=(0, 3),
                      ready_rate=1.0)
    await env.begin()
    plans = []
    for q in (1, 2, 9):
        base = table_address(q, 0)
        descs = []
        for n in range(3):
            descs += work_request(env, env.random.randint(100, 9000), len(descs))
        write_table(env.memory, base, descs)
        walk = reference_walk(env.memory, base, 0, len(descs) - 1, 0b01)
        await env.setup_queue(q, base, 0, len(descs) - 1, 0b01, interrupt_address(q), 0x1000 + q)
        plans.append({"queue": q, "walks": [walk], "tables": [(base, 0, len(descs) - 1)]})
    for plan in plans:
        await env.start(plan["queue"])
    await run_queue_checks(env, plans)


@cocotb.test()
async def status_before_later_reads(dut):
    """The status of a work request waits only for its own reads (7.5): with every data
    read out for 600 cycles and frames reported after 20 to 40, the entries of a work
    request are written while the reads of the next one are still out."""
    env = Environment(dut, seed=97, host_delay=(5, 10), frame_delay=(20, 40), ready_rate=1.0)
    await env.begin()
    env.data_delay = 600
    q = 4
    base = table_address(q, 0)
    descs = []
    for n in range(6):
        descs += work_request(env, 3000, len(descs), sizes=[250] * 12)
    write_table(env.memory, base, descs)
    walk = reference_walk(env.memory, base, 0, len(descs) - 1, 0b01)
    await env.setup_queue(q, base, 0, len(descs) - 1, 0b01, interrupt_address(q), 0x1000 + q)
    await env.start(q)
    await run_queue_checks(env, [{"queue": q, "walks": [walk], "tables": [(base, 0, len(descs) - 1)]}])
    check_status_after_reads(env, q, walk)

    # work requests whose entries were written while a read of the next one was out
    owner = {}
    for k, wr in enumerate(walk["work_requests"]):
        for table, index, desc_id, ctl, last in wr["descs"]:
            owner[table + 4 * index] = k
    early = set()
    for address, data, cycle in env.writes:
        k = owner.get(address)
        if k is not None and any(r["queue"] == q and r["request_id"] == k + 1 and
                                 r["issued"] < cycle and r["returned"] > cycle
                                 for r in env.data_reads):
            early.add(k)
    first_write = {}
    for address, data, cycle in env.writes:
        k = owner.get(address)
        if k is not None:
            first_write.setdefault(k, cycle)
    last_return = {}
    for r in env.data_reads:
        if r["queue"] == q:
            last_return[r["request_id"]] = max(last_return.get(r["request_id"], 0), r["returned"])
    assert len(early) >= 3, f"entries written ahead of the next work request's reads: {early}, " \
        f"first entry {first_write}, last return {last_return}"


@cocotb.test()
async def restart_while_draining(dut):
    """A START written while a descriptor error between frames holds the queue for its
    earlier frames is held as pending and discarded when the queue stops at the error
    (8.2, 8.4). A later START runs the held chain in a new generation."""
    env = Environment(dut, seed=101, frame_delay=(1500, 2000))
    await env.begin()
    q = 3
    a, b = table_address(q, 0), table_address(q, 1)
    first = work_request(env, 6000, 0, sizes=[3000, 3000])
    first += [descriptor(length=64, header=True, desc_id=9, magic=0x1234)]
    write_table(env.memory, a, first)
    second = work_request(env, 500, 20, sizes=[500])
    write_table(env.memory, b, second)
    walks = [reference_walk(env.memory, a, 0, 3, 0b01), reference_walk(env.memory, b, 0, 1, 0b01)]
    assert walks[0]["error"] == (BAD_MAGIC, a, 3, 9, 0b01, False)
    assert len(frame_starts(walks[0]["commands"])) == 2
    await env.setup_queue(q, a, 0, 3, 0b01, interrupt_address(q), 0x1000 + q)
    await env.start(q)

    # A fault between frames commands nothing, so the walk reaching it is seen only on
    # error_pending. Both frames before it must still be unreported at that point.
    for _ in range(20000):
        await env.cycles(1)
        if value(dut.port0.engine.error_pending):
            break
    assert value(dut.port0.engine.error_pending), "the walk never reached the bad descriptor"
    assert env.commands[q] == walks[0]["commands"], env.commands[q]
    in_flight = [f["number"] for f in env.frames if f["queue"] == q]
    assert in_flight == [0, 1] and not env.frame_done, \
        f"earlier frames not in flight at the fault: {in_flight}, reported {env.frame_done}"

    # held: the queue runs on, and the new START becomes the pending doorbell
    await env.setup_queue(q, b, 0, 1, 0b01, interrupt_address(q), 0x1000 + q)
    await env.start(q)
    status = await env.queue_status(q)
    assert status == {"running": 1, "pending": 1, "stopped": 0, "rejected": 0, "code": 0,
                      "generation": 1}, status
    assert not env.frame_done, "the hold ended before the START was checked"
    assert not env.writes, [(hex(address), hex(data)) for address, data, _ in env.writes]

    # once both frames are reported the queue writes the entries of the first work request,
    # the BAD_MAGIC entry and its interrupt, then stops and drops the doorbell
    await env.wait_quiet()
    taken = [hex(address) for _, address, _, _ in env.reads if b <= address < b + 0x400]
    assert not taken and env.commands[q] == walks[0]["commands"], \
        f"the discarded doorbell was taken: reads {taken}, " \
        f"commands {env.commands[q][len(walks[0]['commands']):]}"
    await run_queue_checks(env, [{"queue": q, "walks": walks[:1], "tables": [(a, 0, 3)]}])
    assert env.completed(q, 0, 1) == {0}
    assert not env.dropped, env.dropped
    status = await env.queue_status(q)
    assert status == {"running": 0, "pending": 0, "stopped": 1, "rejected": 0,
                      "code": BAD_MAGIC, "generation": 1}, status

    # the window registers still hold the second chain, and a new START runs it
    await env.start(q)
    await run_queue_checks(env, [{"queue": q, "walks": walks,
                                  "tables": [(a, 0, 3), (b, 0, 1)]}])
    status = await env.queue_status(q)
    assert status == {"running": 0, "pending": 0, "stopped": 0, "rejected": 0, "code": 0,
                      "generation": 2}, status


@cocotb.test()
async def window_limit(dut):
    """No queue has more than WINDOW frames unacknowledged."""
    env = Environment(dut, seed=111, frame_delay=(400, 600))
    await env.begin()
    await env.write_register(0x1218, 2)
    env.window = 2
    plans = []
    for q in (0, 5):
        base = table_address(q, 0)
        descs = []
        for n in range(3):
            descs += work_request(env, 9000, len(descs), sizes=[3000] * 3)
        write_table(env.memory, base, descs)
        walk = reference_walk(env.memory, base, 0, len(descs) - 1, 0b01)
        await env.setup_queue(q, base, 0, len(descs) - 1, 0b01, interrupt_address(q), 0x1000 + q)
        plans.append({"queue": q, "walks": [walk], "tables": [(base, 0, len(descs) - 1)]})
    for plan in plans:
        await env.start(plan["queue"])
    await run_queue_checks(env, plans)


# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
@cocotb.test()
async def core_reset(dut):
    """A core reset keeps the generations and stops the queues that were active (3.2, 7.6)."""
    env = Environment(dut, seed=121)
    await env.begin()
    done_q, active_q, idle_q = 2, 6, 9
    base = table_address(done_q, 0)
    write_table(env.memory, base, work_request(env, 3000, 0, sizes=[1000, 2000]))
    await start_plan(env, done_q, [(base, 0, 2)], 0, 2, 0b01)
    await env.wait_quiet()
    assert (await env.queue_status(done_q))["generation"] == 1

    # with the link up but no fetch possible the queue stays running, and a second START
    # leaves it pending
    dut.link_up.value = 0
    base = table_address(active_q, 0)
    write_table(env.memory, base, work_request(env, 3000, 0, sizes=[1000, 2000]))
    await start_plan(env, active_q, [(base, 0, 2)], 0, 2, 0b01)
    await env.start(active_q)
    status = await env.queue_status(active_q)
    assert status["running"] == 1 and status["pending"] == 1, status

    await env.cycles(1)
    dut.reset.value = 1
    await env.cycles(5)
    dut.reset.value = 0
    await env.cycles(1100)
    dut.link_up.value = 1
    assert await env.queue_status(done_q) == {"running": 0, "pending": 0, "stopped": 0,
                                              "rejected": 0, "code": 0, "generation": 1}
    assert await env.queue_status(active_q) == {"running": 0, "pending": 0, "stopped": 1,
                                                "rejected": 0, "code": RESET_CODE,
                                                "generation": 1}
    assert await env.queue_status(idle_q) == {"running": 0, "pending": 0, "stopped": 0,
                                              "rejected": 0, "code": 0, "generation": 0}

    # the first START after the reset opens the next generation, request IDs start again at 0
    env.writes.clear()
    env.frame_done.clear()
    plans = []
    for q in (done_q, active_q, idle_q):
        base = table_address(q, 1)
        descs = work_request(env, 4000, 10, sizes=[2000, 2000])
        write_table(env.memory, base, descs)
        env.commands[q].clear()
        walk = reference_walk(env.memory, base, 0, 2, 0b01)
        await start_plan(env, q, [(base, 0, 2)], 0, 2, 0b01)
        plans.append({"queue": q, "walks": [walk], "tables": [(base, 0, 2)]})
    env.reads.clear()
    await run_queue_checks(env, plans)
    for q, generation in ((done_q, 2), (active_q, 2), (idle_q, 1)):
        assert (await env.queue_status(q))["generation"] == generation

    # a board reset clears the generations as configuration does, even of an active queue
    base = table_address(active_q, 2)
    write_table(env.memory, base, work_request(env, 3000, 0, sizes=[1000, 2000]))
    dut.link_up.value = 0
    await start_plan(env, active_q, [(base, 0, 2)], 0, 2, 0b01)
    assert (await env.queue_status(active_q))["running"] == 1
    await env.board_reset()
    await env.cycles(1100)
    dut.link_up.value = 1
    for q in (done_q, active_q, idle_q):
        assert await env.queue_status(q) == {"running": 0, "pending": 0, "stopped": 0,
                                             "rejected": 0, "code": 0, "generation": 0}, q
    env.commands[done_q].clear()
    env.writes.clear()
    env.reads.clear()
    env.frame_done.clear()
    base = table_address(done_q, 3)
    write_table(env.memory, base, work_request(env, 2000, 0, sizes=[2000]))
    walk = reference_walk(env.memory, base, 0, 1, 0b01)
    await start_plan(env, done_q, [(base, 0, 1)], 0, 1, 0b01)
    await run_queue_checks(env, [{"queue": done_q, "walks": [walk], "tables": [(base, 0, 1)]}])
    assert (await env.queue_status(done_q))["generation"] == 1


# ----------------------------------------------------------------------------
# Replay
# ----------------------------------------------------------------------------
def frame_starts(commands):
    """Index of the first segment command of every frame of a command list."""
    return [i for i, command in enumerate(commands) if command[2] % 4096 == 0]


async def run_replay_checks(env, q, walk, tables, replayed):
    """Every frame reaches the peer once and in order, the commands resume at the replay
    point, and every work request completes."""
    await env.wait_quiet()
    assert env.protocol_errors == 0
    env.check_reads(tables)
    assert [psn for _, queue, psn in env.replays if queue == q] == replayed, env.replays
    reference = walk["commands"]
    delivered = [c for frame in env.delivered.get(q, []) for c in frame["commands"]]
    assert delivered == reference, f"delivered\n {delivered}\n exp {reference}"
    # the commands are the reference up to some point, then again from the replayed frame
    got = env.commands[q]
    start = frame_starts(reference)[replayed[0]]
    resent = len(reference) - start
    assert got[len(got) - resent:] == reference[start:] and \
        got[:len(got) - resent] == reference[:len(got) - resent], f"commands\n {got}"
    count = len(walk["work_requests"])
    done = env.completed(q, 0, count)
    assert done == set(range(count)), done
    lo = TABLE_REGION + q * 0x100_0000
    got_writes = env.writes_in(lo, lo + 0x100_0000, extra=(interrupt_address(q),))
    assert got_writes == expected_writes(walk["work_requests"], done, None, interrupt_address(q),
                                         0x1000 + q)
    status = await env.queue_status(q)
    assert status["running"] == 0 and status["stopped"] == 0 and status["code"] == 0, status
    check_status_after_reads(env, q, walk)


def check_status_after_reads(env, q, walk):
    """No status entry of a work request is written while a read issued for it is out (S2)."""
    owner = {}
    for k, wr in enumerate(walk["work_requests"]):
        for base, index, desc_id, ctl, last in wr["descs"]:
            owner[base + 4 * index] = k
    for address, data, cycle in env.writes:
        k = owner.get(address)
        if k is None:
            continue
        late = [r for r in env.data_reads if r["queue"] == q and r["request_id"] == k and
                r["issued"] < cycle and r["returned"] > cycle]
        assert not late, f"status {address:#x} written at {cycle} while reads {late} were out"


def replay_environment(dut, seed, **options):
    env = Environment(dut, seed=seed, frame_delay=(20, 60), **options)
    env.gbn = True
    return env


@cocotb.test()
async def replay_mid_message(dut):
    """A frame lost inside a message is sent again from its own replay point (7.5)."""
    env = replay_environment(dut, 131)
    await env.begin()
    q = 3
    base = table_address(q, 0)
    descs = []
    for n in range(3):
        descs += work_request(env, 9000, len(descs), sizes=[3000] * 3)
    write_table(env.memory, base, descs)
    walk = reference_walk(env.memory, base, 0, len(descs) - 1, 0b01)
    env.lose = {(q, 4)}
    await start_plan(env, q, [(base, 0, len(descs) - 1)], 0, len(descs) - 1, 0b01)
    await run_replay_checks(env, q, walk, [(base, 0, len(descs) - 1)], [4])
    # the replay resumed inside the second message, not at its header
    assert walk["commands"][frame_starts(walk["commands"])[4]][2] == 4096


@cocotb.test()
async def replay_across_table_link(dut):
    """A replay that follows table links again restores the walker and finds no loop."""
    env = replay_environment(dut, 141)
    await env.begin()
    q = 5
    flat = []
    for n in range(4):
        flat += work_request(env, 6000, len(flat), sizes=[3000, 3000])
    bases = [table_address(q, t) for t in range(len(flat) // 2)]
    tables = []
    for t, base in enumerate(bases):
        pair = flat[2 * t:2 * t + 2]
        if t + 1 < len(bases):
            pair[1] = link(pair[1], bases[t + 1], 1, done_all=True)
        write_table(env.memory, base, pair)
        tables.append((base, 0, 1))
    walk = reference_walk(env.memory, bases[0], 0, 1, 0b01)
    assert walk["error"] is None and len(walk["work_requests"]) == 4
    env.lose = {(q, 3)}
    await start_plan(env, q, [tables[0]], 0, 1, 0b01)
    await run_replay_checks(env, q, walk, tables, [3])


@cocotb.test()
async def replay_ack_during_replay(dut):
    """An ACK that arrives during a replay retires the frames it covers."""
    env = replay_environment(dut, 151)
    await env.begin()
    q = 7
    base = table_address(q, 0)
    descs = []
    for n in range(2):
        descs += work_request(env, 9000, len(descs), sizes=[4500, 4500])
    write_table(env.memory, base, descs)
    walk = reference_walk(env.memory, base, 0, len(descs) - 1, 0b01)
    env.ack_hold = {(q, 1): env.timer + 150}
    env.data_delay = 800
    await start_plan(env, q, [(base, 0, len(descs) - 1)], 0, len(descs) - 1, 0b01)
    await run_replay_checks(env, q, walk, [(base, 0, len(descs) - 1)], [1])
    # the late ACK covered frames that the replay had commanded again
    assert any(f["queue"] == q for f in env.dropped), "no replayed frame was dropped"


@cocotb.test()
async def replay_first_frame(dut):
    """A lost first frame of a message resumes at its first gather, never re-reading the header."""
    env = replay_environment(dut, 161)
    await env.begin()
    q = 9
    base = table_address(q, 0)
    descs = []
    for n in range(3):
        descs += work_request(env, 5000, len(descs), sizes=[2500, 2500])
    write_table(env.memory, base, descs)
    walk = reference_walk(env.memory, base, 0, len(descs) - 1, 0b01)
    env.lose = {(q, 2)}
    await start_plan(env, q, [(base, 0, len(descs) - 1)], 0, len(descs) - 1, 0b01)
    await run_replay_checks(env, q, walk, [(base, 0, len(descs) - 1)], [2])
    assert walk["commands"][frame_starts(walk["commands"])[2]][2] == 0
    # descriptor fetches after the replay start at the first gather of the second message;
    # slot 7 re-reads descriptors for their status entries
    replay_cycle = env.replays[0][0]
    later = [address for tag, address, length, cycle in env.reads
             if cycle > replay_cycle and tag & 63 != 7]
    assert later and later[0] == base + 0x200 + 32 * 4, [hex(a) for a in later]


@cocotb.test()
async def replay_during_error_hold(dut):
    """A frame before a descriptor error is lost while the error holds the next frame open;
    the replay sends it again, and the queue then stops at the error."""
    env = replay_environment(dut, 171)
    await env.begin()
    q = 2
    base = table_address(q, 0)
    descs = work_request(env, 9000, 0, sizes=[3000] * 3)
    descs += [descriptor(dest=0x9000, length=6000, header=True, desc_id=4),
              descriptor(src=0x2000_0003, length=1500, desc_id=5),
              descriptor(src=0x2100_0000, length=1000, desc_id=6),
              descriptor(src=0x2200_0000, length=0, desc_id=7)]
    write_table(env.memory, base, descs)
    walk = reference_walk(env.memory, base, 0, 7, 0b01)
    assert walk["error"][0] == ZERO_LENGTH
    env.lose = {(q, 2)}
    await start_plan(env, q, [(base, 0, 7)], 0, 7, 0b01)
    await env.wait_quiet()
    assert env.protocol_errors == 0
    assert [psn for _, queue, psn in env.replays if queue == q] == [2], env.replays
    first = walk["work_requests"][0]
    delivered = [c for frame in env.delivered.get(q, []) for c in frame["commands"]]
    assert delivered == walk["commands"][:len(walk["commands"]) - 3], delivered
    assert env.completed(q, 0, 2) == {0}
    lo = TABLE_REGION + q * 0x100_0000
    got_writes = env.writes_in(lo, lo + 0x100_0000, extra=(interrupt_address(q),))
    assert got_writes == expected_writes([first], {0}, walk["error"], interrupt_address(q),
                                         0x1000 + q), [(hex(a), hex(d)) for a, d in got_writes]
    status = await env.queue_status(q)
    assert status["stopped"] == 1 and status["code"] == ZERO_LENGTH, status


@cocotb.test()
async def frame_error_after_lost_frame(dut):
    """A READ_ERROR in the second frame of a message while its first frame is lost and no
    frame follows: the timer's replay is served, the lost frame is sent again, and only
    then are the error entry and interrupt written."""
    env = replay_environment(dut, 181)
    await env.begin()
    q = 6
    base = table_address(q, 0)
    descs = work_request(env, 1000, 0, sizes=[1000])
    descs += work_request(env, 6000, len(descs), sizes=[3000, 3000])
    write_table(env.memory, base, descs)
    walk = reference_walk(env.memory, base, 0, len(descs) - 1, 0b01)
    assert walk["error"] is None and len(walk["work_requests"]) == 2
    # frames: 0 completes the first work request, 1 is lost once, 2 aborts
    env.lose = {(q, 1)}
    env.frame_errors[q] = {2: READ_ERROR}
    await start_plan(env, q, [(base, 0, len(descs) - 1)], 0, len(descs) - 1, 0b01)
    await env.wait_quiet()
    assert env.protocol_errors == 0
    assert [psn for _, queue, psn in env.aborted if queue == q] == [2], env.aborted
    assert [psn for _, queue, psn in env.replays if queue == q] == [1], env.replays

    # the peer gets the first message and the first frame of the second, each once
    delivered = [(f["request_id"], f["commands"][0][2]) for f in env.delivered.get(q, [])]
    assert delivered == [(0, 0), (1, 0)], delivered
    assert env.commands[q][:len(walk["commands"])] == walk["commands"]

    failed = walk["work_requests"][1]
    header = failed["descs"][0]
    base_h, index, desc_id, ctl, _ = header
    assert env.completed(q, 0, 2) == {0}
    lo = TABLE_REGION + q * 0x100_0000
    got = env.writes_in(lo, lo + 0x100_0000, extra=(interrupt_address(q),))
    expect = expected_writes(walk["work_requests"], {0}, (READ_ERROR, base_h, index, desc_id,
                             ctl, False), interrupt_address(q), 0x1000 + q)
    assert got == expect, [(hex(a), hex(d)) for a, d in got]

    # nothing of the failed work request is written before the replayed copy is reported
    replayed = [cycle for cycle, queue, number, error in env.report_cycles
                if queue == q and number == 3 and error == 0]
    assert replayed, f"the replayed frame was never reported: {env.report_cycles}"
    late = [(hex(a), cycle) for a, d, cycle in env.writes
            if (a == base_h + 4 * index or a == interrupt_address(q)) and cycle < replayed[0]]
    assert not late, f"written before the replayed frame at {replayed[0]}: {late}"
    status = await env.queue_status(q)
    assert status["stopped"] == 1 and status["code"] == READ_ERROR, status


async def watch_ring(env, q, restores, starts):
    """Records each restore and each work-request start of queue q with the row's
    completion records in use and frames behind, read from the engine."""
    engine = env.dut.port0.engine
    while True:
        await FallingEdge(env.dut.clk)
        if value(engine.queue) != q:
            continue
        state = value(engine.state)
        if state == S_REPLAY_SET and value(engine.restore_ok):
            restores.append((env.cycle, value(engine.c_ring_count), value(engine.restore_behind)))
        elif state == S_FRAME_CHECK and value(engine.judged_header):
            starts.append((env.cycle, value(engine.c_ring_count), value(engine.c_behind),
                           value(engine.c_flags) & 1))


async def full_ring_replay(dut, lost):
    """Queue 10 with twenty single-frame work requests, done-all and WINDOW 8, every
    write-back re-read held until the peer has PSNs 0 to 16, and PSN lost lost once.
    Returns the environment, the restores, the starts with the ring full and frames
    behind, and the walk."""
    env = replay_environment(dut, 191)
    await env.begin()
    await env.write_register(0x1218, 8)
    q = 10
    base = table_address(q, 0)
    descs = []
    for n in range(20):
        size = 600 + 40 * n
        descs += work_request(env, size, len(descs), sizes=[size])
    write_table(env.memory, base, descs)
    last = len(descs) - 1
    walk = reference_walk(env.memory, base, 0, last, 0b01)
    assert walk["error"] is None and len(walk["work_requests"]) == 20

    # The first write-back takes the record of work request 0 and waits for its re-read,
    # so work requests 1 to 16 fill the ring and 17 waits.
    restores, starts = [], []
    cocotb.start_soon(watch_ring(env, q, restores, starts))
    env.reread_hold = True
    env.lose = {(q, lost)}
    await start_plan(env, q, [(base, 0, last)], 0, last, 0b01)
    for _ in range(30000):
        if len(env.delivered.get(q, [])) >= 17:
            break
        await env.cycles(1)
    held_until = env.cycle
    await env.cycles(200)
    env.reread_hold = False

    for cycle, ring, behind in restores:
        dut._log.info(f"restore at {cycle}: {ring} records in use, {behind} frames behind")
    full = [s for s in starts if s[1] == 16 and s[2] != 0]
    for cycle, ring, behind, in_request in full:
        dut._log.info(f"work request start at {cycle}: {ring} records in use, {behind} behind, "
                      f"in-work-request flag {in_request}")
    dropped = [(f["number"], f["label"]) for f in env.dropped if f["queue"] == q]
    dut._log.info(f"replay requests {env.replays}, re-reads held until {held_until}, "
                  f"frames dropped (number, label) {dropped}")
    span = 16 - lost + 1
    assert restores and restores[0][1] == 16 and restores[0][2] == span, \
        f"the first restore did not find a full ring with {span} frames behind: {restores}"
    return env, q, walk, [(base, 0, last)], full


@cocotb.test()
async def replay_with_full_ring(dut):
    """A NAK whose replay spans two single-frame work requests while all 16 completion
    records wait for held re-reads: both copies are sent on the one request (review K1)."""
    env, q, walk, tables, full = await full_ring_replay(dut, 15)
    await run_replay_checks(env, q, walk, tables, [15])
    assert any(in_request == 0 for _, _, _, in_request in full), \
        f"no work request started with 16 records in use and frames behind"


@cocotb.test()
async def replay_with_full_ring_tail_dropped(dut):
    """The case of replay_with_full_ring with PSN 14 lost, so the span holds three work
    requests, and the last of them is dropped for its epoch before it is numbered. Once
    the copies before it are acknowledged nothing is unacknowledged, so no later replay
    request can send it (review K1)."""
    env, q, walk, tables, full = await full_ring_replay(dut, 14)
    tail = [f for f in env.dropped if f["queue"] == q and f["number"] == 16 and f["label"] == 16]
    assert tail, "the last frame of the span reached the wire before the replay"
    await run_replay_checks(env, q, walk, tables, [14])
    assert len([s for s in full if s[3] == 0]) >= 2, \
        f"fewer than two work requests started with 16 records in use and frames behind"


# ----------------------------------------------------------------------------
# Weighted round-robin
# ----------------------------------------------------------------------------
def weights_of(dut):
    written = value(dut.port0.weight_written)
    return [value(dut.port0.weight_ram[q]) if written >> q & 1 else 1 for q in range(16)]


async def record_grants(env, order):
    from cocotb.triggers import RisingEdge
    dut = env.dut
    while True:
        await RisingEdge(dut.clk)
        if value(dut.port0.grant_taken):
            order.append(value(dut.port0.grant_queue))


@cocotb.test()
async def queue_weights(dut):
    """Weights taken at accepted STARTs only, reset by a core reset, and the share of grants."""
    env = Environment(dut, seed=131, frame_delay=(20, 40))
    await env.begin()
    assert weights_of(dut) == [1] * 16

    # with the link down the queue stays running, so the second START is held as pending
    # and the third is rejected
    q = 5
    dut.link_up.value = 0
    base = table_address(q, 0)
    write_table(env.memory, base, work_request(env, 3000, 0, sizes=[1000, 2000]))
    for weight, running, pending, rejected in ((4, 1, 0, 0), (7, 1, 1, 0), (9, 1, 1, 1)):
        await env.setup_queue(q, base, 0, 2, 0b01, interrupt_address(q), 0x1000 + q,
                              queue_pair=weight << 16 | 0x0123)
        await env.start(q)
        status = await env.queue_status(q)
        assert (status["running"], status["pending"], status["rejected"]) == \
            (running, pending, rejected), status
        expected = [1] * 16
        expected[q] = 7 if rejected else weight
        assert weights_of(dut) == expected, (weight, weights_of(dut))

    # a weight of 0 is stored as written
    base = table_address(9, 0)
    write_table(env.memory, base, work_request(env, 1000, 0, sizes=[1000]))
    await env.setup_queue(9, base, 0, 1, 0b01, interrupt_address(9), 0x1000 + 9, queue_pair=0)
    await env.start(9)
    assert (await env.queue_status(9))["running"] == 1
    assert weights_of(dut)[9] == 0

    # a core reset returns every weight to 1
    await env.cycles(1)
    dut.reset.value = 1
    await env.cycles(5)
    dut.reset.value = 0
    assert weights_of(dut) == [1] * 16
    await env.cycles(1100)
    dut.link_up.value = 1
    await env.board_reset()
    await env.cycles(1100)

    # two long queues of weights 3 and 1, and one of weight 0
    env.commands = {k: [] for k in range(16)}
    env.writes.clear()
    env.reads.clear()
    env.frame_done.clear()
    order = []
    recorder = cocotb.start_soon(record_grants(env, order))
    plans = []
    for q, weight in ((2, 3), (7, 1), (11, 0)):
        base = table_address(q, 4)
        descs = []
        for n in range(6):
            descs += work_request(env, 4 * 4096, len(descs), sizes=[4096] * 4)
        write_table(env.memory, base, descs)
        walk = reference_walk(env.memory, base, 0, len(descs) - 1, 0b01)
        await env.setup_queue(q, base, 0, len(descs) - 1, 0b01, interrupt_address(q),
                              0x1000 + q, queue_pair=weight << 16)
        plans.append({"queue": q, "walks": [walk], "tables": [(base, 0, len(descs) - 1)]})
    for plan in plans:
        await env.start(plan["queue"])
    await run_queue_checks(env, plans)
    recorder.cancel()

    # every queue stays ready here, so while all three have frames left the order is exact
    order = "".join(f"{q:x}" for q in order)
    assert order.count("2") == order.count("7") == order.count("b") == 24, order
    assert order[:40] == "2227b" * 8, order


@cocotb.test()
async def weight_change_in_turn(dut):
    """Queue 2 of weight 4 sends 20 frames beside queue 7 of weight 1. A START held as
    pending gives queue 2 weight 2, its register write swept over 38 offsets from the first
    grant of the third turn of queue 2, finer where the turn ends. Every turn of the old
    chain whose first grant came before the START was taken has 4 frames, and every later
    one 2. The last turn of the old chain can end short with the chain and is not judged,
    and neither are the grants of queue 7 before the first turn of queue 2."""
    env = Environment(dut, seed=133, frame_delay=(20, 40))
    await env.begin()
    heavy, light = 2, 7
    grants, handshakes = [], []

    async def watch():
        while True:
            await FallingEdge(dut.clk)
            if value(dut.port0.grant_taken):
                grants.append((env.cycle, value(dut.port0.grant_queue)))
            if value(dut.start_valid) & value(dut.start_ready) & 1:
                handshakes.append(env.cycle)
    cocotb.start_soon(watch())

    problems, placed = [], Counter()
    for offset in list(range(0, 200, 15)) + list(range(200, 320, 5)):
        grants.clear()
        old, new, other = table_address(heavy, 0), table_address(heavy, 1), table_address(light, 0)
        for base, count in ((old, 5), (new, 1), (other, 3)):
            descs = []
            for n in range(count):
                descs += work_request(env, 4 * 4096, len(descs), sizes=[4096] * 4)
            write_table(env.memory, base, descs)
        await env.setup_queue(heavy, old, 0, 24, 0b01, interrupt_address(heavy),
                              0x1000 + heavy, queue_pair=4 << 16)
        await env.start(heavy)
        await env.setup_queue(light, other, 0, 14, 0b01, interrupt_address(light),
                              0x1000 + light, queue_pair=1 << 16)
        await env.start(light)
        await env.setup_queue(heavy, new, 0, 4, 0b01, interrupt_address(heavy),
                              0x1000 + heavy, queue_pair=2 << 16)

        # START against the third turn of queue 2
        while True:
            await env.cycles(1)
            queues = [queue for cycle, queue in grants]
            turns = [queue for k, queue in enumerate(queues) if k == 0 or queues[k - 1] != queue]
            if turns.count(heavy) == 3 and queues[-1] == heavy and queues[-2] != heavy:
                break
        await env.cycles(offset)
        handshakes.clear()
        await env.start(heavy)
        status = await env.queue_status(heavy)
        if not (status["running"] and status["pending"]) or status["rejected"] or \
                len(handshakes) != 1:
            problems.append(f"offset {offset}: {status}, handshakes {handshakes}")
            await env.wait_quiet()
            continue
        taken = handshakes[0]
        await env.wait_quiet()

        # turns of the old chain of queue 2
        heavy_seen, runs = 0, []
        for cycle, queue in grants:
            if queue == heavy:
                heavy_seen += 1
                if heavy_seen > 20:
                    break
            if runs and runs[-1][0] == queue:
                runs[-1][2].append(cycle)
            else:
                runs.append((queue, cycle, [cycle]))
        opening = next(k for k, run in enumerate(runs) if run[0] == heavy)
        for k, (queue, first, cycles) in enumerate(runs[:-1]):
            if k < opening:
                continue
            if queue == light:
                if len(cycles) != 1:
                    problems.append(f"offset {offset}: queue {light} had {len(cycles)} grants "
                                    f"from cycle {first}")
                continue
            want = 4 if first < taken else 2
            if len(cycles) != want and k < len(runs) - 2:
                problems.append(f"offset {offset}: START taken at cycle {taken}, queue {heavy} "
                                f"had {len(cycles)} grants from cycle {first}, expected {want}")
        before = [queue for cycle, queue in grants if cycle < taken]
        position = 0
        while position < len(before) and before[-1 - position] == heavy:
            position += 1
        placed[position] += 1
        dut._log.info("offset %d: START taken at cycle %d after %d grants of a turn, turns %s",
                      offset, taken, position, [(q, len(c)) for q, first, c in runs])
    for position in range(5):
        if not placed[position]:
            problems.append(f"no START taken after {position} grants of a turn")
    dut._log.info("STARTs taken after 0 to 4 grants of a turn: %s",
                  [placed[position] for position in range(5)])
    assert not problems, "\n".join(problems)


# ----------------------------------------------------------------------------
# START at the fence
# ----------------------------------------------------------------------------
START_REJECTS_PORT0 = 0x121C


@cocotb.test()
async def pending_start_at_fence(dut):
    """A second START on a running queue, with the link going down from 2 cycles before its
    register request is taken to 35 cycles after. The port takes such a START about 18
    cycles after the request and is busy with it for about 10, so the sweep covers every
    cycle of the capture. A START that the port took at or before the link down is fenced
    with its queue, which reads STOPPED with LINK_DOWN in its generation. One taken after it
    runs in the next generation. A further START is taken, not rejected (V3)."""
    env = Environment(dut, seed=95, host_delay=(400, 800), frame_delay=(300, 500))
    await env.begin()
    epoch = 0
    problems = []
    rejects = (await env.read_register(START_REJECTS_PORT0))[0]
    handshakes, downs = [], []

    # times of the falling edges before the START handshakes and the link downs
    async def watch_handshakes():
        while True:
            await FallingEdge(dut.clk)
            if value(dut.start_valid) & value(dut.start_ready) & 1:
                handshakes.append(get_sim_time("ns"))

    async def link_down():
        nonlocal epoch
        await FallingEdge(dut.clk)
        dut.link_up.value = 0
        dut.link_down.value = 1
        downs.append(get_sim_time("ns"))
        await FallingEdge(dut.clk)
        dut.link_down.value = 0
        epoch = (epoch + 1) % 8
        dut.link_epoch.value = epoch

    async def taken(address):
        while True:
            await FallingEdge(dut.clk)
            if (value(dut.reg_request_valid) and value(dut.reg_request_ready)
                    and value(dut.reg_request_address) == address):
                return env.cycle

    cocotb.start_soon(watch_handshakes())

    async def retrain():
        for _ in range(200):
            if value(dut.fence_done):
                break
            await env.cycles(1)
        await env.cycles(3000)
        dut.link_up.value = 1
        await env.cycles(20)

    for offset in range(-2, 36):
        q = 1 + (offset + 2) % 15

        # every queue of the port stopped, then a long chain running on queue q
        await link_down()
        await retrain()
        base, spare, third = table_address(q, 0), table_address(q, 1), table_address(q, 2)
        descs = []
        for _ in range(4):
            descs += work_request(env, 9000, len(descs), sizes=[3000] * 3)
        write_table(env.memory, base, descs)
        write_table(env.memory, spare, work_request(env, 600, 40, sizes=[600]))
        write_table(env.memory, third, work_request(env, 300, 50, sizes=[300]))
        await env.setup_queue(q, base, 0, len(descs) - 1, 0b01, interrupt_address(q), 0x1000 + q)
        await env.start(q)
        await env.cycles(300)
        status = await env.queue_status(q)
        assert status["running"] == 1 and status["pending"] == 0, (offset, status)
        generation = status["generation"]

        # second START against the link down
        await env.setup_queue(q, spare, 0, 1, 0b01, interrupt_address(q), 0x1000 + q)
        handshakes.clear()
        start_address = q * 0x20 + 0x1C
        if offset < 0:
            await link_down()
            await env.cycles(-offset - 1)
            await env.start(q)
        else:
            watch = cocotb.start_soon(taken(start_address))
            writer = cocotb.start_soon(env.start(q))
            await watch
            await env.cycles(offset)
            await link_down()
            await writer
        await retrain()

        status = await env.queue_status(q)
        state = (status["running"], status["pending"], status["stopped"], status["rejected"],
                 status["code"], status["generation"])
        before = (0, 0, 1, 0, LINK_DOWN, generation)
        after = (1, 0, 0, 0, 0, (generation + 1) & 0xFF)
        outcome = "before" if state == before else "after" if state == after else None
        taken_before = bool(handshakes) and handshakes[0] <= downs[-1]
        dut._log.info("offset %d, queue %d: START handshake %s ns, link down %s ns, %s, %s",
                      offset, q, handshakes[:1], downs[-1], outcome, status)
        if outcome is None:
            problems.append(f"offset {offset}, queue {q}: reads {status} after the fence, "
                            f"neither STOPPED with LINK_DOWN in generation {generation} nor "
                            f"RUNNING in generation {generation + 1}")
        elif (outcome == "before") != taken_before:
            problems.append(f"offset {offset}, queue {q}: the port took the START "
                            f"{'before' if taken_before else 'after'} the link down "
                            f"({handshakes[:1]} against {downs[-1]} ns) but the queue reads "
                            f"{status}")

        # a further START is taken
        await env.setup_queue(q, third, 0, 1, 0b01, interrupt_address(q), 0x1000 + q)
        await env.start(q)
        status = await env.queue_status(q)
        if status["rejected"] or not (status["running"] or status["pending"]):
            problems.append(f"offset {offset}, queue {q}: a START after the retrain leaves "
                            f"{status}")

    seen = (await env.read_register(START_REJECTS_PORT0))[0]
    if seen != rejects:
        problems.append(f"START_REJECTS moved from {rejects} to {seen}")
    assert not problems, "\n".join(problems)


# ----------------------------------------------------------------------------
# Completion reports in a burst
# ----------------------------------------------------------------------------
@cocotb.test()
async def report_burst(dut):
    """96 frame reports in consecutive cycles, twelve queues at WINDOW 8 (review D8)."""
    env = Environment(dut, seed=141, frame_delay=(20, 40))
    await env.begin()
    env.report_hold = True
    plans = []
    for q in range(12):
        base = table_address(q, 0)
        descs = work_request(env, 8 * 4096, 0, sizes=[4096] * 8)
        write_table(env.memory, base, descs)
        walk = reference_walk(env.memory, base, 0, len(descs) - 1, 0b01)
        await env.setup_queue(q, base, 0, len(descs) - 1, 0b01, interrupt_address(q), 0x1000 + q)
        plans.append({"queue": q, "walks": [walk], "tables": [(base, 0, len(descs) - 1)]})
    for plan in plans:
        await env.start(plan["queue"])

    # Every queue commands its WINDOW of frames, and all 96 reports then follow back to
    # back. Twelve queues make the reports 64 apart belong to different queues.
    for _ in range(20000):
        if sum(env.unacknowledged.values()) == 96 and len(env.frames) == 96:
            break
        await env.cycles(10)
    assert sum(env.unacknowledged.values()) == 96, env.unacknowledged
    await env.cycles(200)
    env.report_hold = False
    await run_queue_checks(env, plans)
