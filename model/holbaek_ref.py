#!/usr/bin/env python3
"""Reference model of the Holbaek-FEC code, flit format and link rules."""

import random
import sys

# field and code

FIELD_POLY = 0x11D
DATA_SYMBOLS = 32
CODE_SYMBOLS = 36
PARITY_SYMBOLS = CODE_SYMBOLS - DATA_SYMBOLS
CODEWORDS = 8
BEAT_BYTES = 32
FLIT_BEATS = 8
FRAME_BEATS = 9
FLIT_BYTES = FLIT_BEATS * BEAT_BYTES

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def gf_pow(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % 255]


def poly_eval(coefficients, x):
    """Value at x of a polynomial given lowest degree first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


def _generator():
    poly = [1]
    for root in range(PARITY_SYMBOLS):
        factor = [EXP[root], 1]
        product = [0] * (len(poly) + 1)
        for i, a in enumerate(poly):
            for j, b in enumerate(factor):
                product[i + j] ^= gf_mul(a, b)
        poly = product
    return poly


# lowest degree first, monic
GENERATOR = _generator()


def rs_encode(data):
    """36 symbols c_0..c_35 in transmission order from 32 data symbols."""
    if len(data) != DATA_SYMBOLS:
        raise ValueError("a codeword holds 32 data symbols")
    remainder = [0] * PARITY_SYMBOLS
    for symbol in data:
        feedback = symbol ^ remainder[PARITY_SYMBOLS - 1]
        for k in range(PARITY_SYMBOLS - 1, 0, -1):
            remainder[k] = remainder[k - 1] ^ gf_mul(GENERATOR[k], feedback)
        remainder[0] = gf_mul(GENERATOR[0], feedback)
    # c_32 is the coefficient of x^3
    return list(data) + [remainder[k] for k in range(PARITY_SYMBOLS - 1, -1, -1)]


def syndromes(codeword):
    """S_k = c(alpha^k), with c_i the coefficient of x^(35-i)."""
    result = []
    for k in range(PARITY_SYMBOLS):
        value = 0
        for symbol in codeword:
            value = gf_mul(value, EXP[k]) ^ symbol
        result.append(value)
    return result


def berlekamp_massey(syndrome):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(len(syndrome)):
        discrepancy = syndrome[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= gf_mul(locator[i], syndrome[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_div(discrepancy, previous_discrepancy)
        update = [0] * shift + [gf_mul(scale, c) for c in previous]
        candidate = [a ^ b for a, b in zip(locator + [0] * len(update), update + [0] * len(locator))]
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def rs_decode(codeword):
    """(corrected codeword, changed positions, uncorrectable) for up to two symbol errors."""
    syndrome = syndromes(codeword)
    if not any(syndrome):
        return list(codeword), [], False
    locator, length = berlekamp_massey(syndrome)
    if length > PARITY_SYMBOLS // 2 or len(locator) - 1 != length:
        return list(codeword), [], True

    # chien search over the 36 positions
    positions = []
    for i in range(CODE_SYMBOLS):
        inverse = EXP[(255 - (CODE_SYMBOLS - 1 - i)) % 255]
        if poly_eval(locator, inverse) == 0:
            positions.append(i)
    if len(positions) != length:
        return list(codeword), [], True

    # forney, first root alpha^0
    evaluator = [0] * PARITY_SYMBOLS
    for i, s in enumerate(syndrome):
        for j, c in enumerate(locator):
            if i + j < PARITY_SYMBOLS:
                evaluator[i + j] ^= gf_mul(s, c)
    derivative = [locator[j] if j % 2 == 1 else 0 for j in range(1, len(locator))]
    corrected = list(codeword)
    for i in positions:
        locator_value = EXP[CODE_SYMBOLS - 1 - i]
        inverse = gf_div(1, locator_value)
        denominator = poly_eval(derivative, inverse)
        if denominator == 0:
            return list(codeword), [], True
        corrected[i] ^= gf_mul(locator_value, gf_div(poly_eval(evaluator, inverse), denominator))
    if any(syndromes(corrected)):
        return list(codeword), [], True
    return corrected, positions, False


# interleave

def beat_position(codeword, symbol):
    """(beat, byte) of a codeword's symbol within a coded flit."""
    if symbol < DATA_SYMBOLS:
        return symbol // 4, 8 * (symbol % 4) + codeword
    return FLIT_BEATS, 8 * (symbol - DATA_SYMBOLS) + codeword


