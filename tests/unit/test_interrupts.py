# ============================================================================
# test_interrupts.py : error interrupts and interrupt moderation
# ============================================================================

import pytest

from rnicmodel.engine import PortEngine
from rnicmodel.memory import HostMemory
from rnicmodel.peer import PeerModel

from support import (DEST_MAC, PORT_MAC, DataArea, WorkRequest, descriptor_bytes, header_bytes,
                     link_last, post_table, run_port, write_table)

BAD_MAGIC = 0x01
BAD_POINTER = 0x06
READ_ERROR = 0x07
PARITY = 0x09
RETRY_LIMIT = 0x0A

TABLE = 0x0020_0000
INTR_ADDRESS = 0xFEE0_0040
INTR_DATA = 0x0000_4A11
NO_INTERRUPT = 0x2
DONE_ALL = 0x1

STATUS, INTERRUPT = "status", "interrupt"


def new_engine(memory, moderation=0, address=INTR_ADDRESS, data=INTR_DATA):
    engine = PortEngine(0, PORT_MAC, memory)
    engine.set_queue_context(0, DEST_MAC, 0x100, address, data, moderation)
    return engine


def moderation(threshold, ticks=0):
    return ticks << 16 | threshold


def writes(engine):
    """Status entries and interrupts of the queue, in the order they were posted."""
    return [(kind, address, value) for kind, address, value, queue in engine.host_writes]


def interrupts_after(log, status_address):
    """Interrupts posted after the entry at status_address, up to the next entry."""
    position = [k for k, (kind, address, value) in enumerate(log)
                if kind == STATUS and address == status_address][-1]
    count = 0
    for kind, address, value in log[position + 1:]:
        if kind != INTERRUPT:
            break
        count += 1
    return count


def error_entry(code, desc_id, done=False):
    return int(done) | 0x2 | code << 8 | desc_id << 16


def done_entry(desc_id):
    return 0x1 | desc_id << 16


def one_message_tables(memory, area, count, base=TABLE, length=200):
    """count tables of one single-segment message each, linked in a chain."""
    bases = [base + 0x1000 * k for k in range(count)]
    requests = []
    for k, table in enumerate(bases):
        request = WorkRequest(0x1000 * (k + 1), k + 1, [area.segment(length)])
        entries = request.descriptors(first_id=2 * k)
        if k + 1 < count:
            entries[-1] = link_last(entries[-1], bases[k + 1], 1)
        write_table(memory, table, entries)
        requests.append(request)
    return bases, requests


def interrupt_count(engine):
    return sum(1 for kind, address, value in writes(engine) if kind == INTERRUPT)


# ----------------------------------------------------------------------------
# Interrupt after an error entry
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("control", [0, NO_INTERRUPT])
def test_error_entry_followed_by_interrupt(control, time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=1)
    entries = [header_bytes(0x500, 5, 64, desc_id=7),
               descriptor_bytes(src=area.segment(64)[0], length=64, desc_id=8, magic=0xAD4C)]
    write_table(memory, TABLE, entries)
    engine = new_engine(memory)
    engine.start(0, TABLE, 0, 1, control)
    time_limit(60, run_port, engine, memory, seed=1)

    expected = [(STATUS, TABLE + 4, error_entry(BAD_MAGIC, 8))]
    if not control & NO_INTERRUPT:
        expected.append((INTERRUPT, INTR_ADDRESS, INTR_DATA))
    assert writes(engine) == expected


