#!/usr/bin/env python3
import argparse
import os
import random
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_vectors  # noqa: E402
import hsc_decoder  # noqa: E402
import hsc_model  # noqa: E402
from hsc_decoder import StreamError  # noqa: E402
from hsc_model import BitWriter, parameter, reciprocal  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SCENE_FILES = ("samples.hex", "streams.hex", "index.hex")
# The bench's run aligned plays this stream for a last code that fills its last word.
ALIGNED_STREAM = ("mixed", 3, 13, 16)


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name} {detail}".rstrip())


def rice_bits(value, k, width):
    writer = BitWriter()
    writer.rice(value, k, width)
    return format(writer.value, f"0{writer.length}b") if writer.length else ""


def parameter_of_sum(total):
    # One value whose code is the requested sum.
    value = total // 2 if total % 2 == 0 else -(total + 1) // 2
    return parameter([value])


# HAND-COMPUTED CASES
def arithmetic(tally):
    tally.check("reciprocal 2^16", reciprocal(1 << 16) == (16, 1 << 23, (1 << 24) - 1), reciprocal(1 << 16))
    tally.check("reciprocal 3*2^20", reciprocal(3 << 20) == (21, 3 << 22, 11184810), reciprocal(3 << 20))
    tally.check("reciprocal 2^48-1", reciprocal((1 << 48) - 1) == (47, (1 << 24) - 1, 1 << 23))
    tally.check("reciprocal 2^47+1", reciprocal((1 << 47) + 1) == (47, 1 << 23, (1 << 24) - 1))
    tally.check("reciprocal 1", reciprocal(1) == (0, 1 << 23, (1 << 24) - 1))
    tally.check("reciprocal 0", reciprocal(0) == (0, 0, 0))

    tally.check("rice 7 k0", rice_bits(7, 0, 13) == "1" * 14 + "0")
    tally.check("rice -5 k2", rice_bits(-5, 2, 13) == "110" + "01")
    tally.check("rice 0 k3", rice_bits(0, 3, 13) == "0000")
    tally.check("rice escape 8 k0", rice_bits(8, 0, 13) == "1" * 16 + format(16, "013b"))
    tally.check("rice escape 100 k0", rice_bits(100, 0, 13) == "1" * 16 + "0000011001000")
    tally.check("rice escape -4095 k7", rice_bits(-4095, 7, 13) == "1" * 16 + format(8189, "013b"))
    tally.check("rice escape clamp W16", rice_bits(-(1 << 14) + 1, 2, 16) == "1" * 16 + format(32765, "016b"))
    tally.check("rice longest short code", rice_bits(31, 2, 13) == "1" * 15 + "0" + "10")

    for total, expected in ((0, 0), (127, 0), (128, 1), (255, 1), (256, 2), (1 << 21, 15), (1 << 22, 15)):
        tally.check(f"parameter S={total}", parameter_of_sum(total) == expected, parameter_of_sum(total))

    tally.check("sat24 high", int(hsc_model.sat24(np.int64(1 << 23))) == (1 << 23) - 1)
    tally.check("sat24 low", int(hsc_model.sat24(np.int64(-(1 << 23) - 1))) == -(1 << 23))
    brightest = np.full((1, 64), -(1 << 23), dtype=np.int64)
    tally.check("brightness saturates", int(hsc_model.brightness(brightest)[0]) == (1 << 48) - 1)

    one = np.array([[-256]], dtype=np.int64)
    tally.check("deflation rounding", int(hsc_model.deflate(one, np.array([-256]), np.array([16128]))[0, 0]) == -4)
    tally.check("deflation half up", int(hsc_model.deflate(np.zeros((1, 1), dtype=np.int64),
                                                           np.array([1 << 13]), np.array([-1]))[0, 0]) == 0)
    tally.check("deflation half up positive", int(hsc_model.deflate(np.zeros((1, 1), dtype=np.int64),
                                                                    np.array([1 << 13]), np.array([1]))[0, 0]) == -1)

    raw = np.zeros((64, 2), dtype=np.int64)
    raw[:32, 0] = 3
    raw[:32, 1] = 3
    raw[0, 1] = 2
    tally.check("centroid rounding", list(hsc_model.centroid(raw)) == [2, 1])

    t, values = hsc_model.quantize(np.array([1 << 60, -(1 << 60), 1 << 23, -(1 << 23), (1 << 23) - 1]), 24, 12)
    tally.check("quantize shift", t == 24 + 12 - 12)
    tally.check("quantize clamp and rounding", list(values) == [1 << 10, -(1 << 10) + 1, 1, 0, 0], list(values))

    words, _ = hsc_model.encode_block(np.full((64, 64), 2000), 16, 16, 0x1234)
    tally.check("header word", words[0] == 0xB5F81234, f"{words[0]:08x}")

    # Design-review block: one bright pixel over 63 at 1,000, W = 8.
    block = np.full((64, 64), 1000, dtype=np.int64)
    block[41] = 1064
    _, trace = hsc_model.encode_block(block, 4, 8, 0)
    first, second, third = trace["passes"][:3]
    tally.check("bright block pass 1", first["j"] == 41 and int(first["vq"][0]) == -1 and int(first["vq"][41]) == 64)
    tally.check("bright block pass 2", second["j"] == 0 and int(second["b"][0]) == 1024 and int(second["Q"][5]) == -4)
    tally.check("bright block pass 3", third["j"] == 0 and third["m"] == 0 and not third["vq"].any())