def encode_flit(flit):
    """Nine beats of 32 bytes from a 256-byte flit."""
    if len(flit) != FLIT_BYTES:
        raise ValueError("a flit holds 256 bytes")
    beats = [list(flit[BEAT_BYTES * b:BEAT_BYTES * (b + 1)]) for b in range(FLIT_BEATS)] + [[0] * BEAT_BYTES]
    for codeword in range(CODEWORDS):
        data = [beats[beat][byte] for beat, byte in (beat_position(codeword, s) for s in range(DATA_SYMBOLS))]
        coded = rs_encode(data)
        for s in range(DATA_SYMBOLS, CODE_SYMBOLS):
            beat, byte = beat_position(codeword, s)
            beats[beat][byte] = coded[s]
    return beats


def split_frame(beats):
    return [[beats[b][j] for b, j in (beat_position(c, s) for s in range(CODE_SYMBOLS))] for c in range(CODEWORDS)]


def decode_frame(beats):
    """(256-byte flit, uncorrectable, corrected_symbols) from nine received beats."""
    output = [list(beat) for beat in beats]
    uncorrectable = False
    changed = 0
    for codeword, symbols in enumerate(split_frame(beats)):
        corrected, positions, failed = rs_decode(symbols)
        uncorrectable |= failed
        for s in positions:
            beat, byte = beat_position(codeword, s)
            output[beat][byte] = corrected[s]
        changed += len(positions)
    flit = [byte for beat in output[:FLIT_BEATS] for byte in beat]
    return flit, uncorrectable, 0 if uncorrectable else changed


def beat_to_hex(beat):
    """A beat as one $readmemh word, byte j at bits 8j+7:8j."""
    return "%064x" % int.from_bytes(bytes(beat), "little")


def hex_to_beat(text):
    return list(int(text, 16).to_bytes(BEAT_BYTES, "little"))


# link header

NOP, DATA, INIT, INIT_SEEN = 0, 1, 2, 3
SEQUENCE_SPACE = 64
WINDOW = 32


def pack_header(kind, seq=0, ack=0, nak=0, req=0):
    return (kind & 3) | (seq & 63) << 2 | (ack & 63) << 8 | (nak & 1) << 14 | (req & 1) << 15


def unpack_header(value):
    return {"type": value & 3, "seq": value >> 2 & 63, "ack": value >> 8 & 63, "nak": value >> 14 & 1, "req": value >> 15 & 1}


def header_bytes(value):
    return [value & 0xFF, value >> 8 & 0xFF]


def behind(expected, seq):
    return (expected - seq) % SEQUENCE_SPACE


# link rules

