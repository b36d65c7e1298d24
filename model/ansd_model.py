# Reference model of the Amesburyite-ANSD stream format and decoder.

LANES = 6
TABLE_LOG = 9
TABLE_SIZE = 1 << TABLE_LOG
BEAT_BITS = 128
BEAT_MASK = (1 << BEAT_BITS) - 1
FIFO_DEPTH = 8
MAX_COUNT = 512

TYPE_BLOCK = 1
TYPE_SUBSTREAM = 2
TYPE_CHUNK = 3

# Table construction

def spread(k):
    return 2 * (((k // 2) * 101) % 256) + (k % 2)


def cumulative(counts):
    starts = []
    total = 0
    for c in counts:
        starts.append(total)
        total += c
    return starts


def build_table(counts):
    """Decode table as a list of (symbol, nb, base) indexed by state."""
    table = [None] * TABLE_SIZE
    k = 0
    for s in range(256):
        for r in range(counts[s]):
            x = counts[s] + r
            nb = TABLE_LOG - (x.bit_length() - 1)
            table[spread(k)] = (s, nb, (x << nb) - TABLE_SIZE)
            k += 1
    return table


def table_words(table):
    """The 256 words of a lane's table macro for one table half."""
    def entry(e):
        s, nb, base = e
        return (base << 12) | (nb << 8) | s
    return [entry(table[2 * w]) | (entry(table[2 * w + 1]) << 32) for w in range(TABLE_SIZE // 2)]


# Normalization and encoding

def normalize(data):
    """Counts summing to 512 with every present byte value at 1 or more."""
    counts = [0] * 256
    if not data:
        counts[0] = MAX_COUNT
        return counts

    freq = [0] * 256
    for b in data:
        freq[b] += 1
    total = len(data)
    for s in range(256):
        if freq[s]:
            counts[s] = max(1, (freq[s] * MAX_COUNT + total // 2) // total)

    # Spread the rounding error over the largest counts, one unit at a time,
    # so no count drops to zero and no single symbol takes the whole error.
    present = sorted((s for s in range(256) if freq[s]), key=lambda s: (-counts[s], s))
    diff = MAX_COUNT - sum(counts)
    while diff:
        for s in present:
            if diff > 0:
                counts[s] += 1
                diff -= 1
            elif counts[s] > 1:
                counts[s] -= 1
                diff += 1
            if diff == 0:
                break
    return counts


def encode_substream(data, counts, final_states=(0, 0)):
    """Encode bytes with two interleaved states.

    Returns (payload, bits, state_a, state_b), where payload is an integer
    whose bit p is payload bit p. The encoder works from the spread and the
    counts alone and never looks at the decode table, so a round trip through
    decode_stream checks both.
    """
    if sum(counts) != TABLE_SIZE or max(counts) > MAX_COUNT:
        raise ValueError("counts must sum to 512 with none above 512")
    starts = cumulative(counts)
    states = [final_states[0] + TABLE_SIZE, final_states[1] + TABLE_SIZE]
    payload = 0
    bits = 0

    # Encode the last step first, so the decoder reads the payload forward
    for i in reversed(range(len(data))):
        s = data[i]
        c = counts[s]
        if c == 0:
            raise ValueError("byte 0x%02x has a count of zero" % s)
        x = states[i % 2]
        nb = 0
        while (x >> nb) >= 2 * c:
            nb += 1
        payload = (payload << nb) | (x & ((1 << nb) - 1))
        bits += nb
        states[i % 2] = spread(starts[s] + (x >> nb) - c) + TABLE_SIZE

    return payload, bits, states[0] - TABLE_SIZE, states[1] - TABLE_SIZE


def make_substream(data, counts=None, final_states=(0, 0)):
    data = bytes(data)
    if counts is None:
        counts = normalize(data)
    payload, bits, state_a, state_b = encode_substream(data, counts, final_states)
    nbeats = (bits + BEAT_BITS - 1) // BEAT_BITS
    return {
        "data": data,
        "length": len(data),
        "counts": list(counts),
        "bits": bits,
        "state_a": state_a,
        "state_b": state_b,
        "beats": [(payload >> (BEAT_BITS * j)) & BEAT_MASK for j in range(nbeats)],
    }


# Beat fields

def block_header(nsub, lanes=LANES):
    return TYPE_BLOCK | (lanes << 8) | (nsub << 16)


def substream_header(number, length, bits, state_a, state_b):
    return TYPE_SUBSTREAM | (number << 8) | (length << 16) | (bits << 32) | (state_a << 64) | (state_b << 80)


def count_beats(counts):
    return [sum(counts[8 * j + i] << (16 * i) for i in range(8)) for j in range(32)]


def chunk_header(number, nbeats):
    return TYPE_CHUNK | (number << 8) | ((nbeats - 1) << 16)


# Block writer

def split_chunks(nbeats, first, size, rng=None):
    chunks = []
    b = 0
    while b < nbeats:
        if rng is not None:
            m = rng.randint(1, 8)
        else:
            m = first if b == 0 else size
        m = min(m, nbeats - b)
        chunks.append((b, m))
        b += m
    return chunks


def write_block(subs, lanes=LANES, first_chunk=8, chunk=4, header_burst=0, rng=None):
    """Beats of one block as [tdata, tlast, label] lists.

    Chunks are ordered by the estimated time at which their lane's FIFO has
    room for them, and headers by the time their table must be built, within
    ordering rules 1 to 3. With rng, the order and chunk sizes are random
    among the legal ones. The first header_burst headers come back to back.
    """
    n = len(subs)

    # Estimated decode timeline per lane
    lane_time = [130 + 384 * (k + 1) for k in range(lanes)]
    start = []
    for i, sub in enumerate(subs):
        start.append(lane_time[i % lanes])
        lane_time[i % lanes] += sub["length"] + 4

    # Time at which each lane starts to consume each of its payload beats
    lane_need = [[] for _ in range(lanes)]
    first_lane_beat = []
    for i, sub in enumerate(subs):
        k = i % lanes
        first_lane_beat.append(len(lane_need[k]))
        nbeats = len(sub["beats"])
        for b in range(nbeats):
            lane_need[k].append(start[i] + sub["length"] * b * BEAT_BITS / max(sub["bits"], 1))

    # A header waits for the build that last read its counts bank, and no
    # payload passes it meanwhile. We place header i after the build of
    # substream i-2 should be done, and later headers at least one counts
    # write plus one build apart, so that the FIFOs are full when the parser
    # stops at a header and never wait long there.
    early = -1e9
    header_key = []
    for i in range(n):
        if i < 2 or i < header_burst:
            header_key.append(early + 2 * i)
        elif i < lanes:
            header_key.append(start[i - 2] - 10)
        else:
            header_key.append(max(start[i] - 1500, header_key[-1] + 420))

    chunk_list = []
    for i, sub in enumerate(subs):
        k = i % lanes
        items = []
        for b, m in split_chunks(len(sub["beats"]), first_chunk, chunk, rng):
            g = first_lane_beat[i] + b + m - FIFO_DEPTH
            if rng is not None:
                key = rng.random()
            elif g <= 0:
                key = header_key[i] + 1
            else:
                key = lane_need[k][g]
            items.append((key, b, m))
        chunk_list.append(items)
    if rng is not None:
        header_key = [rng.random() for _ in range(n)]

    beats = [[block_header(n, lanes), 0, ("block",)]]

    def emit_header(i):
        sub = subs[i]
        number = sub.get("number", i % 256)
        beats.append([substream_header(number, sub["length"], sub["bits"], sub["state_a"], sub["state_b"]), 0, ("sub", i)])
        for j, value in enumerate(count_beats(sub["counts"])):
            beats.append([value, 0, ("count", i, j)])

    def emit_chunk(i, b, m):
        number = subs[i].get("number", i % 256)
        beats.append([chunk_header(number, m), 0, ("chunk", i)])
        for p in range(b, b + m):
            beats.append([subs[i]["beats"][p], 0, ("pay", i, p)])

    next_chunk = [0] * n
    lane_queue = [[] for _ in range(lanes)]

    def done(i):
        return next_chunk[i] == len(chunk_list[i])

    h = 0
    while h < min(header_burst, n):
        emit_header(h)
        lane_queue[h % lanes].append(h)
        h += 1

    while True:
        candidates = []
        if h < n and (h < 2 * lanes or done(h - 2 * lanes)):
            candidates.append((header_key[h], 0, h))
        for queue in lane_queue:
            while queue and done(queue[0]):
                queue.pop(0)
            if queue:
                i = queue[0]
                candidates.append((chunk_list[i][next_chunk[i]][0], 1, i))
        if not candidates:
            break
        _, kind, i = min(candidates)
        if kind == 0:
            emit_header(i)
            lane_queue[i % lanes].append(i)
            h += 1
        else:
            _, b, m = chunk_list[i][next_chunk[i]]
            emit_chunk(i, b, m)
            next_chunk[i] += 1

    assert h == n
    beats[-1][1] = 1
    return beats


def ideal_cycles(subs, lanes=LANES):
    """Cycle estimates from the first input beat to the last output beat.

    The lower one runs the first LANES builds back to back at 256 cycles.
    The other adds the 128 cycles for which the next header's counts writes
    stall each of those builds. Both let every lane decode one byte a cycle
    from then on and ignore FIFO stalls.
    """
    per_lane = [0] * lanes
    for i, sub in enumerate(subs):
        per_lane[i % lanes] += sub["length"]
    first_counts = 2 + 32 * 4
    result = []
    for build in (256, 256 + 128):
        finish = 0
        for k in range(lanes):
            finish = max(finish, first_counts + build * (k + 1) + per_lane[k])
        result.append(finish + 3)
    return result


def step_bits(sub):
    """Bits read by each decode step of a substream."""
    table = build_table(sub["counts"])
    payload = 0
    for j, beat in enumerate(sub["beats"]):
        payload |= beat << (BEAT_BITS * j)
    states = [sub["state_a"], sub["state_b"]]
    bits = []
    pos = 0
    for i in range(sub["length"]):
        _, nb, base = table[states[i % 2]]
        states[i % 2] = base + ((payload >> pos) & ((1 << nb) - 1))
        pos += nb
        bits.append(nb)
    return bits


def simulate_cycles(beats, lanes=LANES, limit=10 ** 6):
    """Cycle estimate of a legal stream, from the first input beat to the
    last decoded byte, with the back end always ready.

    The parser takes one beat a cycle and four cycles per count beat, holds
    a header while the build that reads its counts bank runs, and holds a
    payload beat while its lane's FIFO is full. One builder writes a word a
    cycle except in cycles in which the parser writes counts. A lane decodes
    a byte a cycle and stalls while fewer than 9 bits of the window are
    loaded and payload is still to come. Returns (cycles, lane stall cycles
    for want of payload, per lane).
    """
    result = decode_stream(beats, lanes)
    assert not result["errors"], "simulate_cycles needs a legal stream"
    subs = result["substreams"]
    for s in subs:
        s["steps"] = step_bits(s)
        s["pushed"] = 0
        s["pos"] = 0
        s["done"] = False

    kinds = result["kinds"]

    build_done = {}
    build_queue = list(range(len(subs)))
    counts_done = {}
    building = None
    words = 0
    lane_current = [None] * lanes
    lane_queue = [[s for s in subs if s["lane"] == k] for k in range(lanes)]
    finished = [False] * len(subs)
    for n, s in enumerate(subs):
        s["order"] = n
    stalls = [0] * lanes
    beat = 0
    busy = 0
    cycle = 0
    last_byte = 0

    lane_subs = [list(q) for q in lane_queue]

    def fifo_used(lane):
        return sum(s["pushed"] - (len(s["beats"]) if s["done"] else s["pos"] // BEAT_BITS)
                   for s in lane_subs[lane])

    while cycle < limit:
        counts_write = False

        # Parser
        if busy:
            busy -= 1
            counts_write = True
        elif beat < len(kinds):
            kind, sub = kinds[beat]
            if kind == "sub":
                n = sub["order"]
                if n < 2 or (n - 2) in build_done:
                    beat += 1
            elif kind == "counts":
                busy = 3
                counts_write = True
                beat += 1
                if beat == len(kinds) or kinds[beat][0] != "counts":
                    counts_done[sub["order"]] = cycle + 3
            elif kind == "payload":
                if fifo_used(sub["lane"]) < FIFO_DEPTH:
                    sub["pushed"] += 1
                    beat += 1
            else:
                beat += 1

        # Builder
        if building is None and build_queue:
            n = build_queue[0]
            earlier = n - 2 * lanes
            if counts_done.get(n, limit) < cycle and (earlier < 0 or finished[earlier]):
                building = build_queue.pop(0)
                words = 0
        if building is not None and not counts_write:
            words += 1
            if words == TABLE_SIZE // 2:
                build_done[building] = cycle
                building = None

        # Lanes
        for k in range(lanes):
            sub = lane_current[k]
            if sub is None:
                if lane_queue[k] and build_done.get(lane_queue[k][0]["order"], limit) < cycle:
                    sub = lane_current[k] = lane_queue[k].pop(0)
                    sub["byte"] = 0
                else:
                    continue
            if sub["byte"] < sub["length"]:
                loaded = sub["pushed"] * BEAT_BITS
                if sub["pos"] + 9 > loaded and sub["pushed"] < len(sub["beats"]):
                    stalls[k] += 1
                    continue
                sub["pos"] += sub["steps"][sub["byte"]]
                sub["byte"] += 1
                last_byte = cycle
            if sub["byte"] == sub["length"] and sub["pushed"] == len(sub["beats"]):
                sub["done"] = True
                finished[sub["order"]] = True
                lane_current[k] = None

        cycle += 1
        if all(finished) and beat == len(kinds):
            return last_byte + 3, stalls
    raise RuntimeError("no progress within %d cycles" % limit)


# Decoder of the input beat stream

def decode_payload(sub):
    """Decode one accepted substream; returns (bytes, bits used)."""
    table = build_table(sub["counts"])
    payload = 0
    for j, beat in enumerate(sub["beats"]):
        payload |= beat << (BEAT_BITS * j)
    payload &= (1 << sub["bits"]) - 1
    states = [sub["state_a"], sub["state_b"]]
    pos = 0
    out = bytearray()
    for i in range(sub["length"]):
        s, nb, base = table[states[i % 2]]
        out.append(s)
        states[i % 2] = base + ((payload >> pos) & ((1 << nb) - 1))
        pos += nb
    return bytes(out), pos


def decode_stream(beats, lanes=LANES):
    """Model of the block at its ports for a sequence of (tdata, tlast).

    Returns a dict with the accepted substreams in input order (each with its
    decoded bytes), the error events as (beat index, code) and the register
    values. A lane's code 10 is dated at the beat that completed its
    substream's input, the earliest time the lane can report it.
    """
    errors = []
    accepted = []
    blocks = 0
    mode = "block"
    nsub = headers = 0
    block_subs = []
    current = None
    target = None
    chunk_left = 0
    kinds = []

    def block_done():
        return headers == nsub and all(s["remaining"] == 0 for s in block_subs)

    for t, (data, last) in enumerate(beats):
        last = bool(last)
        kinds.append((mode, target if mode == "payload" else current))
        if mode == "discard":
            if last:
                blocks += 1
                mode = "block"
            continue

        codes = []
        block_last = False
        next_mode = mode

        if mode == "block":
            if data & 15 != TYPE_BLOCK or (data >> 8) & 255 != lanes or (data >> 16) & 0xFFFF == 0:
                codes.append(1)
            else:
                nsub = (data >> 16) & 0xFFFF
                headers = 0
                block_subs = []
                next_mode = "header"

        elif mode == "header":
            kind = data & 15
            if kind == TYPE_SUBSTREAM:
                if headers == nsub:
                    codes.append(9)
                else:
                    number = (data >> 8) & 255
                    if number != headers % 256:
                        codes.append(8)
                    if headers >= 2 * lanes and block_subs[headers - 2 * lanes]["remaining"] > 0:
                        codes.append(4)
                    bits = (data >> 32) & 0xFFFFFF
                    current = {
                        "number": number,
                        "index": headers,
                        "lane": headers % lanes,
                        "length": (data >> 16) & 0xFFFF,
                        "bits": bits,
                        "state_a": (data >> 64) & 511,
                        "state_b": (data >> 80) & 511,
                        "counts": [],
                        "beats": [],
                        "remaining": (bits + BEAT_BITS - 1) // BEAT_BITS,
                    }
                    kinds[-1] = ("sub", current)
                    headers += 1
                    next_mode = "counts"
            elif kind == TYPE_CHUNK:
                number = (data >> 8) & 255
                nbeats = ((data >> 16) & 7) + 1
                kinds[-1] = ("chunk", None)
                target = None
                for lane in range(lanes):
                    pending = [s for s in block_subs if s["lane"] == lane and s["remaining"] > 0]
                    if pending and pending[0]["number"] == number:
                        target = pending[0]
                if target is None or nbeats > target["remaining"]:
                    codes.append(5)
                chunk_left = nbeats
                next_mode = "payload"
            else:
                codes.append(9)

        elif mode == "counts":
            values = [(data >> (16 * i)) & 0xFFFF for i in range(8)]
            if max(values) > MAX_COUNT:
                codes.append(2)
            current["counts"].extend(values)
            if len(current["counts"]) == 256:
                if sum(current["counts"]) != TABLE_SIZE:
                    codes.append(3)
                block_last = headers == nsub and current["remaining"] == 0 and block_done()
                next_mode = "header"

        elif mode == "payload":
            # A payload beat goes into the FIFO even when its TLAST is wrong
            target["beats"].append(data)
            target["remaining"] -= 1
            if target["remaining"] == 0:
                target["input_done"] = t
            chunk_left -= 1
            block_last = block_done()
            next_mode = "payload" if chunk_left else "header"

        if block_last and not last:
            codes.append(7)
        if last and not block_last:
            codes.append(6)

        # Code 7 on the last count beat still accepts the substream
        if mode == "counts" and next_mode == "header" and all(code == 7 for code in codes):
            current["input_done"] = t
            block_subs.append(current)
            accepted.append(current)

        if codes:
            errors.append((t, min(codes)))
            for s in block_subs:
                if s["remaining"]:
                    s["beats"].extend([0] * s["remaining"])
                    s["remaining"] = 0
                    s["input_done"] = t
            if last:
                blocks += 1
                mode = "block"
            else:
                mode = "discard"
        elif block_last:
            blocks += 1
            mode = "block"
        else:
            mode = next_mode

    # Lanes
    for s in accepted:
        s["output"], s["used"] = decode_payload(s)
        if s["used"] != s["bits"]:
            errors.append((s["input_done"], 10))

    errors.sort()
    total_bytes = sum(s["length"] for s in accepted)
    regs = {
        "error_code": errors[0][1] if errors else 0,
        "format_error": 1 if errors else 0,
        "block_count": blocks,
        "substream_count": len(accepted),
        "byte_count": total_bytes & 0xFFFFFFFF,
    }
    return {"substreams": accepted, "errors": errors, "regs": regs, "idle": mode == "block", "kinds": kinds}


def packet_beats(number, data):
    """Output beats of one packet as (tdata, tkeep, tdest, tlast)."""
    if not data:
        return [(0, 0, number, 1)]
    beats = []
    for offset in range(0, len(data), 16):
        part = data[offset:offset + 16]
        beats.append((int.from_bytes(part, "little"), (1 << len(part)) - 1, number, int(offset + 16 >= len(data))))
    return beats


def expected_output(result):
    beats = []
    for s in result["substreams"]:
        beats.extend(packet_beats(s["number"], s["output"]))
    return beats


def first_error_is_certain(result):
    """False when a lane's code 10 could race a later parser error."""
    errors = result["errors"]
    if not errors or errors[0][1] != 10:
        return True
    return all(code == 10 for _, code in errors)