# COMMITTED VECTORS
def read_hex(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("//")]


def read_manifest(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("#"):
                scene, block, pixels, width, words, snr, error = line.split()
                rows[(scene, int(block), int(pixels), int(width))] = (int(words), snr, int(error))
    return rows


def load_streams(folder, scene):
    blocks = hsc_model.read_samples(os.path.join(folder, scene, "samples.hex"))
    words = [int(fields[0], 16) for fields in read_hex(os.path.join(folder, scene, "streams.hex"))]
    entries = read_hex(os.path.join(folder, scene, "index.hex"))
    streams = []
    for ordinal, fields in enumerate(entries[:-1]):
        block, pixels, width, offset, length = (int(field, 16) for field in fields)
        if block != ordinal % len(blocks):
            raise ValueError(f"{scene}: stream {ordinal} codes block {block}, not {ordinal % len(blocks)}")
        streams.append((block, pixels, width, ordinal, blocks[block], words[offset:offset + length]))
    return entries[-1], streams


def faults_of(words, trace, raw):
    try:
        fields = hsc_decoder.decode_block(words)
    except StreamError as error:
        return [str(error)]
    return hsc_decoder.compare(fields, trace, raw)


def round_trip(tally, folder, coverage, scene_list):
    manifest = read_manifest(os.path.join(folder, "manifest.txt"))
    count = 0
    aligned_bits = None
    for scene, _, _ in scene_list:
        last, streams = load_streams(folder, scene)
        tally.check(f"{scene} index end", " ".join(last) == gen_vectors.END_OF_INDEX, last)
        for block, pixels, width, ordinal, raw, words in streams:
            name = f"{scene} block {block} p {pixels} W {width}"
            expected, trace = hsc_model.encode_block(raw, pixels, width, ordinal)
            tally.check(f"{name} words", expected == words)
            faults = faults_of(words, trace, raw)
            tally.check(f"{name} round trip", not faults, "; ".join(faults[:3]))
            if faults:
                continue
            fields = hsc_decoder.decode_block(words)
            snr, error = hsc_decoder.quality(raw, fields["reconstruction"])
            row = manifest.get((scene, block, pixels, width))
            tally.check(f"{name} manifest", row == (len(words), gen_vectors.format_snr(snr), error), row)
            note_coverage(coverage, trace, raw, words)
            if (scene, block, pixels, width) == ALIGNED_STREAM:
                aligned_bits = (trace["bits"], 32 * len(words))
            count += 1
    if ALIGNED_STREAM[0] in [scene for scene, _, _ in scene_list]:
        tally.check("stream of the run aligned ends on a word boundary",
                    aligned_bits is not None and aligned_bits[0] == aligned_bits[1],
                    f"{ALIGNED_STREAM}: bits and word bits {aligned_bits}")
    tally.check(f"manifest rows of {os.path.basename(folder)}", count == len(manifest), f"{count} streams, {len(manifest)} rows")


def note_coverage(coverage, trace, raw, words):
    def escapes(values, k):
        return any(hsc_model.signed_to_code(int(value)) >> k >= 16 for value in values)

    width = trace["width"]
    coverage["no padding"] |= trace["bits"] == 32 * len(words)
    coverage["centroid escape"] |= escapes(np.diff(trace["centroid"]), trace["centroid_k"])
    seen_bright = False
    for record in trace["passes"]:
        bright = int(record["b"][record["j"]])
        coverage["spectrum escape"] |= escapes(np.diff(raw[record["j"]]), record["spectrum_k"])
        coverage["coefficient escape"] |= escapes(record["vq"], record["coefficient_k"])
        coverage["lower clamp"] |= bool((hsc_model.round_shift(record["A"], record["t"]) < -(1 << (width - 2)) + 1).any())
        coverage["tie"] |= bright > 0 and int((record["b"] == bright).sum()) > 1
        coverage["reciprocal k < 23"] |= 0 < bright < (1 << 23)
        coverage["reciprocal k >= 23"] |= bright >= (1 << 23)
        coverage["zero brightness after a pass"] |= seen_bright and bright == 0
        coverage["coefficient parameter 14"] |= record["coefficient_k"] == 14
        coverage["spectrum parameter 12"] |= record["spectrum_k"] == 12
        seen_bright |= bright > 0


# REGENERATION
def regeneration(tally, folder):
    target = os.path.join(ROOT, "build", "model", "selftest", "cases")
    started = time.time()
    gen_vectors.generate(target)
    print(f"regenerated in {time.time() - started:.1f} s")
    extra = gen_vectors.EXTRA_FOLDER
    names = (["manifest.txt"] + [os.path.join(scene, file) for scene, _, _ in gen_vectors.scenes() for file in SCENE_FILES]
             + [os.path.join(extra, "manifest.txt")]
             + [os.path.join(extra, scene, file) for scene, _, _ in gen_vectors.extra_scenes() for file in SCENE_FILES])
    for name in names:
        committed = os.path.join(folder, name)
        if not os.path.exists(committed):
            tally.check(f"regenerate {name}", False, "missing from the committed vectors")
            continue
        with open(committed, "rb") as first, open(os.path.join(target, name), "rb") as second:
            tally.check(f"regenerate {name}", first.read() == second.read(), "differs from a fresh run")


# BAD INPUTS
def corruption(tally, folder):
    rng = random.Random(7)
    missed = []
    tried = 0
    for scene, block, pixels, width in (("flat", 0, 1, 8), ("lowrank", 0, 4, 8), ("mixed", 3, 13, 16),
                                        ("extreme", 0, 12, 8), ("mixed", 1, 16, 12)):
        _, streams = load_streams(folder, scene)
        ordinal, raw, words = next((ordinal, raw, words) for entry_block, entry_pixels, entry_width, ordinal, raw, words
                                   in streams if (entry_block, entry_pixels, entry_width) == (block, pixels, width))
        _, trace = hsc_model.encode_block(raw, pixels, width, ordinal)
        length = 32 * len(words)
        positions = range(length) if length <= 1280 else sorted(rng.sample(range(length), 250))
        for position in positions:
            bad = list(words)
            bad[position // 32] ^= 1 << (31 - position % 32)
            tried += 1
            if not faults_of(bad, trace, raw):
                missed.append(f"{scene} {block} {pixels} {width} bit {position}")
        tally.check(f"{scene} p {pixels} W {width} truncated", bool(faults_of(words[:-1], trace, raw)))
        tally.check(f"{scene} p {pixels} W {width} extra word", bool(faults_of(words + [0], trace, raw)))
    tally.check(f"bit flips detected ({tried})", not missed, ", ".join(missed[:5]))


def main():
    parser = argparse.ArgumentParser(description="Check the model, the decoder and the committed test vectors.")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"), help="vectors to check")
    args = parser.parse_args()

    started = time.time()
    tally = Tally()
    coverage = dict.fromkeys(("no padding", "centroid escape", "spectrum escape", "coefficient escape",
                              "lower clamp", "tie", "reciprocal k < 23", "reciprocal k >= 23",
                              "zero brightness after a pass", "coefficient parameter 14",
                              "spectrum parameter 12"), False)
    for step in (lambda: arithmetic(tally), lambda: round_trip(tally, args.cases, coverage, gen_vectors.scenes()),
                 lambda: round_trip(tally, os.path.join(args.cases, gen_vectors.EXTRA_FOLDER), coverage,
                                    gen_vectors.extra_scenes()),
                 lambda: regeneration(tally, args.cases), lambda: corruption(tally, args.cases)):
        try:
            step()
        except (OSError, ValueError, StopIteration, StreamError) as error:
            tally.check("vectors readable", False, f"{type(error).__name__}: {error}")
    for name, seen in coverage.items():
        tally.check(f"vectors reach {name}", seen)

    print(f"selftest took {time.time() - started:.1f} s")
    print(f"{tally.passed} passed, {tally.failed} failed")
    sys.exit(1 if tally.failed else 0)


if __name__ == "__main__":
    main()
