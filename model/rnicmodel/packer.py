# ============================================================================
# packer.py : byte-shift realigner and payload beat packer
# ============================================================================

from dataclasses import dataclass

from .codes import PARITY, READ_ERROR

BEAT_BYTES = 16


@dataclass
class PayloadBeat:
    data: bytes
    last: bool
    abort: bool
    error_code: int
    queue: int = 0


class Packer:
    def __init__(self):
        self.residue = b""
        self.error_code = 0

    def push(self, word):
        if not self.error_code:
            if word.error:
                self.error_code = READ_ERROR
            elif word.parity_error:
                self.error_code = PARITY
        self.residue += bytes(word.data[word.first_byte:word.last_byte + 1])

        beats = []
        if len(self.residue) >= BEAT_BYTES and (len(self.residue) > BEAT_BYTES or not word.frame_last):
            beats.append(PayloadBeat(self.residue[:BEAT_BYTES], False, False, 0, word.queue))
            self.residue = self.residue[BEAT_BYTES:]

        # frame end
        if word.frame_last:
            code = self.error_code
            beats.append(PayloadBeat(self.residue, True, bool(code), code, word.queue))
            self.residue = b""
            self.error_code = 0
        return beats

    def flush(self):
        self.residue = b""
        self.error_code = 0
