#!/usr/bin/env python3
"""Random vectors for the symbol decoder testbench, checked against the reference model."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import edec_model as m  # noqa: E402

PREFIX_SINGLE_BIT = 36


def random_config(rng, log_alpha_size, small):
    top = min(log_alpha_size, 8 if small else log_alpha_size)
    split_exponent = rng.randint(0, top)
    msb = rng.randint(0, split_exponent)
    lsb = rng.randint(0, split_exponent - msb)
    return m.HybridConfig(split_exponent, msb, lsb)


def config_word(config):
    return config.split_exponent | (config.msb_in_token << 4) | (config.lsb_in_token << 8)


def token_limit(rng, config, size):
    """Tokens below the limit need fewer than 29 extra bits, except in a few clusters."""
    if rng.random() < 0.05:
        return size
    in_token = config.msb_in_token + config.lsb_in_token
    limit = (1 << config.split_exponent) + ((29 - config.split_exponent + in_token) << in_token)
    return max(2, min(size, limit))


def random_counts(rng, log_alpha_size, size):
    shape = rng.random()
    if shape < 0.1:
        counts = [0] * (1 << log_alpha_size)
        counts[rng.randrange(size)] = 4096
        return counts
    used = rng.randint(2, size) if shape < 0.7 else rng.randint(2, min(size, 6))
    symbols = rng.sample(range(size), used)
    weights = [rng.random() ** 3 + 0.001 for _ in symbols]
    total = sum(weights)
    counts = [0] * (1 << log_alpha_size)
    for symbol, weight in zip(symbols, weights):
        counts[symbol] = max(1, int(weight / total * 4096))
    counts[symbols[0]] += 4096 - sum(counts)
    if counts[symbols[0]] <= 0:
        return random_counts(rng, log_alpha_size, size)
    return counts


def huffman_lengths(weights):
    nodes = [(w, i, [s]) for i, (s, w) in enumerate(weights)]
    lengths = {s: 0 for s, _ in weights}
    order = len(nodes)
    while len(nodes) > 1:
        nodes.sort()
        a = nodes.pop(0)
        b = nodes.pop(0)
        for s in a[2] + b[2]:
            lengths[s] += 1
        nodes.append((a[0] + b[0], order, a[2] + b[2]))
        order += 1
    return lengths


def random_prefix_lengths(rng, limit):
    """Returns (alphabet size, code lengths); one used symbol means a zero-bit code."""
    size = min(limit, rng.choice([1, 2, 3, 4, rng.randint(5, 64), 64]))
    if size == 1 or rng.random() < 0.08:
        lengths = [0] * size
        lengths[rng.randrange(size)] = 1
        return size, lengths, True
    used = rng.sample(range(size), rng.randint(2, size))
    for attempt in range(40):
        skew = rng.choice([1.0, 2.0, 4.0]) if attempt < 20 else 0.0
        weights = [(s, rng.random() ** (skew * 4) + 1e-9) for s in used]
        code = huffman_lengths(weights)
        if max(code.values()) <= 15:
            break
    lengths = [0] * size
    for s, length in code.items():
        lengths[s] = length
    return size, lengths, False


def nbits_code(config, token):
    split = 1 << config.split_exponent
    if token < split:
        return 63
    in_token = config.msb_in_token + config.lsb_in_token
    nbits = config.split_exponent - in_token + ((token - split) >> in_token)
    return min(62, nbits)


def prefix_entries(lengths, single, config, lz77, min_symbol, length_config):
    """The 64 table words of one prefix cluster (layout of the entropy unit)."""
    words = [0] * 64
    order = sorted((length, symbol) for symbol, length in enumerate(lengths) if length)
    if single:
        order = [(0, order[0][1])]
        words[0] |= 1 << PREFIX_SINGLE_BIT
    count = [0] * 16
    for length, _ in order:
        count[length] += 1
    first = [0] * 16
    limit = [0] * 16
    base = [0] * 16
    for length in range(1, 16):
        if length > 1:
            first[length] = limit[length - 1] << 1
            base[length] = base[length - 1] + count[length - 1]
        limit[length] = first[length] + count[length]
    records = {}
    for length in range(1, 16):
        unused = (1 << length) - limit[length]
        offset = (base[length] - first[length]) % 64
        if not single:
            assert 0 <= unused <= 32
        records[length] = (min(unused, 63) if not single else 0) | (offset << 6)
    words[0] |= records[4] | (records[8] << 12) | (records[12] << 24)
    for group in range(4):
        for slot in range(3):
            words[1 + group] |= records[4 * group + 1 + slot] << (12 * slot)
    for index, (_, symbol) in enumerate(order):
        is_length = lz77 and symbol >= min_symbol
        if is_length:
            literal = nbits_code(length_config, symbol - min_symbol)
        else:
            literal = nbits_code(config, symbol)
        field = symbol | (int(is_length) << 6) | (literal << 7) | (nbits_code(config, symbol) << 13)
        words[32 + (index >> 1)] |= field << (19 * (index & 1))
    return words


def ans_entries(counts, log_alpha_size):
    cutoff, symbols, offsets = m.build_alias_table(counts, log_alpha_size)
    words = []
    for i in range(1 << log_alpha_size):
        packed = (symbols[i] << (13 - log_alpha_size)) | cutoff[i]
        words.append(packed | ((offsets[i] % 4096) << 13) | (counts[i] << 25))
    return words


def set_bits(data, position, width, value):
    for j in range(width):
        byte, bit = divmod(position + j, 8)
        data[byte] = (data[byte] & ~(1 << bit)) | (((value >> j) & 1) << bit)


def directed_lz77(rng, code):
    """An ANS code whose copies use a few distances around dist_width, often 1,024."""
    code.prefix = False
    code.log_alpha_size = rng.randint(6, 8)
    code.clusters = rng.randint(2, 4)
    code.lz77 = True
    code.min_symbol = 16
    code.min_length = 3
    code.length_config = m.HybridConfig(4, 1, 0)
    code.configs = [m.HybridConfig(4, 1, 0) for _ in range(code.clusters - 1)] + [m.HybridConfig(8, 0, 0)]
    size = 1 << code.log_alpha_size
    code.counts = []
    for cluster in range(code.clusters):
        counts = [0] * size
        if cluster == code.clusters - 1:
            # distances dist_width, 1, dist_width - 1, 2, 3, 4 and 5, and a few of
            # 4, 4 and 6 rows (2 + 4 x dist_width for token 30)
            for token in (0, 1, 3, 5, 13, 23, 39):
                counts[token] = 560
            for token in (22, 30, 54):
                counts[token] = 48
        else:
            for token in range(16):
                counts[token] = 236
            for token in range(16, 20):
                counts[token] = 80
        counts[0] += 4096 - sum(counts)
        code.counts.append(counts)
    code.tables = [m.build_alias_table(c, code.log_alpha_size) for c in code.counts]
    return code.clusters - 1


class BitWriter:
    def __init__(self):
        self.bits = []

    def write(self, width, value):
        self.bits += [(value >> j) & 1 for j in range(width)]

    def write_code(self, length, code):
        self.bits += [(code >> j) & 1 for j in reversed(range(length))]

    def data(self):
        data = bytearray((len(self.bits) + 7) // 8)
        for position, bit in enumerate(self.bits):
            data[position >> 3] |= bit << (position & 7)
        return data


def directed_prefix(rng, kind):
    """A prefix code and a plan of (cluster, symbol) whose bits are written out.

    long: codes of lengths 1 to 11 and 13 (cluster 0) and 1 to 14, 14 (cluster 1),
    every symbol in turn and then at random.
    wide: tokens 28 to 43 with split exponent 4 get codes of 1 to 15 bits, so code
    and extra bits reach 46.
    fault: an LZ77 length whose extra-bit count is 33 ends the section.
    """
    code = m.EntropyCode()
    code.prefix = True
    code.log_alpha_size = 15
    code.min_symbol = 0
    code.min_length = 0
    code.length_config = m.HybridConfig(0, 0, 0)
    plan = []
    if kind == "long":
        code.clusters = 2
        code.configs = [m.HybridConfig(15, 0, 0), m.HybridConfig(15, 0, 0)]
        lengths = [list(range(1, 12)) + [13] * 4, list(range(1, 15)) + [14]]
        for _ in range(8):
            for symbol in range(15):
                plan += [(0, symbol), (1, symbol)]
        plan += [(c, rng.randrange(15)) for c in (rng.randrange(2) for _ in range(400))]
    elif kind == "wide":
        code.clusters = 1
        code.configs = [m.HybridConfig(4, 0, 0)]
        lengths = [[0] * 28 + list(range(1, 15)) + [15, 15]]
        plan = [(0, 28 + rng.randrange(16)) for _ in range(600)]
    else:
        code.clusters = 2
        code.lz77 = True
        code.min_symbol = 16
        code.min_length = 3
        code.configs = [m.HybridConfig(4, 0, 0), m.HybridConfig(4, 0, 0)]
        lengths = [[1, 2, 3, 4, 5] + [0] * 11 + [6] + [0] * 33 + [7, 7], [1, 2, 3, 3]]
        plan = [(0, rng.randrange(5)) for _ in range(60)]
    code.context_map = list(range(code.clusters)) + [code.clusters - 1]
    codes = [m.canonical_codes(cluster_lengths) for cluster_lengths in lengths]
    code.prefix_codes = [{c: s for s, c in cluster_codes.items()} for cluster_codes in codes]
    tables = [prefix_entries(cluster_lengths, False, code.configs[c], code.lz77, code.min_symbol, code.length_config)
              for c, cluster_lengths in enumerate(lengths)]

    writer = BitWriter()
    for cluster, symbol in plan:
        writer.write_code(*codes[cluster][symbol])
        nbits = nbits_code(code.configs[cluster], symbol)
        if nbits < 32:
            writer.write(nbits, rng.getrandbits(nbits))
    if kind == "fault":
        # literals of the 1-bit code until the length ends on a byte boundary
        while (len(writer.bits) + codes[0][50][0]) % 8 != 0:
            plan.append((0, 0))
            writer.write_code(*codes[0][0])
        plan.append((0, 50))
        writer.write_code(*codes[0][50])
    return code, tables, plan, writer.data()


def directed_ans_wide(rng, code):
    """An ANS code at L = 6 whose tokens 29 to 43 (split exponent 4) carry 17 to 31 extra bits."""
    code.prefix = False
    code.log_alpha_size = 6
    code.clusters = rng.randint(1, 3)
    code.lz77 = False
    code.configs = [m.HybridConfig(4, 0, 0) for _ in range(code.clusters)]
    code.counts = []
    for _ in range(code.clusters):
        counts = [0] * 64
        for token in range(29, 44):
            counts[token] = rng.randint(100, 300)
        for token in rng.sample(range(29), 6):
            counts[token] = rng.randint(1, 60)
        counts[29] += 4096 - sum(counts)
        code.counts.append(counts)
    code.tables = [m.build_alias_table(c, code.log_alpha_size) for c in code.counts]
    code.min_symbol = 0
    code.min_length = 0
    code.length_config = m.HybridConfig(0, 0, 0)


def make(seed, folder, directed):
    rng = random.Random(seed)
    if directed in ("long", "wide", "fault"):
        code, tables, plan, data = directed_prefix(rng, directed)
        write_vectors(seed, folder, code, code.context_map[-1], tables, data, plan, name=directed)
        return
    code = m.EntropyCode()
    code.prefix = rng.random() < 0.45
    small = rng.random() < 0.7
    if code.prefix:
        code.log_alpha_size = 15
        code.clusters = rng.randint(1, 32)
    else:
        code.log_alpha_size = rng.randint(5, 8)
        code.clusters = rng.randint(1, min(32, 2048 >> code.log_alpha_size))
    code.configs = [random_config(rng, code.log_alpha_size, small) for _ in range(code.clusters)]
    code.lz77 = rng.random() < 0.5
    distance_cluster = rng.randrange(code.clusters)
    if directed == "lz77":
        distance_cluster = directed_lz77(rng, code)
    elif directed == "ans_wide":
        directed_ans_wide(rng, code)
        distance_cluster = 0
    code.context_map = list(range(code.clusters)) + [distance_cluster]
    sizes = []
    tables = []
    if code.prefix:
        shapes = [random_prefix_lengths(rng, token_limit(rng, c, 64)) for c in code.configs]
        sizes = [size for size, _, _ in shapes]
    elif directed:
        sizes = [1 << code.log_alpha_size] * code.clusters
    else:
        code.counts = [random_counts(rng, code.log_alpha_size, token_limit(rng, c, 1 << code.log_alpha_size))
                       for c in code.configs]
        code.tables = [m.build_alias_table(c, code.log_alpha_size) for c in code.counts]
        sizes = [1 << code.log_alpha_size] * code.clusters
    if directed:
        pass
    elif code.lz77:
        code.min_symbol = rng.randint(max(1, min(sizes) // 2), max(1, min(sizes) - 1))
        code.min_length = rng.choice([3, 4, 5, 8, rng.randint(3, 264)])
        code.length_config = random_config(rng, 8, True)
    else:
        code.min_symbol = 0
        code.min_length = 0
        code.length_config = m.HybridConfig(0, 0, 0)
    if code.prefix:
        code.prefix_codes = []
        for cluster, (_, lengths, single) in enumerate(shapes):
            if single:
                symbol = lengths.index(1)
                code.prefix_codes.append({(0, 0): symbol})
            else:
                code.prefix_codes.append({c: s for s, c in m.canonical_codes(lengths).items()})
            tables.append(prefix_entries(lengths, single, code.configs[cluster], code.lz77,
                                         code.min_symbol, code.length_config))
    else:
        tables = [ans_entries(c, code.log_alpha_size) for c in code.counts]
    data = bytearray(rng.getrandbits(8) for _ in range(6000))
    write_vectors(seed, folder, code, distance_cluster, tables, data, None, rng, directed == "lz77", directed)


def write_vectors(seed, folder, code, distance_cluster, tables, data, plan, rng=None, long_copies=False, name=None):
    """Decodes the bits with the model and writes the testbench's files.

    A plan gives the clusters of one stream's value commands, else they are random.
    """
    # register and table writes
    entries = 64 if code.prefix else 1 << code.log_alpha_size
    config_writes = [(c, config_word(code.configs[c])) for c in range(code.clusters)]
    control = (code.log_alpha_size & 15) | (int(code.prefix) << 4) | (int(code.lz77) << 5) | (distance_cluster << 8)
    config_writes += [(0x20, control), (0x21, code.min_symbol), (0x22, code.min_length),
                      (0x23, config_word(code.length_config))]
    table_writes = []
    for cluster, words in enumerate(tables):
        for i, word in enumerate(words):
            table_writes.append((cluster * entries + i, word))

    # bits and the command list
    reader = m.BitReader(data)
    commands = []
    results = []
    if plan:
        dist_width = 1
        streams = 1
    else:
        dist_width = rng.choice([1, 8, 64, 256, rng.randint(1, 65535)])
        streams = rng.randint(1, 6)
    most = 400
    if long_copies:
        dist_width = rng.choice([1024, 1021, 1, 2, 7, 256])
        streams = rng.randint(2, 3)
        most = 3000
    copies = []
    failed = False
    for stream in range(streams):
        if failed:
            break
        if plan:
            values = len(plan)
        elif not code.prefix and streams > 1 and rng.random() < 0.3:
            set_bits(data, reader.pos, 32, m.ANS_FINAL_STATE)
            reader.data = bytes(data) + bytes(8)
            values = 0
        else:
            values = rng.randint(1, most)
        commands.append((1, 0, dist_width))
        symbols = m.SymbolReader(code, reader, dist_width=dist_width, main=True)
        results.append((0, 0, 0, 0))
        for index in range(values):
            cluster = plan[index][0] if plan else rng.randrange(code.clusters - int(long_copies))
            commands.append((0, cluster, 0))
            try:
                running = symbols.copy_left
                position = reader.pos
                value = symbols.read(cluster)
                if running == 0 and symbols.copy_left:
                    copies.append(symbols.copy_distance)
            except m.Fault as fault:
                assert fault.reason != m.REASON_ENDED_EARLY
                results.append((1, fault.reason, 0, 0))
                # A new stream may follow a fault found after all of the
                # command's bits were read. An nbits fault stops the run,
                # because the model stops reading at once.
                failed = fault.note == "extra bits"
                break
            # the bits of one symbol and its extra bits, beyond the peek
            wide = int(not code.lz77 and reader.pos - position > 32)
            results.append((0, 0, value, wide))
        if failed or len(results) < len(commands):
            continue
        commands.append((2, 0, 0))
        try:
            symbols.check_final()
            results.append((0, 0, 0, 0))
        except m.Fault as fault:
            results.append((1, fault.reason, 0, 0))

    # section beats: descriptor then data
    beats = [(1, 0, 0xFFFF, (0x1234 << 16) | 1)]
    for offset in range(0, len(data), 16):
        chunk = data[offset:offset + 16]
        last = offset + 16 >= len(data)
        beats.append((0, int(last), (1 << len(chunk)) - 1, int.from_bytes(chunk, "little")))

    # sizes of the testbench's arrays
    assert len(commands) <= 16384 and len(beats) <= 512 and len(table_writes) <= 2048
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "counts.hex"), "w") as f:
        for number in (len(config_writes), len(table_writes), len(beats), len(commands)):
            f.write(f"{number:08x}\n")
    with open(os.path.join(folder, "config.hex"), "w") as f:
        for address, word in config_writes:
            f.write(f"{address:02x}{word:04x}\n")
    with open(os.path.join(folder, "table.hex"), "w") as f:
        for address, word in table_writes:
            f.write(f"{address:03x}{word:010x}\n")
    with open(os.path.join(folder, "beats.hex"), "w") as f:
        for desc, last, keep, word in beats:
            f.write(f"{desc * 2 + last:01x}{keep:04x}{word:032x}\n")
    with open(os.path.join(folder, "commands.hex"), "w") as f:
        for op, cluster, width in commands:
            f.write(f"{op:01x}{cluster:02x}{width:04x}\n")
    with open(os.path.join(folder, "expect.hex"), "w") as f:
        for flag, reason, value, wide in results:
            f.write(f"{flag | (wide << 1):01x}{reason:02x}{value:08x}\n")
    kind = "prefix" if code.prefix else f"ANS L={code.log_alpha_size}"
    lz77 = f"LZ77 min_symbol {code.min_symbol} min_length {code.min_length} dist_width {dist_width}" if code.lz77 else "no LZ77"
    flags = sum(r[0] for r in results)
    near = sum(1 for d in copies if d < 8)
    far = sum(1 for d in copies if d >= 1021)
    wide = sum(r[3] for r in results)
    label = f" ({name})" if name else ""
    print(f"seed {seed}{label}: {kind}, {code.clusters} clusters, {lz77}, {len(commands)} commands, {flags} flagged, "
          f"{len(copies)} copies ({near} below 8, {far} from 1,021), {wide} over 32 bits")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lz77", action="store_true", help="a code whose copies reach 1,024 back")
    parser.add_argument("--directed", choices=["ans_wide", "long", "wide", "fault"],
                        help="ans_wide and wide: values of more than 32 bits, long: prefix codes of 13 to 15 bits, "
                             "fault: a section ending on an LZ77 length with too many extra bits")
    args = parser.parse_args()
    make(args.seed, args.out, "lz77" if args.lz77 else args.directed)


if __name__ == "__main__":
    main()
