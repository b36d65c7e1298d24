# Writes the test cases of tests/cases from fixed seeds.

import argparse
import filecmp
import itertools
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ansd_model as m

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
MAX_LINES = 16384


# Data sources

def entropy(data):
    freq = [0] * 256
    for b in data:
        freq[b] += 1
    n = len(data)
    return -sum(c / n * math.log2(c / n) for c in freq if c)


def text_vocabulary(rng, size=2000):
    alphabet = bytes(range(33, 127))
    weights = [1 / (i + 1) ** 0.6 for i in range(len(alphabet))]
    words = [bytes(rng.choices(alphabet, weights, k=rng.randint(2, 9))) for _ in range(size)]
    cum = list(itertools.accumulate(1 / (i + 1) for i in range(size)))
    return words, cum


def pseudo_text(rng, n, vocabulary):
    words, cum = vocabulary
    separators = [b", ", b". ", b"\n", b"; ", b": ", b" - ", b"(", b") ", b'"', b"_", b"/", b"=", b"\t"]
    out = bytearray()
    while len(out) < n:
        if rng.random() < 0.05:
            out += str(rng.randint(0, 99999)).encode()
        else:
            word = rng.choices(words, cum_weights=cum)[0]
            out += word.capitalize() if rng.random() < 0.2 else word
        out += b" " if rng.random() < 0.7 else rng.choice(separators)
    return bytes(out[:n])


def random_data(rng, n):
    kind = rng.choice(["uniform", "skewed", "steep", "few", "two", "one", "ascii"])
    if kind == "uniform":
        return bytes(rng.randrange(256) for _ in range(n))
    if kind == "skewed":
        return bytes(rng.choices(range(256), [0.97 ** i for i in range(256)], k=n))
    if kind == "steep":
        return bytes(rng.choices(range(256), [0.6 ** i for i in range(256)], k=n))
    if kind == "few":
        symbols = rng.sample(range(256), rng.randint(3, 6))
        return bytes(rng.choice(symbols) for _ in range(n))
    if kind == "two":
        a, b = rng.sample(range(256), 2)
        return bytes(a if rng.random() < 0.9 else b for _ in range(n))
    if kind == "one":
        return bytes([rng.randrange(256)]) * n
    return bytes(rng.randrange(32, 127) for _ in range(n))


def substream(rng, data, counts=None):
    return m.make_substream(data, counts, (rng.randrange(512), rng.randrange(512)))


def random_substreams(rng, count, low, high):
    return [substream(rng, random_data(rng, rng.randint(low, high))) for _ in range(count)]


def payload_substreams(rng, count, low, high):
    subs = []
    while len(subs) < count:
        sub = substream(rng, random_data(rng, rng.randint(low, high)))
        if sub["bits"]:
            subs.append(sub)
    return subs


# Case assembly

def plain(beats):
    return [(b[0], b[1]) for b in beats]


def find(beats, label):
    return next(n for n, b in enumerate(beats) if b[2] == label)


def set_tlast_at_end(beats):
    for b in beats:
        b[1] = 0
    beats[-1][1] = 1


def filler():
    return [[0, 1, ("filler",)]]


def good_block(rng):
    return m.write_block(random_substreams(rng, rng.randint(3, 5), 0, 300))


# Error sub-cases, one function per code, each returning a list of variants

def errors_1(rng):
    beats = m.write_block(payload_substreams(rng, 3, 20, 200))
    beats[0][0] = m.block_header(3, lanes=4)
    return [beats]


def errors_2(rng):
    beats = m.write_block(payload_substreams(rng, 3, 100, 300))
    n = find(beats, ("count", 1, 7))
    beats[n][0] = (beats[n][0] & ~(0xFFFF << 32)) | (600 << 32)
    return [beats]


