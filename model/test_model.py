# Self-checks of the reference model: tables, round trips and error codes.

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ansd_model as m
import gen_cases as g

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL: " + message)


def test_table():
    expect(sorted(m.spread(k) for k in range(512)) == list(range(512)), "spread is not a permutation")

    counts = [0] * 256
    counts[7] = 3
    counts[9] = 509
    table = m.build_table(counts)
    example = [table[m.spread(k)] for k in range(3)]
    expect(example == [(7, 8, 256), (7, 7, 0), (7, 7, 128)], "count 3 example gives %s" % example)

    counts = [0] * 256
    counts[200] = 512
    table = m.build_table(counts)
    expect(all(table[m.spread(r)] == (200, 0, r) for r in range(512)), "count 512 entries")

    rng = random.Random(5)
    for _ in range(50):
        counts = m.normalize(g.random_data(rng, rng.randint(1, 3000)))
        table = m.build_table(counts)
        for s, nb, base in table:
            expect(0 <= nb <= 9 and 0 <= base and base + (1 << nb) <= 512, "entry range")
        words = m.table_words(table)
        expect(all(w >> 53 == 0 and (w >> 21) & 0x7FF == 0 for w in words), "table word layout")


def test_normalize():
    rng = random.Random(6)
    for _ in range(300):
        data = g.random_data(rng, rng.randint(0, 5000))
        counts = m.normalize(data)
        present = set(data)
        expect(sum(counts) == 512, "counts sum to %d" % sum(counts))
        expect(all((counts[s] > 0) == (s in present) for s in range(256)) or not data, "present symbols")
    full = bytes(range(256)) + bytes(rng.randrange(256) for _ in range(10000))
    expect(min(m.normalize(full)) >= 1, "all 256 symbols present")


def round_trip_blocks(rng, flip=False):
    """Random blocks; returns (substreams sent, decode result)."""
    beats = []
    sent = []
    for _ in range(rng.randint(1, 4)):
        subs = []
        for _ in range(rng.randint(1, 30)):
            n = rng.choice([0, 1, 2, 3, rng.randint(0, 40), rng.randint(0, 2000)])
            subs.append(g.substream(rng, g.random_data(rng, n)))

        # Flip a bit early in a long payload. The bits of each state's last
        # step only set a final state that is never used, so a flip there
        # would not show.
        if flip and not sent:
            subs.append(g.substream(rng, bytes(rng.randrange(256) for _ in range(200))))
            subs[-1]["beats"][0] ^= 1 << 5

        order = random.Random(rng.randrange(1 << 32)) if rng.random() < 0.5 else None
        burst = rng.randint(0, min(len(subs), 12))
        beats += m.write_block(subs, rng=order, header_burst=burst)
        sent += subs
    return sent, m.decode_stream(g.plain(beats)), beats


def check_round_trip(sent, result):
    got = result["substreams"]
    ok = len(got) == len(sent) and not result["errors"] and result["idle"]
    ok = ok and all(a["output"] == b["data"] and a["number"] == (b.get("number", a["index"] % 256)) for a, b in zip(got, sent))
    return ok


def test_round_trip(runs, inject_fault):
    rng = random.Random(7)
    for run in range(runs):
        sent, result, _ = round_trip_blocks(rng, flip=inject_fault and run == 0)
        expect(check_round_trip(sent, result), "round trip %d" % run)

    # A flipped payload bit must change the decode
    for run in range(20):
        sent, result, _ = round_trip_blocks(random.Random(100 + run), flip=True)
        expect(not check_round_trip(sent, result), "flipped bit not detected in run %d" % run)

    # Long substream and large states
    data = g.pseudo_text(rng, 60000, g.text_vocabulary(rng))
    sub = g.substream(rng, data)
    result = m.decode_stream(g.plain(m.write_block([sub])))
    expect(check_round_trip([sub], result), "60,000-byte substream")


def test_simulation():
    streams = []
    rng = random.Random(8)
    for run in range(10):
        streams.append(("random run %d" % run, round_trip_blocks(rng)[2]))
    cases = dict(g.all_cases())
    for name in ("workload", "basic", "lengths", "many", "headers", "random_1", "random_2", "random_3"):
        streams.append((name, cases[name]()))

    # Every legal stream must finish in the cycle model, no slower than its
    # longest lane
    for name, beats in streams:
        stream = g.plain(beats)
        per_lane = [0] * m.LANES
        for s in m.decode_stream(stream)["substreams"]:
            per_lane[s["lane"]] += s["length"]
        try:
            cycles, _ = m.simulate_cycles(stream)
        except RuntimeError as error:
            expect(False, "simulation of %s: %s" % (name, error))
            continue
        expect(cycles >= max(per_lane), "simulated cycles of %s" % name)


def test_errors():
    for code, make in enumerate(g.ERROR_CASES, 1):
        for variant, beats in enumerate(make(random.Random(code))):
            good_rng = random.Random(50 + code)
            good = g.good_block(good_rng)
            result = m.decode_stream(g.plain(beats + good))
            first = result["errors"][0][1] if result["errors"] else 0
            expect(first == code, "error case %d.%d gives code %d" % (code, variant, first))
            expect(result["idle"], "error case %d.%d leaves a block open" % (code, variant))
            expect(m.first_error_is_certain(result), "error case %d.%d races" % (code, variant))

            # The good block after it decodes exactly
            good_subs = [s for s in result["substreams"] if s["input_done"] >= len(beats)]
            alone = m.decode_stream(g.plain(good))
            expect([s["output"] for s in good_subs] == [s["output"] for s in alone["substreams"]]
                   and not alone["errors"], "good block after error case %d.%d" % (code, variant))

    # Every accepted substream decodes to its full length after an error
    result = m.decode_stream(g.plain(g.case_errors()))
    expect(all(len(s["output"]) == s["length"] for s in result["substreams"]), "full lengths after errors")
    expect(sorted(set(c for _, c in result["errors"])) == list(range(1, 11)), "codes 1 to 10 all reached")


def main():
    parser = argparse.ArgumentParser(description="Self-check of the reference model.")
    parser.add_argument("--runs", type=int, default=200, help="random round-trip runs")
    parser.add_argument("--inject-fault", action="store_true",
                        help="flip a payload bit in the first round trip, which must then fail")
    args = parser.parse_args()

    test_table()
    test_normalize()
    test_round_trip(args.runs, args.inject_fault)
    test_errors()
    test_simulation()

    if failures:
        print("%d check(s) failed" % len(failures))
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