@pytest.mark.parametrize("first_quiet,second_quiet", [(False, True), (True, False)])
def test_error_interrupt_follows_the_table_of_the_entry(first_quiet, second_quiet, time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=2)
    second = TABLE + 0x1000
    first_entries = WorkRequest(0x100, 1, [area.segment(100)]).descriptors(first_id=0)
    first_entries[-1] = link_last(first_entries[-1], second, 1, no_interrupt=second_quiet)
    write_table(memory, TABLE, first_entries)
    write_table(memory, second, [header_bytes(0x500, 5, 64, desc_id=9, magic=0),
                                 descriptor_bytes(src=area.segment(64)[0], length=64,
                                                  desc_id=10)])
    engine = new_engine(memory)
    engine.start(0, TABLE, 0, 1, NO_INTERRUPT if first_quiet else 0)
    time_limit(60, run_port, engine, memory, seed=2)

    expected = [(STATUS, TABLE + 4, done_entry(1))]
    if not first_quiet:
        expected.append((INTERRUPT, INTR_ADDRESS, INTR_DATA))
    expected.append((STATUS, second, error_entry(BAD_MAGIC, 9)))
    if not second_quiet:
        expected.append((INTERRUPT, INTR_ADDRESS, INTR_DATA))
    assert writes(engine) == expected


def test_done_then_error_at_a_link_gives_two_interrupts(time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=3)
    entries = WorkRequest(0x100, 1, [area.segment(300)]).descriptors(first_id=4)
    entries[-1] = link_last(entries[-1], TABLE + 0x1000, 200)
    write_table(memory, TABLE, entries)
    engine = new_engine(memory)
    engine.start(0, TABLE, 0, 1, 0)
    time_limit(60, run_port, engine, memory, seed=3)
    assert writes(engine) == [(STATUS, TABLE + 4, done_entry(5)),
                              (INTERRUPT, INTR_ADDRESS, INTR_DATA),
                              (STATUS, TABLE + 4, error_entry(BAD_POINTER, 5, done=True)),
                              (INTERRUPT, INTR_ADDRESS, INTR_DATA)]


def test_bad_pointer_at_start_writes_nothing(time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=4)
    post_table(memory, TABLE, [WorkRequest(0x100, 1, [area.segment(64)])])
    engine = new_engine(memory)
    engine.start(0, TABLE, 1, 0, 0)
    time_limit(60, run_port, engine, memory, seed=4)
    assert engine.queue_status(0)["error_code"] == BAD_POINTER
    assert writes(engine) == []


# ----------------------------------------------------------------------------
# Frame errors at the work-request header
# ----------------------------------------------------------------------------

def header_in_first_table(memory, area, first_quiet, second_quiet):
    """A three-frame message whose header and first gather sit in one table and whose
    second gather sits in a linked table."""
    first_segment, second_segment = area.segment(5000, 3), area.segment(6000, 5)
    request = WorkRequest(0x9000, 9, [first_segment, second_segment])
    entries = request.descriptors(first_id=40)
    second = TABLE + 0x1000
    first_entries = entries[:2]
    first_entries[-1] = link_last(first_entries[-1], second, 0, no_interrupt=second_quiet)
    write_table(memory, TABLE, first_entries)
    write_table(memory, second, entries[2:])
    engine = new_engine(memory)
    engine.start(0, TABLE, 0, 1, NO_INTERRUPT if first_quiet else 0)
    return engine, second_segment


@pytest.mark.parametrize("first_quiet,second_quiet", [(False, True), (True, False)])
def test_read_error_entry_at_the_header(first_quiet, second_quiet, time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=5)
    engine, segment = header_in_first_table(memory, area, first_quiet, second_quiet)
    time_limit(60, run_port, engine, memory, seed=5, error_addresses=(segment[0] + 4000,))

    assert engine.queue_status(0)["error_code"] == READ_ERROR
    expected = [(STATUS, TABLE, error_entry(READ_ERROR, 40))]
    if not first_quiet:
        expected.append((INTERRUPT, INTR_ADDRESS, INTR_DATA))
    assert writes(engine) == expected


def test_parity_entry_at_the_header(time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=6)
    engine, segment = header_in_first_table(memory, area, False, True)
    engine.inject_parity(segment[0] + 5500)
    time_limit(60, run_port, engine, memory, seed=6)

    assert engine.queue_status(0)["error_code"] == PARITY
    assert len(engine.frames) == 2
    assert writes(engine) == [(STATUS, TABLE, error_entry(PARITY, 40)),
                              (INTERRUPT, INTR_ADDRESS, INTR_DATA)]