class LinkEnd:
    """One end of a link, a frame at a time: transmitter, receiver and init state."""

    def __init__(self, replay_timeout=8):
        self.replay_timeout = replay_timeout
        self.reset()

    def reset(self):
        self.active = False
        self.peer_seen = False
        self.confirmed = False
        self.flush = self.replay_timeout
        self.restarts = 0
        self.restart_state()

    def restart_state(self):
        self.expected = 0
        self.waiting = False
        self.req = 0
        self.timer = 0
        self.next = 0
        self.oldest = 0
        self.last_req = 0
        self.store = {}
        self.replay = []
        self.requests = 0

    # transmit side

    def next_frame(self, source):
        """The header and payload of the next frame; source() gives new payload or None."""
        if self.replay:
            seq = self.replay.pop(0)
            return self._header(DATA, seq), self.store[seq]
        if self.active and self.confirmed and behind(self.next, self.oldest) < WINDOW:
            payload = source()
            if payload is not None:
                seq = self.next
                self.store[seq] = payload
                self.next = (seq + 1) % SEQUENCE_SPACE
                return self._header(DATA, seq), payload
        if not self.active:
            return pack_header(INIT_SEEN if self.peer_seen else INIT), None
        return self._header(NOP, self.next), None

    def _header(self, kind, seq):
        return pack_header(kind, seq, self.expected, int(self.waiting), self.req)

    # receive side

    def tick(self):
        """One frame time of the replay timer and the init flush."""
        if self.flush:
            self.flush -= 1
        if self.active and self.waiting:
            self.timer += 1
            if self.timer >= self.replay_timeout:
                self._request()

    def _request(self):
        self.waiting = True
        self.req ^= 1
        self.timer = 0
        self.requests += 1

    def receive(self, header, payload, correctable):
        """Acts on one received flit. Returns the delivered payload or None."""
        if self.flush:
            return None
        if not self.active:
            return self._receive_init(header, correctable)
        if not correctable:
            if not self.waiting:
                self._request()
            return None
        fields = unpack_header(header)
        if fields["type"] == INIT:
            self.restarts += 1
            self.restart_state()
            self.active = False
            self.peer_seen = True
            self.confirmed = False
            return None
        if fields["type"] == INIT_SEEN:
            return None
        self.confirmed = True
        self._transmitter(fields)
        distance = behind(self.expected, fields["seq"])
        if fields["type"] == DATA and distance == 0:
            self.expected = (self.expected + 1) % SEQUENCE_SPACE
            self.waiting = False
            return payload
        if fields["type"] == DATA and 1 <= distance <= WINDOW:
            return None
        if fields["type"] == NOP and distance == 0:
            return None
        if not self.waiting:
            self._request()
        return None

    def _receive_init(self, header, correctable):
        if not correctable:
            return None
        kind = unpack_header(header)["type"]
        if kind == INIT:
            self.peer_seen = True
        elif kind == INIT_SEEN or self.peer_seen:
            self.peer_seen = True
            self.active = True
            self.restart_state()
        return None

    def _transmitter(self, fields):
        ack = fields["ack"]
        in_window = behind(ack, self.oldest) <= behind(self.next, self.oldest)
        if in_window:
            while self.oldest != ack:
                self.store.pop(self.oldest, None)
                self.oldest = (self.oldest + 1) % SEQUENCE_SPACE
        # a request outside the window only updates the req value
        if fields["nak"] and fields["req"] != self.last_req and in_window:
            self.replay = []
            seq = ack
            while seq != self.next:
                if seq in self.store:
                    self.replay.append(seq)
                seq = (seq + 1) % SEQUENCE_SPACE
        self.last_req = fields["req"]


# self-test

def _check(condition, message):
    if not condition:
        raise AssertionError(message)


def _test_field():
    for a in range(1, 256):
        _check(gf_mul(a, gf_div(1, a)) == 1, f"inverse of {a:#x}")
    _check(EXP[255] == 1 and len(set(EXP[:255])) == 255, "alpha is primitive")
    for root in range(PARITY_SYMBOLS):
        _check(poly_eval(GENERATOR, EXP[root]) == 0, f"alpha^{root} is a root of g")


def _test_code(rng):
    for _ in range(300):
        data = [rng.randrange(256) for _ in range(DATA_SYMBOLS)]
        codeword = rs_encode(data)
        _check(codeword[:DATA_SYMBOLS] == data, "systematic")
        _check(not any(syndromes(codeword)), "syndromes of a codeword are zero")
        for count in (1, 2):
            received = list(codeword)
            for position in rng.sample(range(CODE_SYMBOLS), count):
                received[position] ^= rng.randrange(1, 256)
            corrected, positions, failed = rs_decode(received)
            _check(not failed and corrected == codeword and len(positions) == count, f"{count} errors corrected")
        received = list(codeword)
        for position in rng.sample(range(CODE_SYMBOLS), 3):
            received[position] ^= rng.randrange(1, 256)
        corrected, positions, failed = rs_decode(received)
        # a bounded-distance decoder either flags three errors or lands on another codeword
        _check(failed or (corrected != codeword and not any(syndromes(corrected))), "three errors")


