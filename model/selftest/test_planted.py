# ============================================================================
# test_planted.py : each check catches a fault planted in the model
# ============================================================================

import pytest

from rnicmodel import descriptors, engine, host, packer, splitter, transport
from rnicmodel.engine import ModelError

from test_model import HOST_SETTINGS, check_against_reference


def basic():
    return host.scenario_basic(seed=11, queues=3, messages=3)


def test_packer_losing_a_byte_is_caught(monkeypatch):
    original = packer.Packer.push

    def push(self, word):
        beats = original(self, word)
        return [packer.PayloadBeat(b.data[:-1] if b.last and len(b.data) > 1 else b.data,
                                   b.last, b.abort, b.error_code, b.queue) for b in beats]
    monkeypatch.setattr(packer.Packer, "push", push)
    with pytest.raises(ModelError, match="payload differs"):
        check_against_reference(basic(), HOST_SETTINGS[0])


def test_header_field_fault_is_caught(monkeypatch):
    original = transport.transport_header

    def header(opcode, generation, queue_pair, source_queue, psn, *rest):
        return original(opcode, generation, queue_pair, source_queue, psn + 1, *rest)
    monkeypatch.setattr(transport, "transport_header", header)
    with pytest.raises(AssertionError, match="differs from the reference"):
        check_against_reference(basic(), HOST_SETTINGS[1])


def test_request_across_a_slot_is_caught(monkeypatch):
    monkeypatch.setattr(splitter, "HOST_BLOCK", 1024)
    with pytest.raises(ValueError, match="does not fit a slot"):
        check_against_reference(basic(), HOST_SETTINGS[2])


def test_walker_that_never_flags_is_caught(monkeypatch):
    monkeypatch.setattr(descriptors.BrentState, "link", lambda self, base: False)
    assert descriptors.loop_hop(2, 3) is None


def test_ack_off_by_one_is_caught(monkeypatch):
    original = engine.PortEngine._advance
    monkeypatch.setattr(engine.PortEngine, "_advance",
                        lambda self, state, upto: original(self, state, upto - 1))
    with pytest.raises(AssertionError):
        check_against_reference(basic(), HOST_SETTINGS[2])


def test_generation_not_opened_is_caught(monkeypatch):
    original = engine.PortEngine._begin

    def begin(self, state, window, fresh):
        original(self, state, window, fresh)
        state.generation = 0
    monkeypatch.setattr(engine.PortEngine, "_begin", begin)
    with pytest.raises(AssertionError, match="differs from the reference"):
        check_against_reference(basic(), HOST_SETTINGS[2])


def test_descriptor_error_leaking_a_frame_is_caught(monkeypatch):
    original = engine.PortEngine._transport

    def transport_unit(self, item, beat):
        item.partial = False
        if beat.abort:
            beat.abort = False
        original(self, item, beat)
    monkeypatch.setattr(engine.PortEngine, "_transport", transport_unit)
    with pytest.raises((AssertionError, ModelError)):
        check_against_reference(host.scenario_errors(seed=2), HOST_SETTINGS[0])