def test_retry_limit_entry_and_interrupt(time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=7)
    first = WorkRequest(0x100, 1, [area.segment(300)])
    second = WorkRequest(0x200, 2, [area.segment(9000)])
    post_table(memory, TABLE, [first, second], first_id=20)
    engine = new_engine(memory)
    engine.start(0, TABLE, 0, 3, DONE_ALL)
    time_limit(60, run_port, engine, memory, seed=7, peer=PeerModel(drop_psns={2: -1}))

    assert engine.queue_status(0)["error_code"] == RETRY_LIMIT
    assert writes(engine) == [(STATUS, TABLE, done_entry(20)), (STATUS, TABLE + 4, done_entry(21)),
                              (STATUS, TABLE + 8, error_entry(RETRY_LIMIT, 22)),
                              (INTERRUPT, INTR_ADDRESS, INTR_DATA)]


# ----------------------------------------------------------------------------
# Moderation
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("threshold", [0, 1])
def test_threshold_0_and_1_send_every_interrupt(threshold, time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=10)
    bases, requests = one_message_tables(memory, area, 4)
    engine = new_engine(memory, moderation(threshold, 50))
    engine.start(0, bases[0], 0, 1, 0)
    time_limit(60, run_port, engine, memory, seed=10)

    log = writes(engine)
    assert [interrupts_after(log, base + 4) for base in bases] == [1, 1, 1, 1]
    assert engine.queue_status(0)["held_interrupts"] == 0
    assert not engine.expire_interrupt_timers()


@pytest.mark.parametrize("ticks", [0, 20])
def test_threshold_3_over_seven_tables(ticks, time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=11)
    bases, requests = one_message_tables(memory, area, 7)
    engine = new_engine(memory, moderation(3, ticks))
    engine.start(0, bases[0], 0, 1, 0)
    time_limit(60, run_port, engine, memory, seed=11)

    log = writes(engine)
    assert [interrupts_after(log, base + 4) for base in bases] == [0, 0, 1, 0, 0, 1, 0]
    assert engine.queue_status(0)["held_interrupts"] == 1

    # the seventh table's interrupt waits for the timer, and a timer of 0 never ends
    assert engine.expire_interrupt_timers() == bool(ticks)
    assert interrupt_count(engine) == (3 if ticks else 2)
    assert engine.queue_status(0)["held_interrupts"] == (0 if ticks else 1)


def test_quiet_tables_do_not_count(time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=12)
    bases = [TABLE + 0x1000 * k for k in range(4)]
    for k, table in enumerate(bases):
        entries = WorkRequest(0x100 * k, k, [area.segment(80)]).descriptors(first_id=2 * k)
        if k + 1 < len(bases):
            entries[-1] = link_last(entries[-1], bases[k + 1], 1, no_interrupt=k % 2 == 0)
        write_table(memory, table, entries)
    engine = new_engine(memory, moderation(2))
    engine.start(0, bases[0], 0, 1, 0)
    time_limit(60, run_port, engine, memory, seed=12)

    # tables 1 and 3 are quiet, so tables 0 and 2 make the count of two
    log = writes(engine)
    assert [interrupts_after(log, base + 4) for base in bases] == [0, 0, 1, 0]


def test_timer_alone(time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=13)
    bases, requests = one_message_tables(memory, area, 1)
    engine = new_engine(memory, moderation(4, 5))
    engine.start(0, bases[0], 0, 1, 0)
    time_limit(60, run_port, engine, memory, seed=13)
    assert interrupt_count(engine) == 0
    assert engine.expire_interrupt_timers()
    assert writes(engine)[-2:] == [(STATUS, bases[0] + 4, done_entry(1)),
                                   (INTERRUPT, INTR_ADDRESS, INTR_DATA)]
    assert not engine.expire_interrupt_timers()