def errors_3(rng):
    # Substream 0 has exactly 4,096 payload bits: uniform counts of 2 cost
    # 8 bits a byte. Substream 1's counts then sum to 511.
    first = substream(rng, bytes(rng.randrange(256) for _ in range(512)), [2] * 256)
    assert first["bits"] == 4096
    subs = [first] + payload_substreams(rng, 2, 100, 300)
    beats = m.write_block(subs)
    labels = [b[2] for b in beats[:find(beats, ("sub", 1))]]
    assert labels.count(("chunk", 0)) == 1

    counts = subs[1]["counts"]
    s = next(s for s in range(256) if counts[s])
    n = find(beats, ("count", 1, s // 8))
    beats[n][0] -= 1 << (16 * (s % 8))
    return [beats]


def errors_4(rng):
    subs = [substream(rng, bytes(rng.randrange(32, 127) for _ in range(rng.randint(200, 400)))) for _ in range(14)]
    beats = m.write_block(subs, header_burst=12)
    moved = [b for b in beats if b[2][0] in ("sub", "count") and b[2][1] == 12]
    beats = [b for b in beats if b not in moved]
    n = find(beats, ("count", 11, 31)) + 1
    beats[n:n] = moved
    set_tlast_at_end(beats)
    return [beats]


def errors_5(rng):
    variants = []

    beats = m.write_block(payload_substreams(rng, 3, 100, 300))
    n = find(beats, ("chunk", 1))
    beats[n][0] = (beats[n][0] & ~(0xFF << 8)) | (77 << 8)
    variants.append(beats)

    # A chunk one beat longer than what its substream still expects
    subs = payload_substreams(rng, 3, 100, 300)
    subs[0] = substream(rng, bytes(rng.randrange(256) for _ in range(300)))
    beats = m.write_block(subs)
    n = max(k for k, b in enumerate(beats) if b[2] == ("chunk", 0))
    nbeats = ((beats[n][0] >> 16) & 7) + 1
    assert nbeats < 8
    beats[n][0] = m.chunk_header(0, nbeats + 1)
    variants.append(beats)
    return variants


def zero_tail_substream(rng):
    """A small substream whose last payload beat is zero."""
    while True:
        sub = substream(rng, random_data(rng, rng.randint(10, 60)))
        if sub["beats"] and sub["beats"][-1] == 0:
            return sub


def errors_6(rng):
    variants = []
    for label in (("count", 1, 10), ("chunk", 1), ("sub", 2)):
        beats = m.write_block(payload_substreams(rng, 4, 100, 300))
        beats[find(beats, label)][1] = 1
        variants.append(beats)
    return variants


def errors_7(rng):
    variants = []

    # Last beat is the last count beat of a substream with no payload
    subs = payload_substreams(rng, 3, 50, 200)
    tail = substream(rng, bytes([0x5A]) * 40)
    beats = m.write_block(subs)
    beats[0][0] = m.block_header(4)
    beats.append([m.substream_header(3, tail["length"], 0, tail["state_a"], tail["state_b"]), 0, ("sub", 3)])
    beats += [[value, 0, ("count", 3, j)] for j, value in enumerate(m.count_beats(tail["counts"]))]
    for b in beats:
        b[1] = 0
    variants.append(beats + filler())

    # Last beat is a payload beat. Its content is zero, so the expected bytes
    # do not depend on whether the beat itself or a fill beat reaches the lane.
    subs = payload_substreams(rng, 2, 50, 200) + [zero_tail_substream(rng)]
    beats = m.write_block(subs)
    n = max(k for k, b in enumerate(beats) if b[2] == ("chunk", 2))
    moved = beats[n:n + 1 + ((beats[n][0] >> 16) & 7) + 1]
    beats = beats[:n] + beats[n + len(moved):] + moved
    assert beats[-1][2][0] == "pay" and beats[-1][0] == 0
    for b in beats:
        b[1] = 0
    variants.append(beats + filler())
    return variants


def errors_8(rng):
    beats = m.write_block(payload_substreams(rng, 3, 50, 200))
    n = find(beats, ("sub", 1))
    beats[n][0] = (beats[n][0] & ~(0xFF << 8)) | (5 << 8)
    return [beats]


def errors_9(rng):
    variants = []

    beats = m.write_block(payload_substreams(rng, 3, 50, 200))
    n = find(beats, ("count", 0, 31)) + 1
    beats.insert(n, [0x0000_1234_0000_0004, 0, ("bad",)])
    variants.append(beats)

    # Block header that announces two substreams, followed by a third header
    subs = [substream(rng, bytes(rng.randrange(256) for _ in range(400)))] + payload_substreams(rng, 2, 50, 200)
    beats = m.write_block(subs)
    beats[0][0] = m.block_header(2)
    variants.append(beats)

    beats = m.write_block(payload_substreams(rng, 3, 50, 200))
    n = find(beats, ("sub", 2))
    beats.insert(n, [m.block_header(1), 0, ("bad",)])
    variants.append(beats)
    return variants


def errors_10(rng):
    variants = []

    # Header declares two more payload beats than the symbols use
    subs = payload_substreams(rng, 3, 100, 300)
    subs[1]["bits"] += 256
    subs[1]["beats"] += [0, 0]
    variants.append(m.write_block(subs))

    # Header declares 7 bits fewer than the symbols use
    subs = payload_substreams(rng, 3, 100, 300)
    subs[2] = substream(rng, random_data(rng, 200))
    while subs[2]["bits"] < 16:
        subs[2] = substream(rng, random_data(rng, 200))
    bits = subs[2]["bits"] - 7
    payload = sum(beat << (128 * j) for j, beat in enumerate(subs[2]["beats"])) & ((1 << bits) - 1)
    subs[2]["bits"] = bits
    subs[2]["beats"] = [(payload >> (128 * j)) & m.BEAT_MASK for j in range((bits + 127) // 128)]
    variants.append(m.write_block(subs))
    return variants


ERROR_CASES = [errors_1, errors_2, errors_3, errors_4, errors_5, errors_6, errors_7, errors_8, errors_9, errors_10]


# Cases

def case_workload(report=False):
    rng = random.Random(1001)
    vocabulary = text_vocabulary(rng)
    subs = [substream(rng, pseudo_text(rng, 4096, vocabulary)) for _ in range(4 * m.LANES)]
    beats = m.write_block(subs, chunk=2)

    if not report:
        return beats

    data = b"".join(s["data"] for s in subs)
    bits = sum(s["bits"] for s in subs)
    per_sub = [entropy(s["data"]) for s in subs]
    low, high = m.ideal_cycles(subs)
    print("workload: entropy %.3f bits/symbol (substreams %.3f to %.3f), coded %.3f bits/symbol"
          % (sum(per_sub) / len(per_sub), min(per_sub), max(per_sub), bits / len(data)))
    simulated, stalls = m.simulate_cycles(plain(beats))
    for label, cycles in (("ideal, builds of 256 cycles", low), ("ideal, builds of 384 cycles", high),
                          ("simulated with FIFO stalls", simulated)):
        print("workload: %-28s %6d cycles, sustained %.2f%%" % (label, cycles, 100 * len(data) / (m.LANES * cycles)))
    print("workload: lane stall cycles for payload %s" % stalls)
    return beats


def case_basic():
    rng = random.Random(1002)
    beats = []
    for count in (5, 8):
        beats += m.write_block(random_substreams(rng, count, 1, 600))
    return beats


def case_lengths():
    rng = random.Random(1003)
    subs = [substream(rng, random_data(rng, n)) for n in (0, 1, 15, 16, 17)]
    subs.append(substream(rng, pseudo_text(rng, 4095, text_vocabulary(rng))))
    subs.append(substream(rng, bytes([0xC3]) * 300))
    assert subs[-1]["counts"][0xC3] == 512 and subs[-1]["bits"] == 0
    return m.write_block(subs)


def case_many():
    rng = random.Random(1004)
    beats = m.write_block(random_substreams(rng, 300, 0, 24))
    beats += m.write_block([substream(rng, bytes([0x41]) * 4096)])
    beats += m.write_block([substream(rng, bytes(rng.randrange(256) for _ in range(64)))])
    beats += m.write_block(random_substreams(rng, 4, 0, 200))
    return beats


def case_headers():
    rng = random.Random(1005)
    beats = m.write_block(random_substreams(rng, 10, 50, 500), header_burst=8)
    first_chunk = find(beats, ("chunk", 0))
    assert sum(1 for b in beats[:first_chunk] if b[2][0] == "sub") == 8
    return beats


def case_errors():
    rng = random.Random(1006)
    beats = []
    for make in ERROR_CASES:
        for variant in make(rng):
            beats += variant + good_block(rng)
    return beats


def case_error(code):
    rng = random.Random(2000 + code)
    return ERROR_CASES[code - 1](rng)[0] + good_block(rng)


def case_random(seed):
    rng = random.Random(3000 + seed)
    beats = []
    for _ in range(rng.randint(1, 3)):
        subs = []
        for _ in range(rng.randint(1, 20)):
            high = rng.choice([0, 16, 300, 1500])
            subs.append(substream(rng, random_data(rng, rng.randint(0, high))))
        beats += m.write_block(subs, rng=random.Random(rng.randrange(1 << 32)))
    return beats


def all_cases(report=False):
    cases = [
        ("workload", lambda: case_workload(report)),
        ("basic", case_basic),
        ("lengths", case_lengths),
        ("many", case_many),
        ("headers", case_headers),
        ("errors", case_errors),
    ]
    cases += [("error_%d" % code, lambda code=code: case_error(code)) for code in range(1, 11)]
    cases += [("random_%d" % n, lambda n=n: case_random(n)) for n in range(1, 4)]
    return cases


# Files

def write_case(folder, name, beats):
    stream = plain(beats)
    result = m.decode_stream(stream)
    assert result["idle"], name
    assert m.first_error_is_certain(result), name
    out = m.expected_output(result)
    assert len(stream) < MAX_LINES and len(out) < MAX_LINES, name

    with open(os.path.join(folder, name + ".in.hex"), "w") as f:
        f.write("%033x\n" % len(stream))
        for data, last in stream:
            f.write("%033x\n" % ((last << 128) | data))
    with open(os.path.join(folder, name + ".out.hex"), "w") as f:
        f.write("%040x\n" % len(out))
        for data, keep, dest, last in out:
            f.write("%040x\n" % ((last << 152) | (dest << 144) | (keep << 128) | data))
    regs = result["regs"]
    with open(os.path.join(folder, name + ".regs.hex"), "w") as f:
        for key in ("error_code", "format_error", "block_count", "substream_count", "byte_count"):
            f.write("%08x\n" % regs[key])

    codes = sorted(set(code for _, code in result["errors"]))
    print("%-10s in %5d  out %5d  error %2d  blocks %3d  packets %3d  bytes %6d  codes %s"
          % (name, len(stream), len(out), regs["error_code"], regs["block_count"],
             regs["substream_count"], regs["byte_count"], codes))
    return result


def generate(folder):
    os.makedirs(folder, exist_ok=True)
    for name, make in all_cases(report=True):
        write_case(folder, name, make())


def check(folder):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        fresh = sorted(f for f in os.listdir(scratch) if f.endswith(".hex"))
        committed = sorted(f for f in os.listdir(folder) if f.endswith(".hex"))
        if fresh != committed:
            print("file sets differ: %s" % sorted(set(fresh) ^ set(committed)))
            return 1
        _, mismatch, errors = filecmp.cmpfiles(scratch, folder, fresh, shallow=False)
        if mismatch or errors:
            print("files differ: %s" % (mismatch + errors))
            return 1
    print("all %d case files match" % len(fresh))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases in tests/cases.")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--out", default=CASES_DIR, help="output folder")
    args = parser.parse_args()
    folder = os.path.normpath(args.out)
    if args.check:
        return check(folder)
    generate(folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