def _test_flit(rng):
    for _ in range(20):
        flit = [rng.randrange(256) for _ in range(FLIT_BYTES)]
        beats = encode_flit(flit)
        _check(beats[:FLIT_BEATS] == [flit[BEAT_BYTES * b:BEAT_BYTES * (b + 1)] for b in range(FLIT_BEATS)], "data beats pass through")
        decoded, failed, count = decode_frame(beats)
        _check(decoded == flit and not failed and count == 0, "clean frame")
        for beat in range(FRAME_BEATS):
            length = rng.randrange(1, 17)
            start = rng.randrange(0, BEAT_BYTES - length + 1)
            received = [list(b) for b in beats]
            for byte in range(start, start + length):
                received[beat][byte] ^= rng.randrange(1, 256)
            decoded, failed, count = decode_frame(received)
            _check(decoded == flit and not failed and count == length, "burst of up to 16 bytes corrected")
    for value in (0, 0xFFFF, 0x8001, 0x4ABC):
        fields = unpack_header(value)
        _check(pack_header(fields["type"], fields["seq"], fields["ack"], fields["nak"], fields["req"]) == value, "header round trip")
    for codeword in range(CODEWORDS):
        places = {beat_position(codeword, s) for s in range(CODE_SYMBOLS)}
        _check(len(places) == CODE_SYMBOLS, "interleave is one to one")


def _test_link(rng, trials=16, frames=3000):
    """Two ends over a channel that delays, corrupts and drops frames, with resets of either end."""
    for trial in range(trials):
        delay = rng.randrange(1, 5)
        timeout = 2 * delay + 4
        ends = [LinkEnd(timeout), LinkEnd(timeout)]
        channels = [[None] * delay, [None] * delay]
        sent = [[], []]
        delivered = [[], []]
        session = [0, 0]
        restarts = [0, 0]
        counter = [0, 0]
        loss = rng.choice([0.0, 0.02, 0.1])
        resets = sorted(rng.sample(range(frames // 2), rng.randrange(0, 3)))
        for frame in range(frames):
            for side in range(2):
                end = ends[side]

                def source(side=side):
                    if rng.random() < 0.3:
                        return None
                    counter[side] += 1
                    tag = (session[side], counter[side])
                    sent[side].append(tag)
                    return tag

                header, payload = end.next_frame(source if frame < frames - 400 else lambda: None)
                correct = rng.random() >= loss
                channels[side].append((header, payload, correct) if rng.random() >= loss / 2 else None)
            for side in range(2):
                arrived = channels[1 - side].pop(0)
                ends[side].tick()
                if arrived is not None:
                    header, payload, correct = arrived
                    result = ends[side].receive(header, payload, correct)
                    if result is not None:
                        delivered[side].append(result)
                # a restart drops the flits that the peer had not acknowledged
                if ends[side].restarts != restarts[side]:
                    restarts[side] = ends[side].restarts
                    session[side] += 1
            if resets and frame == resets[0]:
                resets.pop(0)
                side = rng.randrange(2)
                ends[side].reset()
                restarts[side] = 0
                session[side] += 1
        for side in range(2):
            got = delivered[1 - side]
            _check(len(got) == len(set(got)), f"trial {trial}: a flit was delivered twice")
            _check(got == sorted(got), f"trial {trial}: flits out of order")
            last = [tag for tag in sent[side] if tag[0] == session[side]]
            missing = [tag for tag in last if tag not in set(got)]
            _check(not missing, f"trial {trial}: flits of the last session lost: {missing[:4]}")


def self_test(seed=1):
    rng = random.Random(seed)
    _test_field()
    _test_code(rng)
    _test_flit(rng)
    _test_link(rng)
    return True


if __name__ == "__main__":
    try:
        self_test(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    except AssertionError as failure:
        print(f"model self-test failed: {failure}")
        print("0 passed, 1 failed")
        sys.exit(1)
    print("model self-test passed")
    print("1 passed, 0 failed")
