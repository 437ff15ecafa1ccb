# ============================================================================
# peer.py : remote go-back-N receiver that answers with ACK and NAK
# ============================================================================

from . import transport

PEER_MAC = 0x02_5A_00_00_0F_FE
PSN_MODULUS = 1 << 24
MTU_PAYLOAD = 4096


class _Faults:
    """PSN faults keyed by psn, (source_queue, psn) or (source_queue, generation, psn).

    A set fires once per key; a dict gives a count per key, negative for always.
    """

    def __init__(self, spec):
        if isinstance(spec, dict):
            self.counts = dict(spec)
        else:
            self.counts = {key: 1 for key in (spec or ())}

    def take(self, source_queue, generation, psn):
        for key in ((source_queue, generation, psn), (source_queue, psn), psn):
            count = self.counts.get(key)
            if count:
                if count > 0:
                    self.counts[key] = count - 1
                return True
        return False


class PeerModel:
    def __init__(self, drop_psns=(), nak_psns=(), ack_loss=(), mac=PEER_MAC, lose_all_acks=False):
        self.mac = mac
        self.drops = _Faults(drop_psns)
        self.naks = _Faults(nak_psns)
        self.ack_losses = _Faults(ack_loss)
        self.lose_all_acks = lose_all_acks
        self.state = {}
        self.delivered = {}
        self.counters = {"bad_fcs": 0, "bad_frame": 0, "bad_header": 0, "dropped": 0, "out_of_order": 0,
                         "duplicate": 0, "acks": 0, "naks": 0, "acks_lost": 0}

    def receive(self, frame):
        # frame checks
        if not transport.check_fcs(frame):
            self.counters["bad_fcs"] += 1
            return []
        fields = transport.parse_frame(frame)
        if (fields["ethertype"] != transport.ETHERTYPE
                or fields["opcode"] not in transport.DATA_OPCODES
                or fields["length"] != transport.frame_length(fields["payload_length"])):
            self.counters["bad_frame"] += 1
            return []

        if not self.header_ok(fields):
            self.counters["bad_header"] += 1
            return []

        source_queue, generation, psn = fields["source_queue"], fields["generation"], fields["psn"]
        if self.drops.take(source_queue, generation, psn):
            self.counters["dropped"] += 1
            return []

        # a new generation opens a new connection
        state = self.state.get(source_queue)
        if state is None or state["generation"] != generation:
            state = self.state[source_queue] = {"generation": generation, "expected": 0,
                                                "nak_sent": False}

        if psn == state["expected"]:
            if self.naks.take(source_queue, generation, psn):
                state["nak_sent"] = True
                return self._answer(fields, transport.NAK, psn)
            state["expected"] = (psn + 1) % PSN_MODULUS
            state["nak_sent"] = False
            self.delivered.setdefault(source_queue, []).append((generation, psn, bytes(frame)))
            return self._answer(fields, transport.ACK, psn)

        if (psn - state["expected"]) % PSN_MODULUS < PSN_MODULUS // 2:
            self.counters["out_of_order"] += 1
            if state["nak_sent"]:
                return []
            state["nak_sent"] = True
            return self._answer(fields, transport.NAK, state["expected"])

        self.counters["duplicate"] += 1
        return self._answer(fields, transport.ACK, (state["expected"] - 1) % PSN_MODULUS)

    @staticmethod
    def header_ok(fields):
        """Payload length, message offset, opcode and reserved bytes agree with each other."""
        offset, length = fields["message_offset"], fields["message_length"]
        payload = fields["payload_length"]
        if fields["reserved"] or offset % MTU_PAYLOAD or offset >= length:
            return False
        if payload != min(MTU_PAYLOAD, length - offset):
            return False
        count = -(-length // MTU_PAYLOAD)
        return fields["opcode"] == transport.opcode_for(offset // MTU_PAYLOAD, count)

    def _answer(self, fields, opcode, psn):
        if opcode == transport.ACK:
            self.counters["acks"] += 1
            if self.lose_all_acks or self.ack_losses.take(fields["source_queue"],
                                                          fields["generation"], psn):
                self.counters["acks_lost"] += 1
                return []
        else:
            self.counters["naks"] += 1
            if self.lose_all_acks:
                self.counters["acks_lost"] += 1
                return []
        return [transport.ack_frame(fields["src_mac"], self.mac, opcode, fields["generation"],
                                    fields["source_queue"], psn)]

    def received(self, source_queue):
        """Frames accepted in order for one source queue, as (generation, psn, frame)."""
        return list(self.delivered.get(source_queue, []))
