#!/usr/bin/env python3
import argparse
import random
import sys
import zlib

FLIT_BITS = 5120
BEAT_BITS = 1024
BEATS = 5
SLOT_BITS = 512
SLOTS = 9
SLOT_OFFSET = 64
MASK_OFFSET = 4672
NAK_VALID_BIT = 4681
NAK_SEQ_OFFSET = 4682
CRC_OFFSET = 5088
PAD_BITS = 20
MESSAGE_BITS = FLIT_BITS + PAD_BITS
SYMBOL_BITS = 10
SYMBOLS_PER_FLIT = MESSAGE_BITS // SYMBOL_BITS
SYMBOLS_PER_WORD = 24
WORD_BITS = SYMBOLS_PER_WORD * SYMBOL_BITS
CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF
SEQ_MOD = 1024
REPLAY_SLOTS = 25
WIDTH_CODES = {0: 1, 1: 2, 2: 4}


def get_bits(value, offset, width):
    return (value >> offset) & ((1 << width) - 1)


def put_bits(value, offset, width, field):
    if field < 0 or field >> width:
        raise ValueError(f"field {field:#x} does not fit in {width} bits")
    mask = ((1 << width) - 1) << offset
    return (value & ~mask) | (field << offset)


def bit_reverse32(value):
    return int(f"{value:032b}"[::-1], 2)


# crc-32

def crc_register(bits, crc=CRC_INIT):
    for bit in bits:
        feedback = ((crc >> 31) & 1) ^ bit
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc_serial(flit):
    covered = flit & ((1 << CRC_OFFSET) - 1)
    return crc_register((covered >> j) & 1 for j in range(FLIT_BITS))


