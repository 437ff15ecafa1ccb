# ============================================================================
# reference.py : expected frames computed straight from host memory
# ============================================================================

import struct
import zlib

MAGIC = 0xAD4B
MTU = 4096
CHAIN_LOOP, BAD_POINTER, BAD_MAGIC, ZERO_LENGTH = 0x05, 0x06, 0x01, 0x02
LENGTH_MISMATCH, MISSING_HEADER, READ_ERROR = 0x03, 0x04, 0x07


# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------

def read_descriptor(memory, table, index):
    words = struct.unpack("<8I", memory.read(table + 0x200 + 32 * index, 32))
    return {"src": words[0] | words[1] << 32, "dest": words[2] | words[3] << 32,
            "length": words[4] & 0x0FFFFFFF, "header": bool(words[4] >> 28 & 1),
            "next_valid": bool(words[4] >> 31), "magic": words[5] >> 16,
            "next_last": words[5] >> 8 & 0xFF, "next": words[6] | words[7] << 32}


def walk(memory, table, first, last, max_links=100000):
    """Descriptors in walk order, then the fault (code) that ends the walk or None."""
    if last < first:
        return [], BAD_POINTER
    checkpoint, power, hops = table, 1, 1
    out, index = [], first
    while True:
        if index > last:
            previous = out[-1][2] if out else None
            if previous is None or not previous["next_valid"]:
                return out, None
            base = previous["next"] & ~3
            if base == checkpoint:
                return out, CHAIN_LOOP
            if hops == power:
                checkpoint, power, hops = base, power * 2, 0
            hops += 1
            if previous["next_last"] > 127:
                return out, BAD_POINTER
            table, index, last = base, 0, previous["next_last"]
            max_links -= 1
            assert max_links > 0, "reference walk did not end"
        descriptor = read_descriptor(memory, table, index)
        if descriptor["magic"] != MAGIC:
            return out, BAD_MAGIC
        if descriptor["length"] == 0:
            return out, ZERO_LENGTH
        out.append((table, index, descriptor))
        index += 1


def messages(memory, table, first, last, error_addresses=()):
    """Work requests as (header, segments, sent_bytes), and the queue's error code.

    sent_bytes is the message length for a whole message and, for the failing one, the
    bytes of whole frames ahead of the fault.
    """
    entries, fault = walk(memory, table, first, last)
    out, current, code = [], None, None
    for table_base, index, descriptor in entries:
        if current is None:
            if not descriptor["header"]:
                code = MISSING_HEADER
                break
            current = [descriptor, [], 0]
            continue
        header, segments, total = current
        if descriptor["header"] or total + descriptor["length"] > header["length"]:
            code = LENGTH_MISMATCH
            break
        segments.append((descriptor["src"], descriptor["length"]))
        current[2] += descriptor["length"]
        if current[2] == header["length"]:
            out.append((header, segments, header["length"]))
            current = None
    else:
        code = fault
        if current is not None and code is None:
            code = LENGTH_MISMATCH
    if current is not None:
        out.append((current[0], current[1], current[2] - current[2] % MTU))

    # a failing read stops the queue at the frame that holds it
    for k, (header, segments, sent) in enumerate(out):
        offset = 0
        for address, length in segments:
            bad = [a for a in error_addresses if address <= a < address + length]
            if bad and offset + min(bad) - address < sent:
                frame_start = (offset + min(bad) - address) // MTU * MTU
                return out[:k] + [(header, segments, frame_start)], READ_ERROR
            offset += length
    return out, code


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

def opcode(index, count):
    if count == 1:
        return 0x03
    return 0x00 if index == 0 else 0x02 if index == count - 1 else 0x01


def frame(dest_mac, src_mac, fields, payload):
    header = (struct.pack(">BBHB", fields["opcode"], fields["generation"], fields["queue_pair"],
                          fields["source_queue"])
              + fields["psn"].to_bytes(3, "big")
              + struct.pack(">QIIHHI", fields["remote_address"], fields["remote_key"],
                            fields["message_length"], len(payload), 0, fields["message_offset"]))
    body = dest_mac.to_bytes(6, "big") + src_mac.to_bytes(6, "big") + b"\x88\xb5" + header + payload
    body += bytes(max(0, 60 - len(body)))
    return body + struct.pack("<I", zlib.crc32(body))


def queue_frames(memory, works, *, dest_mac, port_mac, source_queue, queue_pair, generation,
                 first_psn=0):
    frames, psn = [], first_psn
    for header, segments, sent in works:
        data = b"".join(memory.read(address, length) for address, length in segments)
        length = header["length"]
        count = -(-length // MTU)
        for index in range(sent // MTU + (1 if sent % MTU else 0)):
            offset = index * MTU
            fields = {"opcode": opcode(index, count), "generation": generation,
                      "queue_pair": queue_pair, "source_queue": source_queue, "psn": psn,
                      "remote_address": (header["dest"] + offset) % (1 << 64),
                      "remote_key": header["src"] & 0xFFFFFFFF, "message_length": length,
                      "message_offset": offset}
            frames.append(frame(dest_mac, port_mac, fields, data[offset:offset + MTU]))
            psn += 1
    return frames


def scenario_frames(scenario, results, generation=1):
    """Expected distinct frames per (port, queue) for a scenario run without faults in the
    peer, replaying its steps on a copy of its memory."""
    memory = scenario.memory.copy()
    contexts, expected, psns, codes_seen = {}, {}, {}, {}
    errors = dict(scenario.host.get("error_addresses", {}))
    starts = iter(results)
    for step in scenario.steps:
        if step["op"] == "context":
            contexts[(step["port"], step["queue"])] = step
        elif step["op"] == "write":
            memory.write(step["address"], bytes.fromhex(step["data"]))
        elif step["op"] == "start":
            if next(starts) == "rejected":
                continue
            key = (step["port"], step["queue"])
            context = contexts[key]
            works, code = messages(memory, step["table"], step["first"], step["last"], errors)
            frames = queue_frames(memory, works, dest_mac=context["dest_mac"],
                                  port_mac=scenario.port_macs[step["port"]],
                                  source_queue=16 * step["port"] + step["queue"],
                                  queue_pair=context["queue_pair"], generation=generation,
                                  first_psn=psns.get(key, 0))
            expected.setdefault(key, []).extend(frames)
            psns[key] = psns.get(key, 0) + len(frames)
            codes_seen[key] = code or 0
    return expected, codes_seen
