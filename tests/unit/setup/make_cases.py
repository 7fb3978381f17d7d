#!/usr/bin/env python3
"""Writes global sections for the setup unit's testbench, with the tables it must build.

Each case is a folder with the section bytes and the expected tree, table and config
memories. The reference model reads every section back, so the writer and the model are
checked against each other before the testbench sees a case.
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import edec_model as model  # noqa: E402

ANS_FINAL = 0x130000


class BitWriter:
    def __init__(self):
        self.bits = []

    def write(self, count, value):
        for i in range(count):
            self.bits.append((value >> i) & 1)

    def write_code(self, text):
        for char in text:
            self.bits.append(int(char))

    def v8(self, value):
        if value == 0:
            self.write(1, 0)
            return
        width = value.bit_length() - 1
        self.write(1, 1)
        self.write(3, width)
        self.write(width, value - (1 << width))

    def data(self):
        bits = self.bits + [0] * (-len(self.bits) % 8)
        return bytes(sum(bits[i + k] << k for k in range(8)) for i in range(0, len(bits), 8))


# hybrid integers

def hybrid_encode(value, config):
    split_exponent, msb, lsb = config
    if value < (1 << split_exponent):
        return value, 0, 0
    top = value.bit_length() - 1
    middle = (value >> (top - msb)) & ((1 << msb) - 1)
    low = value & ((1 << lsb) - 1)
    token = (1 << split_exponent) + ((top - split_exponent) << (msb + lsb)) + (middle << lsb) + low
    nbits = top - msb - lsb
    extra = (value >> lsb) & ((1 << nbits) - 1)
    return token, nbits, extra


def write_config(writer, config, log_alpha):
    split_exponent, msb, lsb = config
    writer.write(model.ceil_log2(log_alpha + 1), split_exponent)
    if split_exponent != log_alpha:
        writer.write(model.ceil_log2(split_exponent + 1), msb)
        writer.write(model.ceil_log2(split_exponent - msb + 1), lsb)


def random_config(rng, log_alpha):
    split_exponent = rng.randint(2, log_alpha)
    if split_exponent == log_alpha:
        return (split_exponent, 0, 0)
    msb = rng.randint(0, min(2, split_exponent))
    lsb = rng.randint(0, min(2, split_exponent - msb))
    return (split_exponent, msb, lsb)


# ANS distributions

LOGCOUNT_BITS = {value: text for text, value in model.LOGCOUNT_CODE}


def log_of(count):
    return 0 if count == 0 else count.bit_length()


def quantize(count, shift):
    if count <= 1:
        return count
    k = log_of(count)
    bits = model.population_bits(k - 1, shift)
    drop = k - 1 - bits
    return (count >> drop) << drop


def write_general(writer, counts, shift, use_rle):
    """Writes counts (already summing to 4096) in the general form, fixing the omitted one."""
    length = max(3, len(counts))
    counts = counts + [0] * (length - len(counts))
    original = [log_of(c) for c in counts]
    omit = original.index(max(original))
    others = [quantize(c, shift) if i != omit else 0 for i, c in enumerate(counts)]
    others[omit] = 4096 - sum(others)
    counts = others
    logs = [log_of(c) for c in counts]
    logs[omit] = min(original[omit], 12)
    log = (shift + 1).bit_length() - 1
    writer.write(1, 0)
    writer.write(1, 0)
    for i in range(log):
        writer.write(1, 1)
    if log < 3:
        writer.write(1, 0)
    writer.write(log, shift + 1 - (1 << log))
    writer.v8(length - 3)
    position = 0
    runs = {}
    while position < length:
        run = 0
        if use_rle and position > 0 and position - 1 != omit:
            while (position + run < length and run < 259 and counts[position + run] == counts[position - 1]
                   and position + run != omit):
                run += 1
        if run >= 4:
            writer.write_code(LOGCOUNT_BITS[13])
            writer.v8(run - 4)
            runs[position] = run
            position += run
            continue
        writer.write_code(LOGCOUNT_BITS[logs[position]])
        position += 1
    position = 0
    while position < length:
        if position in runs:
            position += runs[position]
            continue
        k = logs[position]
        if position != omit and k >= 2:
            bits = model.population_bits(k - 1, shift)
            writer.write(bits, (counts[position] - (1 << (k - 1))) >> (k - 1 - bits))
        position += 1
    return counts


def random_counts(rng, size, zeros):
    weights = [0 if rng.random() < zeros else rng.random() ** 3 for _ in range(size)]
    weights[rng.randrange(size)] += 1.0
    total = sum(weights)
    counts = [int(w / total * 4096) for w in weights]
    counts[counts.index(max(counts))] += 4096 - sum(counts)
    while counts and counts[-1] == 0:
        counts.pop()
    return counts


# rANS encoder, matched to the standard's alias mapping

class Code:
    def __init__(self, log_alpha, counts, configs, context_map, prefix_lengths=None):
        self.prefix_lengths = prefix_lengths
        self.log_alpha = log_alpha
        if prefix_lengths is not None:
            self.configs = configs
            self.context_map = context_map
            self.codes = [canonical(lengths) for lengths in prefix_lengths]
            self.counts = []
            return
        self.counts = [c + [0] * ((1 << log_alpha) - len(c)) for c in counts]
        self.configs = configs
        self.context_map = context_map
        self.reverse = []
        for cluster_counts in self.counts:
            table = model.build_alias_table(cluster_counts, log_alpha)
            reverse = {}
            for position in range(4096):
                symbol, slot = model.alias_lookup(table, log_alpha, position)
                reverse[(symbol, slot)] = position
            self.reverse.append(reverse)


def write_ans_values(writer, code, items):
    """Writes (context, value) items: the state, then each symbol's bits in order."""
    if code.prefix_lengths is not None:
        for context, value in items:
            cluster = code.context_map[context]
            token, nbits, extra = hybrid_encode(value, code.configs[cluster])
            if token not in code.prefix_lengths[cluster]:
                raise ValueError("token without a code")
            if token in code.codes[cluster]:
                write_msb_first(writer, *code.codes[cluster][token])
            writer.write(nbits, extra)
        return
    chunks = []
    state = ANS_FINAL
    encoded = []
    for context, value in items:
        cluster = code.context_map[context]
        token, nbits, extra = hybrid_encode(value, code.configs[cluster])
        if token >= (1 << code.log_alpha) or code.counts[cluster][token] == 0:
            raise ValueError(f"value {value} not codable in cluster {cluster}")
        encoded.append((cluster, token, nbits, extra))
    for cluster, token, nbits, extra in reversed(encoded):
        frequency = code.counts[cluster][token]
        chunks.append((nbits, extra))
        if (state >> 20) >= frequency:
            chunks.append((16, state & 0xFFFF))
            state >>= 16
        state = ((state // frequency) << 12) + code.reverse[cluster][(token, state % frequency)]
    writer.write(32, state)
    for count, value in reversed(chunks):
        writer.write(count, value)


def write_code(writer, rng, items, contexts, log_alpha, clusters, main, lz77=None, map_kind="simple",
               kinds=None, prefix=False, fault=None):
    """Writes an entropy code header and its distributions for the given (context, value) items."""
    writer.write(1, 1 if lz77 else 0)
    if lz77 and fault == "tree_lz77" and not main:
        return None
    if lz77:
        writer.write(2, 3)
        writer.write(15, lz77[0] - 8)
        writer.write(2, 0)
        write_config(writer, (8, 0, 0), 8)
        contexts += 1
    if contexts > 1:
        context_map = [rng.randrange(clusters) for _ in range(contexts)]
        for cluster in range(clusters):
            context_map[cluster % contexts] = cluster
        rng.shuffle(context_map)
        if fault == "unused" and main:
            context_map = [2 * v for v in context_map]
        write_context_map(writer, rng, context_map, map_kind)
    else:
        context_map = [0]
    used = max(context_map) + 1
    if prefix:
        writer.write(1, 1)
        configs = [random_config(rng, 6) for _ in range(used)]
        for config in configs:
            write_config(writer, config, 15)
        sizes = []
        lengths_all = []
        for cluster in range(used):
            values = [v for c, v in items if context_map[c] == cluster]
            tokens = sorted({hybrid_encode(v, configs[cluster])[0] for v in values})
            if tokens and tokens[-1] >= 64:
                raise ValueError("token beyond the prefix alphabet")
            size = max((tokens[-1] + 1) if tokens else 1, rng.choice([1, 2, 5, 16, 33, 64]))
            if fault == "alphabet" and main and cluster == used - 1:
                size = 100
            if tokens and len(tokens) > 1 and size < 2:
                size = 2
            sizes.append(size)
            if size == 1:
                writer.write(1, 0)
            else:
                width = (size - 1).bit_length() - 1
                writer.write(1, 1)
                writer.write(4, width)
                writer.write(width, size - 1 - (1 << width))
            lengths_all.append(huffman_lengths(rng, size, tokens or [rng.randrange(size)]) if size > 1 else {0: 0})
        for cluster in range(used):
            write_prefix_code(writer, rng, sizes[cluster], lengths_all[cluster])
        return Code(15, [], configs, context_map, prefix_lengths=lengths_all)
    writer.write(1, 0)
    writer.write(2, log_alpha - 5)
    configs = [random_config(rng, log_alpha) for _ in range(used)]
    for config in configs:
        write_config(writer, config, log_alpha)
    counts = []
    size = 1 << log_alpha
    for cluster in range(used):
        values = [v for c, v in items if context_map[c] == cluster]
        tokens = sorted({hybrid_encode(v, configs[cluster])[0] for v in values})
        if tokens and tokens[-1] >= size:
            configs[cluster] = (0, 0, 0)
            raise ValueError("token beyond the alphabet")
        kind = (kinds or {}).get(cluster)
        if kind == "single" and not tokens:
            tokens = [rng.randrange(size)]
        if kind == "pair" and not tokens:
            tokens = sorted(rng.sample(range(size), 2))
        if kind is None:
            if not tokens:
                kind = "general"
            elif len(tokens) == 1:
                kind = "single"
            elif len(tokens) == 2:
                kind = "pair"
            else:
                kind = rng.choice(["general", "sparse", "flat"])
        cluster_writer = BitWriter()
        for attempt in range(200):
            trial = BitWriter()
            if kind == "single" and tokens:
                trial.write(1, 1)
                trial.write(1, 0)
                trial.v8(tokens[0])
                result = [0] * (tokens[0] + 1)
                result[tokens[0]] = 4096
            elif kind == "pair" and len(tokens) == 2:
                trial.write(1, 1)
                trial.write(1, 1)
                trial.v8(tokens[1])
                trial.v8(tokens[0])
                frequency = rng.randrange(1, 4096)
                trial.write(12, frequency)
                result = [0] * (tokens[1] + 1)
                result[tokens[1]] = frequency
                result[tokens[0]] = 4096 - frequency
            elif kind == "flat":
                flat_size = max((tokens[-1] + 1) if tokens else 1, rng.randint(1, size))
                trial.write(1, 0)
                trial.write(1, 1)
                trial.v8(flat_size - 1)
                result = model.flat_distribution(flat_size)
            else:
                limit = max((tokens[-1] + 1) if tokens else 3, rng.randint(3, size))
                base = random_counts(rng, limit, 0.3 if kind == "general" else 0.8)
                base = base + [0] * (limit - len(base))
                for token in tokens:
                    if base[token] == 0:
                        base[token] = 8
                excess = sum(base) - 4096
                top = base.index(max(base))
                base[top] -= excess
                shift = rng.choice([13, 12, 9, 6, 3, 0])
                result = write_general(trial, base, shift, use_rle=True)
            if all(result[t] > 0 for t in tokens) and len(result) <= size:
                cluster_writer = trial
                break
        else:
            raise ValueError("no codable distribution")
        writer.bits += cluster_writer.bits
        counts.append(result)
    return Code(log_alpha, counts, configs, context_map)


# prefix codes

def huffman_lengths(rng, size, used):
    """A complete code over the used symbols (and a few more) with lengths of at most 15."""
    symbols = sorted(set(used) | set(rng.sample(range(size), min(size, rng.randint(0, 4)))))
    if len(symbols) == 1:
        return {symbols[0]: 0}
    while True:
        weights = {s: rng.randint(1, 60) ** 2 for s in symbols}
        heap = [(w, [s]) for s, w in weights.items()]
        depth = {s: 0 for s in symbols}
        while len(heap) > 1:
            heap.sort()
            (w1, a), (w2, b) = heap[0], heap[1]
            heap = heap[2:] + [(w1 + w2, a + b)]
            for s in a + b:
                depth[s] += 1
        if max(depth.values()) <= 15:
            return depth


def canonical(lengths):
    order = sorted((length, symbol) for symbol, length in lengths.items() if length)
    codes = {}
    code = 0
    previous = 0
    for length, symbol in order:
        code <<= length - previous
        codes[symbol] = (length, code)
        code += 1
        previous = length
    return codes


def write_msb_first(writer, length, code):
    for i in range(length - 1, -1, -1):
        writer.write(1, (code >> i) & 1)


CODE_LENGTH_BITS = {value: text for text, value in model.CODE_LENGTH_CODE}


def write_prefix_code(writer, rng, size, lengths):
    """Writes one cluster's code: simple when it fits, else the complex form."""
    used = sorted(s for s, length in lengths.items() if length) or list(lengths)
    if size == 1:
        return
    shapes = {1: [0], 2: [1, 1], 3: [1, 2, 2], 4: [2, 2, 2, 2]}
    if len(used) <= 4 and rng.random() < 0.7 or len(used) == 1:
        width = (size - 1).bit_length()
        order = sorted(used, key=lambda s: (lengths[s], rng.random()))
        writer.write(2, 1)
        writer.write(2, len(used) - 1)
        for symbol in order:
            writer.write(width, symbol)
        if len(used) == 4:
            writer.write(1, 0 if sorted(lengths[s] for s in used) == [2, 2, 2, 2] else 1)
        return
    full = [lengths.get(s, 0) for s in range(size)]
    last = max(i for i, length in enumerate(full) if length)
    sequence = []
    i = 0
    previous = 8
    while i <= last:
        run = 1
        while i + run <= last and full[i + run] == full[i]:
            run += 1
        value = full[i]
        if value == 0 and run >= 3 and rng.random() < 0.8:
            take = min(run, 74)
            if take <= 10:
                sequence.append((17, take - 3))
            else:
                first = 2 + (take - 3) // 8
                if first > 10:
                    first, take = 10, 10
                    sequence.append((17, 7))
                else:
                    sequence.append((17, first - 3))
                    sequence.append((17, (take - 3) % 8))
            i += take
            continue
        if value != 0 and value == previous and run >= 3 and rng.random() < 0.8:
            take = min(run, 6)
            sequence.append((16, take - 3))
            i += take
            continue
        sequence.append((value, None))
        if value:
            previous = value
        i += 1
    counts = {}
    for symbol, _ in sequence:
        counts[symbol] = counts.get(symbol, 0) + 1
    cl_lengths = huffman_limited(rng, counts, 5)
    hskip = 0
    if all(cl_lengths.get(s, 0) == 0 for s in (1, 2)):
        hskip = 2
        if cl_lengths.get(3, 0) == 0:
            hskip = 3
    writer.write(2, hskip)
    space = 32
    for index in range(hskip, 18):
        if space <= 0:
            break
        value = cl_lengths.get(model.CODE_LENGTH_ORDER[index], 0)
        writer.write_code(CODE_LENGTH_BITS[value])
        if value:
            space -= 32 >> value
    cl_codes = canonical(cl_lengths) if len(cl_lengths) > 1 else None
    for symbol, extra in sequence:
        if cl_codes:
            write_msb_first(writer, *cl_codes[symbol])
        if symbol == 16:
            writer.write(2, extra)
        elif symbol == 17:
            writer.write(3, extra)


def huffman_limited(rng, counts, limit):
    symbols = sorted(counts)
    if len(symbols) == 1:
        return {symbols[0]: 1}
    while True:
        heap = [(counts[s] * rng.randint(1, 3), [s]) for s in symbols]
        depth = {s: 0 for s in symbols}
        while len(heap) > 1:
            heap.sort()
            (w1, a), (w2, b) = heap[0], heap[1]
            heap = heap[2:] + [(w1 + w2, a + b)]
            for s in a + b:
                depth[s] += 1
        if max(depth.values()) <= limit:
            return depth
        counts = {s: max(1, c // 2) + 1 for s, c in counts.items()}


def nbits_code(token, config):
    split_exponent, msb, lsb = config
    if token < (1 << split_exponent):
        return 63
    return min(62, split_exponent - (msb + lsb) + ((token - (1 << split_exponent)) >> (msb + lsb)))


def prefix_table(lengths, config, lz77):
    """64 entries of one prefix cluster as the entropy unit reads them; None where free."""
    words = [None] * 64
    used = [s for s, length in lengths.items() if length]

    def slot_word(symbol):
        is_length = bool(lz77) and symbol >= lz77[0]
        value_code = nbits_code(symbol - lz77[0], (8, 0, 0)) if is_length else nbits_code(symbol, config)
        return symbol | (int(is_length) << 6) | (value_code << 7) | (nbits_code(symbol, config) << 13)

    if len(used) == 0:
        symbol = next(iter(lengths))
        words[0] = 1 << 36
        for entry in range(1, 5):
            words[entry] = 0
        words[32] = slot_word(symbol)
        return words
    count = [0] * 17
    for s in used:
        count[lengths[s]] += 1
    records = {}
    first = 0
    base = 0
    for length in range(1, 16):
        if length > 1:
            first = (first + count[length - 1]) << 1
        limit = first + count[length]
        records[length] = ((1 << length) - limit) | (((base - first) % 64) << 6)
        base += count[length]
    words[0] = records[4] | (records[8] << 12) | (records[12] << 24)
    for entry, group in ((1, (1, 2, 3)), (2, (5, 6, 7)), (3, (9, 10, 11)), (4, (13, 14, 15))):
        words[entry] = records[group[0]] | (records[group[1]] << 12) | (records[group[2]] << 24)
    order = [s for _, s in sorted((lengths[s], s) for s in used)]
    for k in range(0, len(order), 2):
        word = slot_word(order[k])
        if k + 1 < len(order):
            word |= slot_word(order[k + 1]) << 19
        words[32 + k // 2] = word
    return words


def mtf_encode(values):
    order = list(range(256))
    out = []
    for value in values:
        index = order.index(value)
        out.append(index)
        order.insert(0, order.pop(index))
    return out


def write_context_map(writer, rng, context_map, kind):
    if kind == "simple":
        width = max(context_map).bit_length()
        if width > 3:
            kind = "coded"
        else:
            writer.write(1, 1)
            writer.write(2, width)
            for value in context_map:
                writer.write(width, value)
            return
    use_mtf = rng.random() < 0.5
    values = mtf_encode(context_map) if use_mtf else list(context_map)
    writer.write(1, 0)
    writer.write(1, 1 if use_mtf else 0)
    log_alpha = max(5, min(8, (max(values) + 1).bit_length()))
    while True:
        trial = BitWriter()
        try:
            code = write_code(trial, rng, [(0, v) for v in values], 1, log_alpha, 1, False)
        except ValueError:
            log_alpha = min(8, log_alpha + 1)
            continue
        write_ans_values(trial, code, [(0, v) for v in values])
        break
    writer.bits += trial.bits


# trees

def random_tree(rng, nodes_wanted):
    """Breadth-first node list: ("split", property, value) or ("leaf", predictor, offset, log, bits)."""
    shape = ["split"]
    pending = 2
    index = 1
    while pending:
        pending -= 1
        if len(shape) + pending + 1 < nodes_wanted and rng.random() < 0.9:
            shape.append("split")
            pending += 2
        else:
            shape.append("leaf")
        index += 1
    tree = []
    for kind in shape:
        if kind == "split":
            tree.append(("split", rng.choice([0, 1, 2, 5, 9, 14, 15, 20]), rng.choice([0, 3, -7, 100, -300, 2000])))
        else:
            tree.append(("leaf", rng.choice([0, 1, 5, 6, 13]), rng.randint(-40, 40), rng.randint(0, 3), rng.randint(0, 3)))
    return tree


def tree_items(tree):
    items = []
    for node in tree:
        if node[0] == "split":
            items.append((1, node[1] + 1))
            items.append((0, pack_signed(node[2])))
        else:
            items.append((1, 0))
            items.append((2, node[1]))
            items.append((3, pack_signed(node[2])))
            items.append((4, node[3]))
            items.append((5, node[4]))
    return items


def pack_signed(value):
    return 2 * value if value >= 0 else -2 * value - 1


def node_words(tree, context_map):
    words = []
    pending = 1
    leaves = 0
    for index, node in enumerate(tree):
        pending -= 1
        if node[0] == "split":
            prop = min(node[1], 15)
            split = max(-(1 << 20), min((1 << 20) - 1, node[2])) & ((1 << 21) - 1)
            left = (index + pending + 1) & 0xFF
            words.append((prop << 29) | (split << 8) | left)
            pending += 2
        else:
            _, predictor, offset, mul_log, mul_bits = node
            cluster = context_map[leaves]
            words.append((1 << 33) | (cluster << 25) | (predictor << 21) | (mul_log << 17) | (mul_bits << 13)
                         | (offset & 0x1FFF))
            leaves += 1
    return words, leaves


# main codes written field by field, for the flag rules

def write_plain_map(writer, leaves, clusters):
    """Simple context map: leaf k takes cluster min(k, clusters - 1)."""
    if leaves == 1:
        return
    width = (clusters - 1).bit_length()
    writer.write(1, 1)
    writer.write(2, width)
    for leaf in range(leaves):
        writer.write(width, min(leaf, clusters - 1))


def write_general_start(writer, shift, length):
    writer.write(1, 0)
    writer.write(1, 0)
    log = (shift + 1).bit_length() - 1
    for _ in range(log):
        writer.write(1, 1)
    if log < 3:
        writer.write(1, 0)
    writer.write(log, shift + 1 - (1 << log))
    writer.v8(length - 3)


def write_log_counts(writer, entries):
    """Log-count codes, with ("rle", r) for an RLE code and its v8."""
    for entry in entries:
        if isinstance(entry, tuple):
            writer.write_code(LOGCOUNT_BITS[13])
            writer.v8(entry[1])
        else:
            writer.write_code(LOGCOUNT_BITS[entry])


def main_ans_start(writer, leaves, clusters, log_alpha):
    writer.write(1, 0)
    write_plain_map(writer, leaves, clusters)
    writer.write(1, 0)
    writer.write(2, log_alpha - 5)
    for _ in range(clusters):
        write_config(writer, (log_alpha, 0, 0), log_alpha)


def main_rle_after_omit(writer, leaves, start):
    """Length 6: log-count 12, an RLE code with r = 0 right after it, then 3."""
    main_ans_start(writer, leaves, 1, 5)
    write_general_start(writer, 13, 6)
    write_log_counts(writer, [12, ("rle", 0), 3])
    writer.write(2, 1)


def main_simple_equal(writer, leaves, start):
    """Two equal simple symbols, flagged before the 12-bit frequency that the section lacks."""
    main_ans_start(writer, leaves, 1, 5)
    writer.write(1, 1)
    writer.write(1, 1)
    writer.v8(3)
    writer.v8(3)


def main_long_rle(writer, leaves, start):
    """L = 8 and length 258, whose last RLE run ends at position 512 and no count bits."""
    main_ans_start(writer, leaves, 1, 8)
    write_general_start(writer, 13, 258)
    write_log_counts(writer, [12, 0, ("rle", 247), ("rle", 255)])


def main_long_second_cluster(writer, leaves, start):
    """Cluster 1 at L = 5 with length 34, so positions 32 and 33 lie beyond its 32 entries.

    Positions 0 and 1 have log-count 12 and position 33 none. The section ends after the
    log-counts, so the count bits of position 1 run past its end.
    """
    main_ans_start(writer, leaves, 2, 5)
    writer.write(1, 1)
    writer.write(1, 0)
    writer.v8(0)
    write_general_start(writer, 13, 34)
    write_log_counts(writer, [12, 12, ("rle", 27), 0])


def main_space_wrap(writer, leaves, start):
    """Complex prefix code: length 1, then six more by repeat code 16, which overfills the code.

    Three more codes of length 1 follow and would complete the code if the overfill were missed.
    """
    writer.write(1, 0)
    write_plain_map(writer, leaves, 1)
    writer.write(1, 1)
    write_config(writer, (15, 0, 0), 15)
    writer.write(1, 1)
    writer.write(4, 3)
    writer.write(3, 7)
    writer.write(2, 0)
    for value in (1, 0, 0, 0, 0, 0, 0, 0, 1):
        writer.write_code(CODE_LENGTH_BITS[value])
    for bit in (0, 1):
        writer.write(1, bit)
    writer.write(2, 3)
    for _ in range(3):
        writer.write(1, 0)


def main_prefix_cut(writer, leaves, start):
    """Complex prefix code of lengths 1, 2, 2 cut before its last bit, which falls on a byte
    boundary. The zero read past the end would make the code overfull.

    The alphabet size (16 or 17) and the config bits move the cut onto the boundary.
    """
    for extra in range(8):
        trial = BitWriter()
        trial.write(1, 0)
        write_plain_map(trial, leaves, 1)
        trial.write(1, 1)
        split = {0: 15, 2: 1, 4: 3, 6: 7}[extra & 6]
        write_config(trial, (split, 0, 0), 15)
        trial.write(1, 1)
        if extra & 1:
            trial.write(4, 4)
            trial.write(4, 0)
        else:
            trial.write(4, 3)
            trial.write(3, 7)
        trial.write(2, 0)
        for value in (1, 1):
            trial.write_code(CODE_LENGTH_BITS[value])
        for bit in (0, 1, 1):
            trial.write(1, bit)
        cut = start + len(trial.bits) - 1
        if cut % 8 == 0:
            writer.bits += trial.bits
            return cut
    raise AssertionError("no alignment")


# cases

def table_words(code):
    words = []
    log_alpha = code.log_alpha
    for counts in code.counts:
        cutoff, symbols, offsets = model.build_alias_table(counts, log_alpha)
        for i in range(1 << log_alpha):
            low = (symbols[i] << (13 - log_alpha)) | cutoff[i]
            words.append((counts[i] << 25) | ((offsets[i] & 0xFFF) << 13) | low)
    return words


def make_case(folder, seed, nodes, tree_alpha, main_alpha, main_clusters, lz77=False, map_kind="simple",
              dequant=True, truncate=False, tweak=None, tree_prefix=False, main_prefix=False, fault=None,
              custom_main=None):
    rng = random.Random(seed)
    for attempt in range(50):
        try:
            writer = BitWriter()
            if dequant:
                writer.write(1, 1)
            else:
                writer.write(1, 0)
                writer.write(48, rng.getrandbits(48))
            writer.write(1, 1)
            tree = random_tree(rng, nodes)
            if fault == "predictor":
                index = next(i for i, n in enumerate(tree) if n[0] == "leaf")
                tree[index] = ("leaf", 14) + tree[index][2:]
            if fault == "offset":
                index = next(i for i, n in enumerate(tree) if n[0] == "leaf")
                tree[index] = ("leaf", 0, -4097) + tree[index][3:]
            items = tree_items(tree)
            tree_clusters = rng.randint(1, 6)
            tree_code = write_code(writer, rng, items, 6, tree_alpha, tree_clusters, False, map_kind=map_kind,
                                   prefix=tree_prefix, lz77=(20,) if fault == "tree_lz77" else None,
                                   fault=fault)
            if tree_code is None:
                writer.write(64, rng.getrandbits(64))
                main_code = None
                end_bit = len(writer.bits)
                break
            write_ans_values(writer, tree_code, items)
            leaves = sum(1 for n in tree if n[0] == "leaf")
            main_writer = BitWriter()
            if custom_main:
                cut = custom_main(main_writer, leaves, len(writer.bits))
                writer.bits += main_writer.bits
                end_bit = len(writer.bits)
                if cut:
                    truncate = cut
                else:
                    writer.bits += [0] * (-len(writer.bits) % 8)
                main_code = None
                break
            main_lz77 = (rng.randint(9, 60),) if lz77 else None
            kinds = {c: rng.choice(["general", "sparse", "flat", "single", "pair"]) for c in range(main_clusters)}
            main_code = write_code(main_writer, rng, [], leaves, main_alpha, min(main_clusters, leaves + (1 if lz77 else 0)),
                                   True, lz77=main_lz77, map_kind=map_kind, kinds=kinds, prefix=main_prefix,
                                   fault=fault)
            writer.bits += main_writer.bits
            end_bit = len(writer.bits)
            writer.write(64, rng.getrandbits(64))
            break
        except ValueError:
            continue
    else:
        raise RuntimeError("no case")
    bits = writer.bits
    if tweak:
        bits, reason = tweak(bits, end_bit)
    else:
        reason = 0
    if truncate:
        bits = bits[:truncate]
    writer.bits = bits
    data = writer.data()

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "section.hex").write_text("".join(f"{b:02x}\n" for b in data))

    # the model reads the section back
    reader = model.BitReader(data)
    model_reason = 0
    try:
        if reader.read(1) == 0:
            reader.read(48)
        if reader.read(1) == 0:
            raise model.Fault(model.REASON_LOCAL_TREE)
        model_nodes, model_leaves = model.read_tree(reader)
        model_code = model.read_entropy_code(reader, model_leaves, main=True)
    except model.Fault as seen:
        model_reason = seen.reason
    if fault:
        assert model_reason != 0, "the fault was not seen by the model"
    if not tweak and not truncate and not fault:
        assert model_reason == 0, f"model rejects the case: {model_reason}"
        assert reader.pos == end_bit, (reader.pos, end_bit)
        assert model_code.context_map == main_code.context_map
        assert [list(c) for c in model_code.counts] == main_code.counts
        if main_prefix:
            for table, codes in zip(model_code.prefix_codes, main_code.codes):
                expect = {code: symbol for symbol, code in codes.items()}
                assert table == (expect or table), (table, expect)
        assert model_leaves == leaves
    if main_code is None or model_reason != 0:
        words, tables, main_code = [], [], None
        main_alpha, main_prefix, lz77 = 5, False, False
    else:
        words, _ = node_words(tree, main_code.context_map)
    for word, node in zip(words, model_nodes if model_reason == 0 else []):
        if node.property < 0:
            assert ((word >> 25) & 0xFF) == main_code.context_map[node.context]
            assert ((word & 0x1FFF) ^ 0x1000) - 0x1000 == node.offset
    if main_code is None:
        pass
    elif main_prefix:
        tables = []
        for lengths, config in zip(main_code.prefix_lengths, main_code.configs):
            tables += prefix_table(lengths, config, main_lz77)
        main_alpha = 15
    else:
        tables = table_words(main_code)
    cfg = [0] * 64
    check = [0] * 64
    for cluster, config in enumerate(main_code.configs if main_code else []):
        cfg[cluster] = config[0] | (config[1] << 4) | (config[2] << 8)
        check[cluster] = 1
    distance = main_code.context_map[-1] if lz77 else 0
    cfg[0x20] = main_alpha | ((1 if main_prefix else 0) << 4) | ((1 if lz77 else 0) << 5) | (distance << 8)
    cfg[0x21] = main_lz77[0] if lz77 else 0
    cfg[0x22] = 3 if lz77 else 0
    cfg[0x23] = 8 if lz77 else 0
    for address in range(0x20, 0x24):
        check[address] = 1

    (folder / "values.hex").write_text("".join(f"{v & 0xFFFFFFFF:08x}\n" for _, v in items))
    (folder / "tree.hex").write_text("".join(f"{w:09x}\n" for w in words))
    (folder / "table.hex").write_text("".join("0000000000\n" if w is None else f"{w | (1 << 39):010x}\n"
                                              for w in tables))
    (folder / "cfg.hex").write_text("".join(f"{check[a]:01x}{cfg[a]:04x}\n" for a in range(64)))
    expected_reason = model_reason if (tweak or truncate or fault) else 0
    params = [len(data), len(words), len(tables), expected_reason, end_bit]
    (folder / "params.hex").write_text("".join(f"{p:08x}\n" for p in params))
    (folder / "case.txt").write_text(
        f"seed {seed}, {len(words)} nodes, tree L {tree_alpha}, main L {main_alpha}, "
        f"{len(main_code.configs) if main_code else 0} clusters, lz77 {lz77}, map {map_kind}, reason {expected_reason}, "
        f"end bit {end_bit}, {len(data)} bytes\n")
    return expected_reason


def flip_tree_flag(bits, end_bit):
    bits = list(bits)
    bits[1] = 0
    return bits, model.REASON_LOCAL_TREE


def main():
    out = Path(sys.argv[1])
    cases = [
        ("small_l5", dict(seed=1, nodes=3, tree_alpha=5, main_alpha=5, main_clusters=1)),
        ("tree_l6", dict(seed=2, nodes=15, tree_alpha=6, main_alpha=6, main_clusters=3)),
        ("main_l7", dict(seed=3, nodes=31, tree_alpha=5, main_alpha=7, main_clusters=5, dequant=False)),
        ("main_l8", dict(seed=4, nodes=41, tree_alpha=8, main_alpha=8, main_clusters=8)),
        ("coded_map", dict(seed=5, nodes=29, tree_alpha=6, main_alpha=6, main_clusters=9, map_kind="coded")),
        ("lz77", dict(seed=6, nodes=11, tree_alpha=5, main_alpha=7, main_clusters=4, lz77=True)),
        ("full_table", dict(seed=7, nodes=21, tree_alpha=5, main_alpha=8, main_clusters=8, map_kind="coded")),
        ("big_tree", dict(seed=8, nodes=120, tree_alpha=7, main_alpha=5, main_clusters=16, map_kind="coded")),
        ("prefix_main", dict(seed=11, nodes=17, tree_alpha=5, main_alpha=6, main_clusters=6, main_prefix=True)),
        ("prefix_tree", dict(seed=12, nodes=23, tree_alpha=5, main_alpha=7, main_clusters=3, tree_prefix=True,
                             map_kind="coded")),
        ("prefix_lz77", dict(seed=13, nodes=13, tree_alpha=6, main_alpha=6, main_clusters=5, lz77=True,
                             tree_prefix=True, main_prefix=True)),
        ("prefix_many", dict(seed=14, nodes=61, tree_alpha=6, main_alpha=6, main_clusters=32, tree_prefix=True,
                             main_prefix=True, map_kind="coded")),
        ("tree_too_big", dict(seed=15, nodes=300, tree_alpha=8, main_alpha=5, main_clusters=1, fault="size")),
        ("table_too_big", dict(seed=16, nodes=41, tree_alpha=5, main_alpha=8, main_clusters=9, fault="size")),
        ("clusters_33", dict(seed=17, nodes=81, tree_alpha=7, main_alpha=5, main_clusters=33, main_prefix=True,
                             map_kind="coded", fault="size")),
        ("alphabet_100", dict(seed=18, nodes=9, tree_alpha=5, main_alpha=5, main_clusters=2, main_prefix=True,
                              fault="alphabet")),
        ("bad_predictor", dict(seed=19, nodes=9, tree_alpha=5, main_alpha=5, main_clusters=2, fault="predictor")),
        ("bad_offset", dict(seed=20, nodes=9, tree_alpha=6, main_alpha=5, main_clusters=2, fault="offset")),
        ("tree_lz77", dict(seed=21, nodes=9, tree_alpha=5, main_alpha=5, main_clusters=2, fault="tree_lz77")),
        ("unused_cluster", dict(seed=22, nodes=15, tree_alpha=5, main_alpha=6, main_clusters=3, fault="unused")),
        ("no_tree", dict(seed=9, nodes=5, tree_alpha=5, main_alpha=5, main_clusters=1, tweak=flip_tree_flag)),
        ("ended_early", dict(seed=10, nodes=9, tree_alpha=5, main_alpha=6, main_clusters=2, truncate=200)),
        ("table_16x256", dict(seed=32, nodes=81, tree_alpha=5, main_alpha=8, main_clusters=16, fault="size")),
        ("table_32x128", dict(seed=24, nodes=81, tree_alpha=5, main_alpha=7, main_clusters=32, map_kind="coded",
                              fault="size")),
        ("rle_after_omit", dict(seed=25, nodes=3, tree_alpha=5, main_alpha=5, main_clusters=1,
                                custom_main=main_rle_after_omit, fault="custom")),
        ("cut_in_dequant", dict(seed=26, nodes=9, tree_alpha=5, main_alpha=6, main_clusters=2, dequant=False,
                                truncate=40)),
        ("cut_in_lengths", dict(seed=27, nodes=3, tree_alpha=5, main_alpha=5, main_clusters=1,
                                custom_main=main_prefix_cut, fault="custom")),
        ("simple_equal", dict(seed=28, nodes=3, tree_alpha=5, main_alpha=5, main_clusters=1,
                              custom_main=main_simple_equal, fault="custom")),
        ("long_rle", dict(seed=29, nodes=3, tree_alpha=5, main_alpha=5, main_clusters=1,
                          custom_main=main_long_rle, fault="custom")),
        ("long_second_cluster", dict(seed=30, nodes=3, tree_alpha=5, main_alpha=5, main_clusters=1,
                                     custom_main=main_long_second_cluster, fault="custom")),
        ("space_wrap", dict(seed=31, nodes=3, tree_alpha=5, main_alpha=5, main_clusters=1,
                            custom_main=main_space_wrap, fault="custom")),
    ]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 0
    picker = random.Random(2026)
    for index in range(count):
        cases.append((f"random_{index:02d}", dict(
            seed=100 + index, nodes=picker.choice([1, 3, 9, 25, 60, 130]), tree_alpha=picker.randint(5, 8),
            main_alpha=picker.randint(5, 8), main_clusters=picker.randint(1, 8), lz77=picker.random() < 0.3,
            map_kind=picker.choice(["simple", "coded"]), dequant=picker.random() < 0.7,
            tree_prefix=picker.random() < 0.3, main_prefix=picker.random() < 0.3)))
    for index, cut in enumerate([9, 40, 77, 130, 260, 333, 517, 700, 901, 1250] + list(range(3, 1400, 23))):
        cases.append((f"cut_{index:02d}", dict(seed=300 + index, nodes=15, tree_alpha=5 + index % 4, main_alpha=6,
                                               main_clusters=4, map_kind=["simple", "coded"][index % 2],
                                               main_prefix=index % 3 == 0, tree_prefix=index % 5 == 1,
                                               truncate=cut)))
    names = []
    for name, arguments in cases:
        make_case(out / name, **arguments)
        names.append(name)
    (out / "list.txt").write_text("".join(n + "\n" for n in names))


if __name__ == "__main__":
    main()
