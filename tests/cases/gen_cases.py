#!/usr/bin/env python3
"""Writes the flit vectors that the testbench reads with $readmemh."""

import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import holbaek_ref as ref  # noqa: E402

FLITS = 64
UNCORRECTABLE_FROM = 56


def error_pattern(rng, index):
    """Nine beats of error bytes for vector flit index."""
    errors = [[0] * ref.BEAT_BYTES for _ in range(ref.FRAME_BEATS)]

    def hit(codeword, symbols):
        for symbol in symbols:
            beat, byte = ref.beat_position(codeword, symbol)
            errors[beat][byte] = rng.randrange(1, 256)

    if index < 4:
        pass
    elif index < 12:
        hit(rng.randrange(ref.CODEWORDS), [rng.randrange(ref.CODE_SYMBOLS)])
    elif index < 24:
        for codeword in range(ref.CODEWORDS):
            hit(codeword, [rng.randrange(ref.CODE_SYMBOLS)])
    elif index < 36:
        for codeword in range(ref.CODEWORDS):
            hit(codeword, rng.sample(range(ref.CODE_SYMBOLS), 2))
    elif index < 48:
        beat = index % ref.FRAME_BEATS
        length = 16 if index % 3 == 0 else rng.randrange(1, 17)
        start = rng.randrange(0, ref.BEAT_BYTES - length + 1)
        for byte in range(start, start + length):
            errors[beat][byte] = rng.randrange(1, 256)
    elif index < UNCORRECTABLE_FROM:
        # header bytes and parity beat
        errors[0][0] = rng.randrange(1, 256)
        errors[0][1] = rng.randrange(1, 256)
        for codeword in range(2, ref.CODEWORDS):
            hit(codeword, [ref.DATA_SYMBOLS + rng.randrange(ref.PARITY_SYMBOLS)])
    else:
        count = 1 if index < 60 else rng.randrange(2, ref.CODEWORDS + 1)
        for codeword in rng.sample(range(ref.CODEWORDS), count):
            hit(codeword, rng.sample(range(ref.CODE_SYMBOLS), 3 + rng.randrange(2)))
    return errors


def main():
    rng = random.Random(2026)
    files = {name: [] for name in ("flit_data", "flit_coded", "flit_error", "flit_decoded", "flit_status")}
    for index in range(FLITS):
        while True:
            payload = [rng.randrange(256) for _ in range(ref.FLIT_BYTES)]
            header = ref.pack_header(ref.DATA, index % ref.SEQUENCE_SPACE, rng.randrange(64), 0, rng.randrange(2))
            payload[0:2] = ref.header_bytes(header)
            # the testbench finds a vector flit by this tag in bytes 2 to 5
            payload[2:6] = (0x40000000 | index).to_bytes(4, "little")
            coded = ref.encode_flit(payload)
            errors = error_pattern(rng, index)
            received = [[a ^ b for a, b in zip(beat, error)] for beat, error in zip(coded, errors)]
            decoded, failed, count = ref.decode_frame(received)
            if failed == (index >= UNCORRECTABLE_FROM):
                break
        if not failed and decoded != payload:
            raise SystemExit(f"flit {index}: the model did not restore the flit")
        files["flit_data"] += [ref.beat_to_hex(payload[32 * b:32 * (b + 1)]) for b in range(ref.FLIT_BEATS)]
        files["flit_coded"] += [ref.beat_to_hex(beat) for beat in coded]
        files["flit_error"] += [ref.beat_to_hex(beat) for beat in errors]
        files["flit_decoded"] += [ref.beat_to_hex(decoded[32 * b:32 * (b + 1)]) for b in range(ref.FLIT_BEATS)]
        files["flit_status"].append("%02x" % (int(failed) << 5 | count))
    for name, lines in files.items():
        (HERE / f"{name}.hex").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