def crc_fast(flit):
    # zlib runs the reflected register over bytes taken lsb first, which is
    # the serial order of flit bits, so only the register and final xor differ
    covered = flit & ((1 << CRC_OFFSET) - 1)
    data = covered.to_bytes(FLIT_BITS // 8, "little")
    return bit_reverse32(zlib.crc32(data) ^ 0xFFFFFFFF)


def crc_polynomial(flit):
    # remainder of (init * x^5120 + message * x^32) over the generator
    covered = flit & ((1 << CRC_OFFSET) - 1)
    message = int(f"{covered:0{FLIT_BITS}b}"[::-1], 2)
    dividend = (CRC_INIT << FLIT_BITS) ^ (message << 32)
    generator = (1 << 32) | CRC_POLY
    for position in range(dividend.bit_length() - 1, 31, -1):
        if (dividend >> position) & 1:
            dividend ^= generator << (position - 32)
    return dividend


# link flit

def build_flit(seq, slots, ack_seq=0, ack_valid=False, nak_seq=None):
    if len(slots) != SLOTS:
        raise ValueError("a flit has nine slots")
    flit = 0
    flit = put_bits(flit, 0, 10, seq)
    flit = put_bits(flit, 10, 10, ack_seq)
    flit = put_bits(flit, 20, 1, int(bool(ack_valid)))
    flit = put_bits(flit, 21, 1, int(nak_seq is not None))
    mask = 0
    for index, slot in enumerate(slots):
        if slot is None:
            continue
        flit = put_bits(flit, SLOT_OFFSET + SLOT_BITS * index, SLOT_BITS, slot)
        mask |= 1 << index
    flit = put_bits(flit, MASK_OFFSET, SLOTS, mask)
    if nak_seq is not None:
        flit = put_bits(flit, NAK_VALID_BIT, 1, 1)
        flit = put_bits(flit, NAK_SEQ_OFFSET, 10, nak_seq)
    return put_bits(flit, CRC_OFFSET, 32, crc_fast(flit))


def parse_flit(flit):
    mask = get_bits(flit, MASK_OFFSET, SLOTS)
    slots = []
    for index in range(SLOTS):
        data = get_bits(flit, SLOT_OFFSET + SLOT_BITS * index, SLOT_BITS)
        slots.append(data if (mask >> index) & 1 else None)
    nak_valid = get_bits(flit, NAK_VALID_BIT, 1)
    return {
        "seq": get_bits(flit, 0, 10),
        "ack_seq": get_bits(flit, 10, 10),
        "ack_valid": get_bits(flit, 20, 1),
        "control_present": get_bits(flit, 21, 1),
        "flit_type": get_bits(flit, 22, 2),
        "slots": slots,
        "nak_seq": get_bits(flit, NAK_SEQ_OFFSET, 10) if nak_valid else None,
        "crc": get_bits(flit, CRC_OFFSET, 32),
    }


def flit_errors(flit):
    errors = []
    fields = parse_flit(flit)
    if fields["crc"] != crc_fast(flit):
        errors.append("crc")
    if fields["control_present"] != get_bits(flit, NAK_VALID_BIT, 1):
        errors.append("control present bit differs from nak valid")
    if get_bits(flit, 22, 42):
        errors.append("header bits 22 to 63 not zero")
    for index, data in enumerate(fields["slots"]):
        if data is None and get_bits(flit, SLOT_OFFSET + SLOT_BITS * index, SLOT_BITS):
            errors.append(f"empty slot {index} not zero")
    if fields["nak_seq"] is None and get_bits(flit, NAK_SEQ_OFFSET, 10):
        errors.append("nak sequence without nak valid")
    if get_bits(flit, NAK_SEQ_OFFSET + 10, CRC_OFFSET - NAK_SEQ_OFFSET - 10):
        errors.append("control bits 4692 to 5087 not zero")
    return errors


def beats(flit):
    return [get_bits(flit, BEAT_BITS * index, BEAT_BITS) for index in range(BEATS)]


def flit_from_beats(beat_list):
    flit = 0
    for index, beat in enumerate(beat_list):
        flit |= beat << (BEAT_BITS * index)
    return flit


# slot filling

def pack_slots(queue0, queue1, priority=0, empty_only=False):
    # pops the transaction flits taken into one link flit; returns the nine
    # slots and the new priority port
    queues = (queue0, queue1)
    slots = [None] * SLOTS
    if empty_only:
        return slots, priority
    for beat in range(BEATS - 1):
        ready = [bool(queue0), bool(queue1)]
        if ready[0] and ready[1]:
            slots[2 * beat] = queues[priority].pop(0)
            slots[2 * beat + 1] = queues[1 - priority].pop(0)
            priority = 1 - priority
        elif ready[0] or ready[1]:
            port = 0 if ready[0] else 1
            slots[2 * beat] = queues[port].pop(0)
            if port == priority:
                priority = 1 - priority
    if queues[priority]:
        slots[8] = queues[priority].pop(0)
        priority = 1 - priority
    elif queues[1 - priority]:
        slots[8] = queues[1 - priority].pop(0)
    return slots, priority


# symbols and lanes

def symbols(flit):
    return [get_bits(flit, SYMBOL_BITS * index, SYMBOL_BITS) for index in range(SYMBOLS_PER_FLIT)]


def stream_symbols(flits):
    stream = []
    for flit in flits:
        stream.extend(symbols(flit))
    return stream


def deal(stream, width):
    # complete lane words only: a partial word is never sent
    lanes = []
    for lane in range(width):
        lane_symbols = stream[lane::width]
        words = []
        for start in range(0, len(lane_symbols) - SYMBOLS_PER_WORD + 1, SYMBOLS_PER_WORD):
            word = 0
            for position, symbol in enumerate(lane_symbols[start:start + SYMBOLS_PER_WORD]):
                word |= symbol << (SYMBOL_BITS * position)
            words.append(word)
        lanes.append(words)
    return lanes


def interleave_lanes(lanes):
    count = min(len(words) for words in lanes)
    return [lanes[lane][index] for index in range(count) for lane in range(len(lanes))]


def undeal(lanes):
    width = len(lanes)
    per_lane = []
    for words in lanes:
        lane_symbols = []
        for word in words:
            lane_symbols.extend(get_bits(word, SYMBOL_BITS * p, SYMBOL_BITS) for p in range(SYMBOLS_PER_WORD))
        per_lane.append(lane_symbols)
    count = min(len(s) for s in per_lane)
    return [per_lane[m % width][m // width] for m in range(count * width)]


def flits_from_symbols(stream):
    flits = []
    for start in range(0, len(stream) - SYMBOLS_PER_FLIT + 1, SYMBOLS_PER_FLIT):
        value = 0
        for index, symbol in enumerate(stream[start:start + SYMBOLS_PER_FLIT]):
            value |= symbol << (SYMBOL_BITS * index)
        if value >> FLIT_BITS:
            raise ValueError("pad bits not zero")
        flits.append(value)
    return flits


def stop_multiple(width):
    return 12 * width


# replay order at flit granularity

class StoredFlit:
    def __init__(self, seq, has_transaction):
        self.seq = seq
        self.started = False
        self.has_transaction = has_transaction


class ReplayModel:
    # a boundary is the read side's next flit start; events between two
    # boundaries are applied in the order given (an ack ahead of a nak in the
    # same cycle). the packer is taken to build each new flit as the read
    # side starts it, so a disable empties every flit started after it.

    def __init__(self, width=4):
        self.width = width
        self.stored = []
        self.read = 0
        self.pending = None
        self.next_seq = 0
        self.state = "running"
        self.started = 0
        self.counters = {"tx": 0, "replayed": 0, "acks": 0, "naks": 0, "timeouts": 0, "ignored": 0}

    def window(self):
        return [flit for flit in self.stored if flit.started]

    def _find(self, seq):
        for index, flit in enumerate(self.stored):
            if flit.started and flit.seq == seq:
                return index
        return None

    def _retire(self, count):
        if count == 0:
            return
        del self.stored[:count]
        self.read = max(0, self.read - count)
        if self.pending is not None and self._find(self.pending) is None:
            window = self.window()
            self.pending = window[0].seq if window else None

    def _full_window(self):
        if len(self.stored) == REPLAY_SLOTS and self.read == len(self.stored) and self.pending is None:
            self.pending = self.stored[0].seq

    def ack(self, seq):
        index = None if self.state == "stopped" else self._find(seq)
        if index is None:
            self.counters["ignored"] += 1
            return
        self._retire(index + 1)
        self.counters["acks"] += 1

    def nak(self, seq):
        index = None if self.state == "stopped" else self._find(seq)
        if index is None:
            self.counters["ignored"] += 1
            return
        self._retire(index)
        self.pending = seq
        self.counters["naks"] += 1

    def timer(self):
        window = self.window()
        if self.state == "stopped" or not window:
            raise ValueError("the replay timer runs only while the window holds a flit")
        self.pending = window[0].seq
        self.counters["timeouts"] += 1

    def disable(self):
        if self.state == "running":
            self.state = "draining"

    def boundary(self):
        if self.state == "stopped":
            return None
        if self.state == "draining" and self.started % stop_multiple(self.width) == 0:
            if not any(flit.has_transaction for flit in self.stored):
                self.state = "stopped"
                return None
        self._full_window()
        if self.pending is not None:
            self.read = self._find(self.pending)
            self.pending = None
        if self.read < len(self.stored):
            flit = self.stored[self.read]
        else:
            flit = StoredFlit(self.next_seq, self.state == "running")
            self.next_seq = (self.next_seq + 1) % SEQ_MOD
            self.stored.append(flit)
        replay = flit.started
        flit.started = True
        self.read += 1
        self.started += 1
        self.counters["tx"] += 1
        if replay:
            self.counters["replayed"] += 1
        self._full_window()
        return flit.seq, replay

    def run(self, events):
        order = []
        for event in events:
            kind = event[0]
            if kind == "start":
                order.append(self.boundary())
            elif kind == "ack":
                self.ack(event[1])
            elif kind == "nak":
                self.nak(event[1])
            elif kind == "timer":
                self.timer()
            elif kind == "disable":
                self.disable()
            else:
                raise ValueError(f"unknown event {event!r}")
        return order


# self-test

def selftest():
    failures = []
    checks = 0

    def check(name, condition):
        nonlocal checks
        checks += 1
        if not condition:
            failures.append(name)
            print(f"FAIL {name}")

    # published check values for the string 123456789
    text = b"123456789"
    msb_first = [(byte >> (7 - k)) & 1 for byte in text for k in range(8)]
    lsb_first = [(byte >> k) & 1 for byte in text for k in range(8)]
    check("crc-32/mpeg-2 check value 0x0376e6e7", crc_register(msb_first) == 0x0376E6E7)
    check("crc-32 reflected check value 0xcbf43926",
          bit_reverse32(crc_register(lsb_first)) ^ 0xFFFFFFFF == 0xCBF43926)

    zero_crc = crc_serial(0)
    check("all-zero flit crc, serial equals polynomial remainder", zero_crc == crc_polynomial(0))
    check("all-zero flit crc, serial equals zlib form", zero_crc == crc_fast(0))
    empty = build_flit(0, [None] * SLOTS)
    check("empty flit of sequence 0 is zero but for its crc", empty == zero_crc << CRC_OFFSET)

    generator = random.Random(1)
    for trial in range(3):
        slots = [generator.getrandbits(SLOT_BITS) if generator.random() < 0.7 else None for _ in range(SLOTS)]
        flit = build_flit(generator.randrange(SEQ_MOD), slots, generator.randrange(SEQ_MOD),
                          generator.random() < 0.5, generator.randrange(SEQ_MOD))
        check(f"random flit {trial} crc field equals serial crc", get_bits(flit, CRC_OFFSET, 32) == crc_serial(flit))
        check(f"random flit {trial} crc equals polynomial remainder", crc_serial(flit) == crc_polynomial(flit))
        check(f"random flit {trial} parses clean", not flit_errors(flit))
        check(f"random flit {trial} slots survive", parse_flit(flit)["slots"] == slots)
    corrupted = build_flit(5, [None] * SLOTS) ^ (1 << 4000)
    check("a flipped bit fails the crc", "crc" in flit_errors(corrupted))

    marker = build_flit(0, [None, (1 << SLOT_BITS) - 1] + [None] * 7)
    flit_beats = beats(marker)
    check("slot 1 fills beat 0 from bit 576", get_bits(flit_beats[0], 576, 448) == (1 << 448) - 1)
    check("slot 1 ends in beat 1 bits 0 to 63", get_bits(flit_beats[1], 0, 65) == (1 << 64) - 1)
    eighth = beats(build_flit(0, [None] * 8 + [1]))
    check("slot 8 starts at beat 4 bit 64", get_bits(eighth[4], 64, 1) == 1)
    check("slot-valid mask at beat 4 bit 576", get_bits(eighth[4], 576 + 8, 1) == 1)
    check("crc at beat 4 bits 992 to 1023", get_bits(eighth[4], 992, 32) == crc_fast(flit_from_beats(eighth)))

    check("514 symbols a flit", SYMBOLS_PER_FLIT == 514 and len(symbols(empty)) == 514)
    check("pad symbols are zero", symbols(empty)[512:] == [0, 0])
    for width in (1, 2, 4):
        ends = [count for count in range(1, 12 * width + 1) if count * SYMBOLS_PER_FLIT % (SYMBOLS_PER_WORD * width) == 0]
        check(f"x{width} streams end on a lane word only after {12 * width} flits", ends == [12 * width])
        stream = stream_symbols([build_flit(seq, [None] * SLOTS) for seq in range(12 * width)])
        lanes = deal(stream, width)
        check(f"x{width}: {12 * width} flits give 257 words a lane", all(len(words) == 257 for words in lanes))
        check(f"x{width}: dealing round trip", undeal(lanes) == stream)
    pattern = build_flit(3, [generator.getrandbits(SLOT_BITS) for _ in range(SLOTS)])
    check("x1 word 0 is stream bits 0 to 239", deal(symbols(pattern), 1)[0][0] == get_bits(pattern, 0, 240))
    check("x4 lane 1 word 0 starts with stream symbol 1",
          get_bits(deal(symbols(pattern), 4)[1][0], 0, 10) == symbols(pattern)[1])

    queue0 = [f"a{n}" for n in range(6)]
    queue1 = [f"b{n}" for n in range(6)]
    slots, priority = pack_slots(queue0, queue1)
    check("both ports: slots alternate from port 0",
          slots == ["a0", "b0", "b1", "a1", "a2", "b2", "b3", "a3", "a4"] and priority == 1)
    slots, priority = pack_slots(["c0", "c1"], [], 0)
    check("one port: even slots of beats 0 and 1", slots == ["c0", None, "c1", None] + [None] * 5)

    model = ReplayModel(4)
    order = model.run([("start",)] * 50)
    expected = [(seq, False) for seq in range(25)] + [(seq, True) for seq in range(25)]
    check("full window with acks withheld replays the window in order", order == expected)
    model = ReplayModel(4)
    order = model.run([("start",)] * 6 + [("ack", 1), ("nak", 3), ("start",), ("start",), ("start",), ("start",)])
    check("nak rewinds at the next boundary", order[6:] == [(3, True), (4, True), (5, True), (6, False)])
    check("ack then nak counted", model.counters["acks"] == 1 and model.counters["naks"] == 1)
    model = ReplayModel(4)
    model.run([("start",)] * 4 + [("ack", 2), ("nak", 1)])
    check("nak for a flit retired by the same-cycle ack is ignored",
          model.pending is None and model.counters["ignored"] == 1)
    model = ReplayModel(4)
    order = model.run([("start",)] * 27 + [("ack", 10), ("start",)])
    check("a late ack moves a replay on to the oldest flit left", order[-1] == (11, True))
    model = ReplayModel(4)
    order = model.run([("start",)] * 6 + [("nak", 1), ("ack", 2), ("start",)])
    check("a retired rewind target moves to the oldest flit left", order[-1] == (3, True))
    model = ReplayModel(1)
    order = model.run([("start",)] * 3 + [("disable",)] + [("start",)] * 9 + [("ack", 2), ("start",)])
    check("x1 drain stops after 12 flits once acknowledged", order[-1] is None and model.counters["tx"] == 12)
    model = ReplayModel(1)
    order = model.run([("start",)] * 3 + [("disable",)] + [("start",)] * 10)
    check("x1 drain goes on while a transaction is unacknowledged", order[-1] == (12, False))

    print(f"selftest: {checks - len(failures)} of {checks} checks passed")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Shaoxing-FLM reference model")
    parser.add_argument("--selftest", action="store_true", help="check the model against known facts")
    args = parser.parse_args()
    if not args.selftest:
        parser.error("nothing to do: the model is imported by gen_cases.py, or run with --selftest")
    sys.exit(0 if selftest() else 1)


if __name__ == "__main__":
    main()
