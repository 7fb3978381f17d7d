"""Stream writer for the decoded subset: images and chosen parameters in, section bytes out."""

from dataclasses import dataclass, field

import edec_model as m


def pack_signed(value):
    return 2 * value if value >= 0 else -2 * value - 1


class BitWriter:
    def __init__(self):
        self.out = bytearray()
        self.acc = 0
        self.count = 0
        self.marks = []

    def mark(self, label):
        self.marks.append((label, 8 * len(self.out) + self.count))

    def write(self, value, count):
        if count == 0:
            return
        assert 0 <= value < (1 << count), (value, count)
        self.acc |= value << self.count
        self.count += count
        while self.count >= 8:
            self.out.append(self.acc & 0xFF)
            self.acc >>= 8
            self.count -= 8

    def write_stream_bits(self, text):
        for bit in text:
            self.write(int(bit), 1)

    def write_msb_first(self, code, length):
        for bit in range(length - 1, -1, -1):
            self.write((code >> bit) & 1, 1)

    def write_u32(self, dists, value):
        for selector, (kind, a, b) in enumerate(dists):
            if kind == "val" and value == a:
                self.write(selector, 2)
                return
            if kind == "bits" and b <= value < b + (1 << a):
                self.write(selector, 2)
                self.write(value - b, a)
                return
        raise ValueError(f"{value} has no U32 coding")

    def write_v8(self, value):
        assert 0 <= value < 256
        if value == 0:
            self.write(0, 1)
            return
        count = value.bit_length() - 1
        self.write(1, 1)
        self.write(count, 3)
        self.write(value - (1 << count), count)

    def bytes(self):
        data = bytearray(self.out)
        if self.count:
            data.append(self.acc & 0xFF)
        return bytes(data)


# hybrid integers

def hybrid_encode(config, value):
    split_exponent, msb, lsb = config
    split = 1 << split_exponent
    if value < split:
        return value, 0, 0
    n = value.bit_length() - 1
    mantissa = value - (1 << n)
    token = (split + ((n - split_exponent) << (msb + lsb)) + ((mantissa >> (n - msb)) << lsb)
             + (mantissa & ((1 << lsb) - 1)))
    nbits = n - msb - lsb
    return token, nbits, (value >> lsb) & ((1 << nbits) - 1)


def write_hybrid_config(writer, config, log_alpha_size):
    split_exponent, msb, lsb = config
    writer.write(split_exponent, m.ceil_log2(log_alpha_size + 1))
    if split_exponent != log_alpha_size:
        writer.write(msb, m.ceil_log2(split_exponent + 1))
        writer.write(lsb, m.ceil_log2(split_exponent - msb + 1))


def default_config(log_alpha_size):
    if log_alpha_size <= 5:
        return (2, 0, 0)
    if log_alpha_size == 6 or log_alpha_size == 15:
        return (3, 1, 0)
    return (4, 2, 0)


# code construction

@dataclass
class CodeSpec:
    prefix: bool = False
    log_alpha_size: int = 6
    context_map: list = None
    map_form: str = "simple"
    map_prefix: bool = False
    configs: list = None
    lz77: bool = False
    min_symbol: int = 224
    min_length: int = 3
    length_config: tuple = (0, 0, 0)
    lz77_distances: list = field(default_factory=list)
    lz77_codes: list = field(default_factory=list)
    prefer_special: bool = True
    max_copy: int = 64
    hist_form: str = "auto"
    hist_shift: int = 13
    rle: bool = False
    forced_counts: dict = field(default_factory=dict)
    capped_counts: dict = field(default_factory=dict)
    rle_runs: dict = field(default_factory=dict)
    forced_lengths: dict = field(default_factory=dict)
    alphabet_sizes: dict = field(default_factory=dict)
    simple_prefix: bool = True
    prefix_repeats: bool = False


@dataclass
class BuiltCode:
    spec: CodeSpec
    context_map: list
    clusters: int
    configs: list
    counts: list = field(default_factory=list)
    reverse: list = field(default_factory=list)
    codes: list = field(default_factory=list)
    prefix_forms: list = field(default_factory=list)