@pytest.mark.parametrize("quiet", [False, True])
def test_error_flushes_held_interrupts(quiet, time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=14)
    bases, requests = one_message_tables(memory, area, 3)
    third = list(post_entries(memory, bases[2]))
    third[0] = header_bytes(0x700, 7, 64, desc_id=4, magic=0)
    write_table(memory, bases[2], third)
    rewrite_link(memory, bases[1], bases[2], 1, quiet)
    engine = new_engine(memory, moderation(5))
    engine.start(0, bases[0], 0, 1, 0)
    time_limit(60, run_port, engine, memory, seed=14)

    log = writes(engine)
    assert engine.queue_status(0)["error_code"] == BAD_MAGIC
    assert log[-1 if quiet else -2] == (STATUS, bases[2], error_entry(BAD_MAGIC, 4))
    assert interrupt_count(engine) == (0 if quiet else 1)
    assert engine.queue_status(0)["held_interrupts"] == 0

    # the count starts again from zero at the next START
    fresh = post_table(memory, TABLE + 0x8000, [WorkRequest(0x900, 9, [area.segment(50)])])
    engine.set_queue_context(0, DEST_MAC, 0x100, INTR_ADDRESS, INTR_DATA, moderation(2))
    engine.start(0, TABLE + 0x8000, 0, fresh, 0)
    time_limit(60, run_port, engine, memory, seed=15)
    assert interrupt_count(engine) == (0 if quiet else 1)
    assert engine.queue_status(0)["held_interrupts"] == 1


def post_entries(memory, table, count=2):
    for index in range(count):
        yield memory.read(table + 0x200 + 32 * index, 32)


def rewrite_link(memory, table, next_table, index, quiet, done_all=False):
    entry = memory.read(table + 0x200 + 32 * index, 32)
    memory.write(table + 0x200 + 32 * index,
                 link_last(entry, next_table, 1, no_interrupt=quiet, done_all=done_all))


def test_start_keeps_the_count(time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=16)
    bases, requests = one_message_tables(memory, area, 2)
    engine = new_engine(memory, moderation(3))
    engine.start(0, bases[0], 0, 1, 0)
    time_limit(60, run_port, engine, memory, seed=16)
    assert interrupt_count(engine) == 0
    assert engine.queue_status(0)["held_interrupts"] == 2

    later, _ = one_message_tables(memory, area, 1, base=TABLE + 0x8000)
    assert engine.start(0, later[0], 0, 1, 0) == "started"
    assert engine.queue_status(0)["held_interrupts"] == 2
    time_limit(60, run_port, engine, memory, seed=17)
    assert interrupts_after(writes(engine), later[0] + 4) == 1
    assert engine.queue_status(0)["held_interrupts"] == 0


def test_new_threshold_applies_from_the_next_table_end(time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=18)
    bases, requests = one_message_tables(memory, area, 2)
    engine = new_engine(memory, moderation(6))
    engine.start(0, bases[0], 0, 1, 0)
    time_limit(60, run_port, engine, memory, seed=18)
    assert engine.queue_status(0)["held_interrupts"] == 2

    later, _ = one_message_tables(memory, area, 2, base=TABLE + 0x8000)
    engine.set_queue_context(0, DEST_MAC, 0x100, INTR_ADDRESS, INTR_DATA, moderation(3))
    engine.start(0, later[0], 0, 1, 0)
    time_limit(60, run_port, engine, memory, seed=19)
    log = writes(engine)
    assert [interrupts_after(log, base + 4) for base in later] == [1, 0]
    assert engine.queue_status(0)["held_interrupts"] == 1


def test_held_interrupt_uses_the_latest_start(time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=20)
    bases, requests = one_message_tables(memory, area, 1)
    engine = new_engine(memory, moderation(4, 9))
    engine.start(0, bases[0], 0, 1, 0)
    time_limit(60, run_port, engine, memory, seed=20)

    later, _ = one_message_tables(memory, area, 1, base=TABLE + 0x8000)
    engine.set_queue_context(0, DEST_MAC, 0x100, 0xFEE0_0080, 0x77, moderation(4, 9))
    engine.start(0, later[0], 0, 1, 0)
    time_limit(60, run_port, engine, memory, seed=21)
    assert engine.expire_interrupt_timers()
    assert [w for w in writes(engine) if w[0] == INTERRUPT] == [(INTERRUPT, 0xFEE0_0080, 0x77)]


