#!/usr/bin/env python3
"""Runs the reference model's self-test and checks the vector files against it."""

import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import holbaek_ref as ref  # noqa: E402


def read(name, count):
    path = HERE / f"{name}.hex"
    lines = path.read_text().split()
    if len(lines) != count:
        raise AssertionError(f"{path.name} holds {len(lines)} words, not {count}")
    return lines


def check_vectors():
    flits = 64
    data = read("flit_data", 8 * flits)
    coded = read("flit_coded", 9 * flits)
    errors = read("flit_error", 9 * flits)
    decoded = read("flit_decoded", 8 * flits)
    status = read("flit_status", flits)
    for index in range(flits):
        payload = [byte for word in data[8 * index:8 * index + 8] for byte in ref.hex_to_beat(word)]
        beats = ref.encode_flit(payload)
        if [ref.beat_to_hex(beat) for beat in beats] != coded[9 * index:9 * index + 9]:
            raise AssertionError(f"flit {index}: coded beats differ from the model")
        received = [[a ^ b for a, b in zip(beat, ref.hex_to_beat(word))] for beat, word in zip(beats, errors[9 * index:9 * index + 9])]
        flit, failed, count = ref.decode_frame(received)
        if [ref.beat_to_hex(flit[32 * b:32 * (b + 1)]) for b in range(8)] != decoded[8 * index:8 * index + 8]:
            raise AssertionError(f"flit {index}: decoded beats differ from the model")
        if int(status[index], 16) != (int(failed) << 5 | count):
            raise AssertionError(f"flit {index}: status differs from the model")


def main():
    checks = {"self-test": ref.self_test, "vectors": check_vectors}
    failed = 0
    for name, run in checks.items():
        try:
            run()
            print(f"{name}: pass")
        except AssertionError as failure:
            failed += 1
            print(f"{name}: FAIL {failure}")
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