def normalize(histogram, log_alpha_size):
    used = [s for s, c in enumerate(histogram) if c]
    if not used:
        used = [0]
        histogram = [1]
    size = 1 << log_alpha_size
    if used[-1] >= size:
        raise ValueError(f"symbol {used[-1]} beyond the alphabet of {size}")
    if len(used) == 1:
        counts = [0] * (used[0] + 1)
        counts[used[0]] = 4096
        return counts
    total = sum(histogram[s] for s in used)
    counts = [0] * (used[-1] + 1)
    for s in used:
        counts[s] = max(1, (histogram[s] * 4096) // total)
    largest = max(used, key=lambda s: counts[s])
    counts[largest] += 4096 - sum(counts)
    while counts[largest] < 1:
        donor = max(used, key=lambda s: counts[s])
        counts[donor] -= 1
        counts[largest] += 1
    return counts


def coarsen(counts, shift):
    """Drops the low bits that a histogram shift below 13 does not code; the omitted count takes the rest."""
    used = [s for s, c in enumerate(counts) if c]
    if shift >= 13 or len(used) < 2:
        return counts
    logcounts = [c.bit_length() for c in counts]
    omit = logcounts.index(max(logcounts))
    counts = list(counts)
    for position, count in enumerate(counts):
        if position == omit or count < 2:
            continue
        log = logcounts[position] - 1
        dropped = log - m.population_bits(log, shift)
        counts[position] = count >> dropped << dropped
    counts[omit] += 4096 - sum(counts)
    return counts


def cap_counts(counts, caps):
    """Lowers the counts of the capped symbols that occur; the largest count takes the difference."""
    counts = list(counts)
    for symbol, cap in caps.items():
        if symbol < len(counts) and counts[symbol] > cap:
            largest = max((s for s in range(len(counts)) if s != symbol), key=lambda s: counts[s])
            counts[largest] += counts[symbol] - cap
            counts[symbol] = cap
    return counts


def package_merge(freqs, limit):
    """Length-limited prefix code lengths for {symbol: frequency}."""
    symbols = sorted(freqs, key=lambda s: (freqs[s], s))
    if len(symbols) == 1:
        return {symbols[0]: 1}
    leaves = [(freqs[s], (s,)) for s in symbols]
    packages = list(leaves)
    for _ in range(limit - 1):
        merged = [(packages[i][0] + packages[i + 1][0], packages[i][1] + packages[i + 1][1])
                  for i in range(0, len(packages) - 1, 2)]
        packages = sorted(leaves + merged, key=lambda item: item[0])
    lengths = {s: 0 for s in symbols}
    for _, members in packages[:2 * len(symbols) - 2]:
        for s in members:
            lengths[s] += 1
    return lengths


def build_code(spec, contexts, token_lists):
    """Builds a code from the tokens [(context, token)] that it must carry."""
    context_map = list(spec.context_map) if spec.context_map is not None else list(range(contexts))
    assert len(context_map) == contexts, (len(context_map), contexts)
    clusters = max(context_map) + 1
    configs = spec.configs or [default_config(spec.log_alpha_size)] * clusters
    if len(configs) == 1:
        configs = configs * clusters
    built = BuiltCode(spec, context_map, clusters, list(configs))
    histograms = [[0] * 32768 for _ in range(clusters)]
    for cluster, token in token_lists:
        histograms[cluster][token] += 1
    for cluster in range(clusters):
        histogram = histograms[cluster]
        if spec.prefix:
            lengths = spec.forced_lengths.get(cluster)
            used = {s: c for s, c in enumerate(histogram) if c}
            if lengths is None:
                if not used:
                    used = {0: 1}
                lengths = [0] * (max(used) + 1)
                if len(used) == 1 and spec.simple_prefix:
                    pass
                else:
                    for s, length in package_merge(used, 15).items():
                        lengths[s] = length
            for s in used:
                assert s < len(lengths) and (lengths[s] or len(used) == 1), f"symbol {s} has no code"
            size = spec.alphabet_sizes.get(cluster, max(len(lengths), (max(used) + 1) if used else 1))
            built.codes.append((size, lengths, used, cluster in spec.forced_lengths))
        else:
            counts = spec.forced_counts.get(cluster) or coarsen(normalize(histogram, spec.log_alpha_size),
                                                                 spec.hist_shift)
            counts = cap_counts(counts, spec.capped_counts)
            for s, c in enumerate(histogram):
                assert not c or (s < len(counts) and counts[s]), f"symbol {s} has no frequency"
            built.counts.append(counts)
            table = m.build_alias_table(counts, spec.log_alpha_size)
            reverse = [[0] * max(c, 1) for c in counts]
            for position in range(4096):
                symbol, slot = m.alias_lookup(table, spec.log_alpha_size, position)
                reverse[symbol][slot] = position
            built.reverse.append(reverse)
    return built


# code headers

def write_ans_distribution(writer, counts, spec, forced_runs=None):
    counts = list(counts)
    while len(counts) > 1 and counts[-1] == 0:
        counts.pop()
    used = [s for s, c in enumerate(counts) if c]
    form = spec.hist_form
    if len(used) == 1:
        writer.write(1, 1)
        writer.write(0, 1)
        writer.write_v8(used[0])
        return
    if form in ("auto", "simple") and len(used) == 2:
        writer.write(1, 1)
        writer.write(1, 1)
        writer.write_v8(used[0])
        writer.write_v8(used[1])
        writer.write(counts[used[0]], 12)
        return
    if form in ("auto", "flat") and counts == m.flat_distribution(len(counts)):
        writer.write(0, 1)
        writer.write(1, 1)
        writer.write_v8(len(counts) - 1)
        return
    writer.write(0, 2)
    shift_code = spec.hist_shift + 1
    log = shift_code.bit_length() - 1
    writer.write((1 << log) - 1, log)
    if log < 3:
        writer.write(0, 1)
    writer.write(shift_code - (1 << log), log)
    while len(counts) < 3:
        counts.append(0)
    writer.write_v8(len(counts) - 3)
    logcounts = [c.bit_length() for c in counts]
    omit = logcounts.index(max(logcounts))
    runs = dict(forced_runs or {})
    if spec.rle and not runs:
        position = 1
        while position < len(counts):
            if position - 1 != omit and counts[position] == counts[position - 1]:
                end = position
                while end < len(counts) and counts[end] == counts[position - 1] and end - position < 259:
                    end += 1
                if end - position >= 4:
                    runs[position] = end - position
                    position = end + 1
                    continue
            position += 1
    codes = {value: bits for bits, value in m.LOGCOUNT_CODE}
    position = 0
    while position < len(counts):
        if position in runs:
            writer.write_stream_bits(codes[13])
            writer.write_v8(runs[position] - 4)
            position += runs[position]
            continue
        writer.write_stream_bits(codes[logcounts[position]])
        position += 1
    covered = set()
    for start, length in runs.items():
        covered.update(range(start, start + length))
    for position, count in enumerate(counts):
        if position in covered or position == omit or count < 2:
            continue
        k = logcounts[position]
        bitcount = m.population_bits(k - 1, spec.hist_shift)
        writer.write((count - (1 << (k - 1))) >> (k - 1 - bitcount), bitcount)


def repeat_codes(code, extra, count):
    """Consecutive repeat codes for a run of count (3 or more), most significant digit first."""
    digits = []
    left = count - 3
    while True:
        digits.append(left & ((1 << extra) - 1))
        left >>= extra
        if left == 0:
            break
        left -= 1
    return [(code, digit) for digit in reversed(digits)]


def write_code_lengths(writer, lengths, spec):
    last = max(s for s, length in enumerate(lengths) if length)
    sequence = []
    symbol = 0
    previous = None
    while symbol <= last:
        length = lengths[symbol]
        run = 1
        while symbol + run <= last and lengths[symbol + run] == length:
            run += 1
        if spec.prefix_repeats and length == 0 and run >= 3:
            sequence += repeat_codes(17, 3, run)
        elif spec.prefix_repeats and length and (run >= 3 if previous == length else run >= 4):
            if previous != length:
                sequence.append((length, None))
                run -= 1
            sequence += repeat_codes(16, 2, run)
            run += previous != length
        else:
            sequence.extend([(length, None)] * run)
        if length:
            previous = length
        symbol += run
    freqs = {}
    for code, _ in sequence:
        freqs[code] = freqs.get(code, 0) + 1
    cl_lengths = [0] * 18
    single = len(freqs) == 1
    for code, length in package_merge(freqs, 5).items():
        cl_lengths[code] = length
    hskip = 0
    while hskip < 3 and cl_lengths[m.CODE_LENGTH_ORDER[hskip]] == 0:
        hskip += 1
    hskip = 0 if hskip == 1 else hskip
    writer.mark("code-length code")
    writer.write(hskip, 2)
    space = 32
    for index in range(hskip, 18):
        value = cl_lengths[m.CODE_LENGTH_ORDER[index]]
        bits = next(b for b, v in m.CODE_LENGTH_CODE if v == value)
        writer.write_stream_bits(bits)
        if value:
            space -= 32 >> value
        if space <= 0:
            break
    cl_codes = m.canonical_codes(cl_lengths)
    writer.mark("code lengths")
    for code, extra in sequence:
        if not single:
            writer.write_msb_first(cl_codes[code][1], cl_codes[code][0])
        if code == 16:
            writer.write(extra, 2)
        elif code == 17:
            writer.write(extra, 3)


def write_prefix_code(writer, size, lengths, used, forced, spec):
    """Writes one cluster's code and returns its {symbol: (length, code)}."""
    if size == 1:
        return {0: (0, 0)}
    nonzero = [s for s, length in enumerate(lengths) if length]
    if len(used) <= 1 and not nonzero:
        symbol = next(iter(used), 0)
        writer.write(1, 2)
        writer.write(0, 2)
        writer.write(symbol, (size - 1).bit_length())
        return {symbol: (0, 0)}
    if spec.simple_prefix and len(nonzero) <= 4 and not forced:
        ranked = sorted(nonzero, key=lambda s: (-used.get(s, 0), s))
        count = len(ranked)
        if count == 4:
            freqs = [used.get(s, 0) for s in ranked]
            skewed = freqs[0] > freqs[2] + freqs[3]
            shape = [1, 2, 3, 3] if skewed else [2, 2, 2, 2]
        else:
            shape = {2: [1, 1], 3: [1, 2, 2]}[count]
        writer.write(1, 2)
        writer.write(count - 1, 2)
        for s in ranked:
            writer.write(s, (size - 1).bit_length())
        if count == 4:
            writer.write(int(shape[0] == 1), 1)
        simple = [0] * size
        for s, length in zip(ranked, shape):
            simple[s] = length
        return m.canonical_codes(simple)
    write_code_lengths(writer, lengths, spec)
    return m.canonical_codes(lengths)


def write_varlen16(writer, value):
    if value == 0:
        writer.write(0, 1)
        return
    count = value.bit_length() - 1
    writer.write(1, 1)
    writer.write(count, 4)
    writer.write(value - (1 << count), count)


def write_context_map(writer, built, context_map):
    spec = built.spec
    clusters = max(context_map) + 1
    width = m.ceil_log2(clusters)
    if spec.map_form == "simple" and width <= 3:
        writer.write(1, 1)
        writer.write(width, 2)
        for value in context_map:
            writer.write(value, width)
        return
    writer.write(0, 1)
    use_mtf = spec.map_form == "mtf"
    writer.write(int(use_mtf), 1)
    values = list(context_map)
    if use_mtf:
        order = list(range(256))
        for i, value in enumerate(values):
            position = order.index(value)
            values[i] = position
            order.insert(0, order.pop(position))
    log_alpha_size = max(5, m.ceil_log2(max(values) + 1))
    nested = CodeSpec(prefix=spec.map_prefix, log_alpha_size=log_alpha_size,
                      configs=[(4, 0, 0) if spec.map_prefix else (log_alpha_size, 0, 0)])
    tokens = [(0, hybrid_encode(nested.configs[0], v)) for v in values]
    nested_built = build_code(nested, 1, [(0, t[0]) for _, t in tokens])
    write_code_header(writer, nested_built)
    write_symbols(writer, nested_built, [(0, t, n, b) for _, (t, n, b) in tokens])


def write_code_header(writer, built):
    spec = built.spec
    writer.write(int(spec.lz77), 1)
    if spec.lz77:
        writer.write_u32(m.U32_MIN_SYMBOL, spec.min_symbol)
        writer.write_u32(m.U32_MIN_LENGTH, spec.min_length)
        write_hybrid_config(writer, spec.length_config, 8)
    if len(built.context_map) > 1:
        write_context_map(writer, built, built.context_map)
    writer.write(int(spec.prefix), 1)
    if not spec.prefix:
        writer.write(spec.log_alpha_size - 5, 2)
    log_alpha_size = 15 if spec.prefix else spec.log_alpha_size
    for config in built.configs:
        write_hybrid_config(writer, config, log_alpha_size)
    if spec.prefix:
        for size, _, _, _ in built.codes:
            write_varlen16(writer, size - 1)
        built.prefix_forms = [write_prefix_code(writer, size, lengths, used, forced, spec)
                              for size, lengths, used, forced in built.codes]
    else:
        for cluster, counts in enumerate(built.counts):
            write_ans_distribution(writer, counts, spec, spec.rle_runs.get(cluster))


def write_symbols(writer, built, entries, state_xor=0):
    """Writes (cluster, token, nbits, bits) entries; ANS is encoded in reverse."""
    if built.spec.prefix:
        for cluster, token, nbits, bits in entries:
            length, code = built.prefix_forms[cluster][token]
            writer.write_msb_first(code, length)
            writer.write(bits, nbits)
        return
    state = m.ANS_FINAL_STATE
    words = [None] * len(entries)
    for index in range(len(entries) - 1, -1, -1):
        cluster, token, _, _ = entries[index]
        frequency = built.counts[cluster][token]
        if state >= frequency << 20:
            words[index] = state & 0xFFFF
            state >>= 16
        state = ((state // frequency) << 12) + built.reverse[cluster][token][state % frequency]
    writer.write(state ^ state_xor, 32)
    for index, (cluster, token, nbits, bits) in enumerate(entries):
        if words[index] is not None:
            writer.write(words[index], 16)
        writer.write(bits, nbits)


# trees

def leaf(predictor=0, offset=0, mul_log=0, mul_bits=0):
    return ("leaf", predictor, offset, mul_log, mul_bits)


def split(prop, value, left, right):
    return ("split", prop, value, left, right)


def flatten_tree(root):
    """Breadth-first node list, numbered as the decoder numbers it."""
    nodes = []
    queue = [root]
    leaves = 0
    position = 0
    while position < len(queue):
        item = queue[position]
        if item[0] == "leaf":
            _, predictor, offset, mul_log, mul_bits = item
            nodes.append(m.Node(context=leaves, predictor=predictor, offset=offset,
                                multiplier=(mul_bits + 1) << mul_log))
            nodes[-1].mul_fields = (mul_log, mul_bits)
            leaves += 1
        else:
            _, prop, value, left, right = item
            nodes.append(m.Node(property=prop, split=value, left=len(queue)))
            queue.extend([left, right])
        position += 1
    return nodes, leaves


def tree_is_valid(nodes):
    """True when every split value lies inside the range that its ancestors leave (as conforming decoders check)."""
    pending = [(0, {})]
    while pending:
        index, bounds = pending.pop()
        node = nodes[index]
        if node.property < 0:
            continue
        low, high = bounds.get(node.property, (-(1 << 31), (1 << 31) - 1))
        if not low <= node.split < high:
            return False
        pending.append((node.left, {**bounds, node.property: (node.split + 1, high)}))
        pending.append((node.left + 1, {**bounds, node.property: (low, node.split)}))
    return True


def tree_tokens(nodes):
    """(context, value) pairs of a tree in decoding order."""
    values = []
    for node in nodes:
        if node.property < 0:
            mul_log, mul_bits = node.mul_fields
            values += [(1, 0), (2, node.predictor), (3, pack_signed(node.offset)), (4, mul_log), (5, mul_bits)]
        else:
            values += [(1, node.property + 1), (0, pack_signed(node.split))]
    return values


def lenient_walk(nodes, properties):
    node = nodes[0]
    while node.property >= 0:
        value = properties[node.property] if node.property < 15 else 0
        node = nodes[node.left if value > node.split else node.left + 1]
    return node


def sample_properties(rows, x, y, width, channel_index, stream_index, previous_gradient):
    w, n, nw, ne, nn, ww, nee = m.neighbours(rows, x, y, width)
    gradient = w + n - nw
    properties = (channel_index, stream_index, y, x, abs(n), abs(w), n, w,
                  w - previous_gradient, gradient, w - nw, nw - n, n - ne, n - nn, w - ww)
    return properties, gradient, (w, n, nw, ne, nn, ww, nee)


def channel_values(nodes, plane, channel_index, stream_index):
    """(context, value) of every sample of a channel, in raster order."""
    height = len(plane)
    width = len(plane[0]) if height else 0
    rows = []
    values = []
    for y in range(height):
        row = [0] * width
        rows.append(row)
        previous = 0
        for x in range(width):
            properties, previous, near = sample_properties(rows, x, y, width, channel_index, stream_index, previous)
            node = lenient_walk(nodes, properties)
            prediction = 0 if node.predictor == 6 else m.predict(node.predictor, *near)
            residual = plane[y][x] - prediction - node.offset
            assert residual % node.multiplier == 0, (x, y, residual, node.multiplier)
            values.append((node.context, pack_signed(residual // node.multiplier)))
            row[x] = plane[y][x]
    return values


def synthesize(nodes, width, height, channel_index, stream_index, residual):
    """Builds a channel from chosen residuals: residual(x, y, leaf_context) -> signed residual."""
    rows = []
    for y in range(height):
        row = [0] * width
        rows.append(row)
        previous = 0
        for x in range(width):
            properties, previous, near = sample_properties(rows, x, y, width, channel_index, stream_index, previous)
            node = lenient_walk(nodes, properties)
            prediction = 0 if node.predictor == 6 else m.predict(node.predictor, *near)
            row[x] = prediction + residual(x, y, node.context) * node.multiplier + node.offset
    return rows


# LZ77 matching

def distance_code(distance, dist_width, prefer_special):
    if prefer_special:
        for index, (dx, dy) in enumerate(m.SPECIAL_DISTANCES):
            if max(1, dx + dy * dist_width) == distance:
                return index
    return distance + 119


def special_distance(code, dist_width):
    dx, dy = m.SPECIAL_DISTANCES[code]
    return max(1, dx + dy * dist_width)


def find_copies(values, spec, dist_width):
    """Greedy copies at the spec's distances: list of (context, value) or ('copy', context, length, code).

    Copies may also be asked for by distance code (lz77_codes); among codes that give the same
    longest copy, the least used one is taken, so every code of the list gets its turn.
    """
    out = []
    position = 0
    raw = [v for _, v in values]
    candidates = [(d, distance_code(d, dist_width, spec.prefer_special)) for d in spec.lz77_distances]
    candidates += [(special_distance(c, dist_width) if c < 120 else c - 119, c) for c in spec.lz77_codes]
    uses = {}
    while position < len(values):
        best = (0, 0)
        best_key = (0, 0)
        for distance, code in candidates:
            if distance > position:
                continue
            length = 0
            while (position + length < len(raw) and length < spec.max_copy
                   and raw[position + length] == raw[position + length - distance]):
                length += 1
            key = (length, -uses.get(code, 0) if spec.lz77_codes else 0)
            if length and key > best_key:
                best = (length, code)
                best_key = key
        length, code = best
        if length >= spec.min_length:
            out.append(("copy", values[position][0], length, code))
            uses[code] = uses.get(code, 0) + 1
            position += length
        else:
            out.append(values[position])
            position += 1
    return out


def tokenize(built_configs, context_map, spec, items):
    """Entries (cluster, token, nbits, bits) of a stream's values and copies."""
    entries = []
    for item in items:
        if item[0] == "copy":
            _, context, length, code = item
            cluster = context_map[context]
            token, nbits, bits = hybrid_encode(spec.length_config, length - spec.min_length)
            entries.append((cluster, spec.min_symbol + token, nbits, bits))
            dist_cluster = context_map[-1]
            token, nbits, bits = hybrid_encode(built_configs[dist_cluster], code)
            entries.append((dist_cluster, token, nbits, bits))
        else:
            context, value = item
            cluster = context_map[context]
            token, nbits, bits = hybrid_encode(built_configs[cluster], value)
            entries.append((cluster, token, nbits, bits))
    return entries


# frames

@dataclass
class GroupSpec:
    group: int
    lane: int = 0
    transforms: list = field(default_factory=list)
    local_palette: list = None
    use_global_tree: int = 1
    wp_default: bool = True
    bad: str = ""
    truncate: int = None
    state_xor: int = 0
    raw: bytes = None


@dataclass
class FrameSpec:
    frame: m.Frame
    planes: list
    tree: tuple
    tree_code: CodeSpec
    main_code: CodeSpec
    groups: list
    global_transforms: list = field(default_factory=list)
    global_palette: list = None
    global_group: int = 0
    lf_default: bool = True
    wp_default: bool = True
    global_bad: str = ""
    global_truncate: int = None
    main_header: object = None


@dataclass
class StreamPlan:
    channels: list
    planes: dict
    header: dict
    stream_index: int
    items: list = None
    entries: list = None
    marks: list = None


def crop(plane, x0, y0, width, height):
    return [row[x0:x0 + width] for row in plane[y0:y0 + height]]


def palette_planes(planes, colours):
    """Index plane and meta-channel of a palette over the given channel planes."""
    lookup = {tuple(colour): index for index, colour in enumerate(colours)}
    height = len(planes[0])
    width = len(planes[0][0])
    index_plane = [[lookup[tuple(p[y][x] for p in planes)] for x in range(width)] for y in range(height)]
    meta = [[colour[c] for colour in colours] for c in range(len(colours[0]))] if colours else []
    return index_plane, meta


def plan_global(spec):
    frame = spec.frame
    channels = [m.Channel(frame.width, frame.height) for _ in range(frame.channels)]
    seen = set()
    planes = list(spec.planes)
    for transform in spec.global_transforms:
        m.apply_transform(channels, transform, False, seen)
    by_index = {}
    position = 0
    for index, channel in enumerate(channels):
        if channel.meta:
            by_index[index] = [[colour[c] for colour in spec.global_palette] for c in range(channel.height)]
        else:
            by_index[index] = planes[position]
            position += 1
    header = {"use_global_tree": 1, "wp_default": spec.wp_default, "transforms": spec.global_transforms,
              "bad": spec.global_bad}
    return StreamPlan(channels, by_index, header, 0), [c for c in channels], by_index


def apply_lenient(channels, transform, seen):
    """Applies a group transform; a palette that the decoder flags still changes the list."""
    try:
        m.apply_transform(channels, transform, True, seen)
    except m.Fault:
        if transform.kind != "palette":
            raise
        first = transform.begin_c
        del channels[first + 1:first + transform.num_c]
        channels[first].kind = m.KIND_PALETTE_INDEX
        channels.insert(0, m.Channel(transform.nb_colours, transform.num_c, meta=True))


def plan_group(spec, global_channels, global_planes, group):
    frame = spec.frame
    x0, y0, width, height = frame.group_rect(group.group)
    inherited = [(i, c) for i, c in enumerate(global_channels) if not c.meta]
    first = next((k for k, (_, c) in enumerate(inherited)
                  if c.width > frame.group_dim or c.height > frame.group_dim), len(inherited))
    channels = []
    planes = []
    for index, channel in inherited[first:]:
        cropped = m.Channel(**vars(channel))
        cropped.width, cropped.height = width, height
        channels.append(cropped)
        planes.append(crop(global_planes[index], x0, y0, width, height))
    seen = set()
    meta_plane = None
    for transform in group.transforms:
        if transform.kind == "palette" and group.local_palette is not None:
            covered = planes[transform.begin_c:transform.begin_c + transform.num_c]
            index_plane, meta_plane = palette_planes(covered, group.local_palette)
            planes[transform.begin_c:transform.begin_c + transform.num_c] = [index_plane]
        if not group.bad:
            apply_lenient(channels, transform, seen)
    by_index = {}
    position = 0
    for index, channel in enumerate(channels):
        if channel.meta:
            by_index[index] = meta_plane
        else:
            by_index[index] = planes[position]
            position += 1
    header = {"use_global_tree": group.use_global_tree, "wp_default": group.wp_default,
              "transforms": group.transforms, "bad": group.bad}
    return StreamPlan(channels, by_index, header, frame.stream_index(group.group))


def stream_values(plan, nodes, group_dim, in_group):
    if not plan.channels:
        return [], [], 0
    chosen = m.coded_channels(plan.channels, group_dim, in_group)
    values = []
    for index in chosen:
        values += channel_values(nodes, plan.planes[index], index, plan.stream_index)
    dist_width = max((plan.channels[i].width for i in chosen), default=0)
    return chosen, values, dist_width


def write_header(writer, header):
    writer.write(header["use_global_tree"], 1)
    if header["wp_default"]:
        writer.write(1, 1)
    else:
        writer.write(0, 1)
        for value in (16, 10, 7, 7, 7, 0, 0):
            writer.write(value, 5)
        for value in (13, 12, 12, 12):
            writer.write(value, 4)
    bad = header["bad"]
    if bad == "squeeze":
        writer.write_u32(m.U32_TRANSFORMS, 1)
        writer.write_u32(m.U32_TRANSFORM_ID, 2)
        return
    if bad == "three_transforms":
        writer.write_u32(m.U32_TRANSFORMS, 3)
        return
    if bad == "transform_id_3":
        writer.write_u32(m.U32_TRANSFORMS, 1)
        writer.write_u32(m.U32_TRANSFORM_ID, 3)
        return
    transforms = header["transforms"]
    writer.write_u32(m.U32_TRANSFORMS, len(transforms))
    for transform in transforms:
        writer.write_u32(m.U32_TRANSFORM_ID, 0 if transform.kind == "rct" else 1)
        writer.write_u32(m.U32_BEGIN_C, transform.begin_c)
        if transform.kind == "rct":
            writer.write_u32(m.U32_RCT_TYPE, transform.rct_type)
        else:
            writer.write_u32(m.U32_NUM_C, transform.num_c)
            writer.write_u32(m.U32_NB_COLOURS, transform.nb_colours)
            writer.write_u32(m.U32_NB_DELTAS, transform.nb_deltas)
            writer.write(transform.d_pred, 4)


def write_frame(spec):
    """Returns the sections [(lane, kind, group, bytes)] of a frame."""
    frame = spec.frame
    nodes, leaves = flatten_tree(spec.tree)
    assert tree_is_valid(nodes), "a split value lies outside the range its ancestors leave"
    global_plan, global_channels, global_planes = plan_global(spec)
    plans = [(global_plan, False)]
    for group in spec.groups:
        plans.append((plan_group(spec, global_channels, global_planes, group), True))

    main = spec.main_code
    contexts = leaves + (1 if main.lz77 else 0)
    context_map = list(main.context_map) if main.context_map is not None else list(range(contexts))
    configs = main.configs or [default_config(main.log_alpha_size)]
    clusters = max(context_map) + 1
    if len(configs) == 1:
        configs = configs * clusters
    all_tokens = []
    for plan, in_group in plans:
        chosen, values, dist_width = stream_values(plan, nodes, frame.group_dim, in_group)
        plan.chosen = chosen
        items = find_copies(values, main, dist_width) if main.lz77 else values
        plan.entries = tokenize(configs, context_map, main, items)
        all_tokens += [(e[0], e[1]) for e in plan.entries]
    main_spec = CodeSpec(**{**vars(main), "context_map": context_map, "configs": configs})
    main_built = build_code(main_spec, contexts, all_tokens)

    tree_values = tree_tokens(nodes)
    tree_spec = spec.tree_code
    tree_map = list(tree_spec.context_map) if tree_spec.context_map is not None else list(range(6))
    tree_configs = tree_spec.configs or [default_config(tree_spec.log_alpha_size)]
    if len(tree_configs) == 1:
        tree_configs = tree_configs * (max(tree_map) + 1)
    tree_entries = tokenize(tree_configs, tree_map, tree_spec, tree_values)
    tree_built = build_code(CodeSpec(**{**vars(tree_spec), "context_map": tree_map, "configs": tree_configs}),
                            6, [(e[0], e[1]) for e in tree_entries])

    sections = []
    writer = BitWriter()
    if spec.lf_default:
        writer.write(1, 1)
    else:
        writer.write(0, 1)
        writer.write(0x3C00, 16)
        writer.write(0x3C00, 16)
        writer.write(0x3C00, 16)
    writer.write(1, 1)
    write_code_header(writer, tree_built)
    write_symbols(writer, tree_built, tree_entries)
    # A header written field by field replaces the main code's, and the groups keep the built code.
    if spec.main_header is None:
        write_code_header(writer, main_built)
    else:
        spec.main_header(writer)
    write_stream(writer, global_plan, main_built)
    global_plan.marks = writer.marks
    data = writer.bytes()
    if spec.global_truncate is not None:
        data = data[:spec.global_truncate]
    sections.append((0, m.SECTION_GLOBAL, spec.global_group, data))

    for (plan, _), group in zip(plans[1:], spec.groups):
        writer = BitWriter()
        write_stream(writer, plan, main_built, group.state_xor)
        data = writer.bytes() if group.raw is None else group.raw
        if group.truncate is not None:
            data = data[:group.truncate]
        sections.append((group.lane, m.SECTION_GROUP, group.group, data))
    return sections, plans


def write_stream(writer, plan, built, state_xor=0):
    if not plan.channels:
        return
    write_header(writer, plan.header)
    if plan.header["bad"] == "squeeze" or not plan.chosen:
        return
    write_symbols(writer, built, plan.entries, state_xor)