@pytest.mark.parametrize("how", ["fence", "reset"])
def test_fence_and_reset_drop_held_interrupts(how, time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=22)
    bases, requests = one_message_tables(memory, area, 2)
    engine = new_engine(memory, moderation(3, 30))
    engine.start(0, bases[0], 0, 1, 0)
    time_limit(60, run_port, engine, memory, seed=22)
    assert engine.queue_status(0)["held_interrupts"] == 2

    if how == "fence":
        engine.link.down("fence in the test")
    else:
        engine.reset()
        engine.set_queue_context(0, DEST_MAC, 0x100, INTR_ADDRESS, INTR_DATA, moderation(3, 30))
    assert engine.queue_status(0)["held_interrupts"] == 0
    assert not engine.expire_interrupt_timers()

    later, _ = one_message_tables(memory, area, 2, base=TABLE + 0x8000)
    engine.start(0, later[0], 0, 1, 0)
    time_limit(60, run_port, engine, memory, seed=23)
    assert interrupt_count(engine) == 0
    assert engine.queue_status(0)["held_interrupts"] == 2
    assert engine.expire_interrupt_timers()
    assert interrupt_count(engine) == 1


def test_threshold_is_eight_bits(time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=24)
    bases, requests = one_message_tables(memory, area, 3)

    # bits 15:8 are not part of the register, so 0x0102 is a threshold of 2
    engine = new_engine(memory, 0x0102)
    engine.start(0, bases[0], 0, 1, 0)
    time_limit(60, run_port, engine, memory, seed=24)
    log = writes(engine)
    assert [interrupts_after(log, base + 4) for base in bases] == [0, 1, 0]

    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=24)
    bases, requests = one_message_tables(memory, area, 3)
    engine = new_engine(memory, moderation(255))
    engine.start(0, bases[0], 0, 1, 0)
    time_limit(60, run_port, engine, memory, seed=24)
    assert interrupt_count(engine) == 0
    assert engine.queue_status(0)["held_interrupts"] == 3


def test_moderated_interrupt_follows_the_status_entries(time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=25)
    bases, requests = one_message_tables(memory, area, 4)
    engine = new_engine(memory, moderation(2, 7))
    engine.start(0, bases[0], 0, 1, DONE_ALL)
    for k in range(len(bases) - 1):
        rewrite_link(memory, bases[k], bases[k + 1], 1, False, done_all=True)
    time_limit(60, run_port, engine, memory, seed=25)

    # each interrupt comes straight after the LAST_PTR entry of the table that reached
    # the count, so every entry before it has already been written
    log = writes(engine)
    kinds = [kind for kind, address, value in log]
    assert kinds == [STATUS, STATUS, STATUS, STATUS, INTERRUPT, STATUS, STATUS, STATUS, STATUS,
                     INTERRUPT]


def test_pending_start_takes_over_the_moderation(time_limit):
    memory = HostMemory()
    area = DataArea(memory, 0x1000_0000, seed=26)
    bases, requests = one_message_tables(memory, area, 3)
    later, _ = one_message_tables(memory, area, 1, base=TABLE + 0x8000)
    engine = new_engine(memory, moderation(3))
    assert engine.start(0, bases[0], 0, 1, 0) == "started"

    # A START accepted as the pending doorbell is the latest START, so its threshold of 2
    # applies from the next table end of the running chain, and its address and data go
    # with every interrupt that ends a count.
    engine.set_queue_context(0, DEST_MAC, 0x100, 0xFEE0_00C0, 0x99, moderation(2))
    assert engine.start(0, later[0], 0, 1, 0) == "pending"
    time_limit(60, run_port, engine, memory, seed=26)
    log = writes(engine)
    assert [interrupts_after(log, base + 4) for base in bases + later] == [0, 1, 0, 1]
    assert [w for w in log if w[0] == INTERRUPT] == [(INTERRUPT, 0xFEE0_00C0, 0x99)] * 2
