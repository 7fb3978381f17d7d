"""Reference model of the entropy decoder: sections in, sample-port beats and flags out."""

from dataclasses import dataclass, field

REASON_NONE = 0
REASON_SELF_CORRECTING = 1
REASON_PROPERTY = 2
REASON_LOCAL_TREE = 3
REASON_SQUEEZE = 4
REASON_TREE_SIZE = 5
REASON_TABLE_SIZE = 6
REASON_DISTANCE = 7
REASON_WINDOW_VALUE = 8
REASON_PREFIX_CODE = 9
REASON_SAMPLE_RANGE = 10
REASON_META_WIDTH = 11
REASON_ENDED_EARLY = 12
REASON_PASS_FAILED = 13
REASON_UNSUPPORTED = 14

KIND_PLAIN = 0
KIND_RCT = 1
KIND_PALETTE_INDEX = 2
KIND_PALETTE_COLOUR = 3

SECTION_GLOBAL = 0
SECTION_GROUP = 1

MAX_CLUSTERS = 32
TABLE_ENTRIES = 2048
PREFIX_ENTRIES = 64
TREE_NODES = 256
WINDOW_VALUES = 1024
PALETTE_COLOURS = 256
ANS_FINAL_STATE = 0x130000
QUANT_TABLES = 17

SPLIT_MIN = -(1 << 20)
SPLIT_MAX = (1 << 20) - 1
SAMPLE_MIN = -65536
SAMPLE_MAX = 65535

SPECIAL_DISTANCES = [
    (0, 1), (1, 0), (1, 1), (-1, 1), (0, 2), (2, 0), (1, 2), (-1, 2),
    (2, 1), (-2, 1), (2, 2), (-2, 2), (0, 3), (3, 0), (1, 3), (-1, 3),
    (3, 1), (-3, 1), (2, 3), (-2, 3), (3, 2), (-3, 2), (0, 4), (4, 0),
    (1, 4), (-1, 4), (4, 1), (-4, 1), (3, 3), (-3, 3), (2, 4), (-2, 4),
    (4, 2), (-4, 2), (0, 5), (3, 4), (-3, 4), (4, 3), (-4, 3), (5, 0),
    (1, 5), (-1, 5), (5, 1), (-5, 1), (2, 5), (-2, 5), (5, 2), (-5, 2),
    (4, 4), (-4, 4), (3, 5), (-3, 5), (5, 3), (-5, 3), (0, 6), (6, 0),
    (1, 6), (-1, 6), (6, 1), (-6, 1), (2, 6), (-2, 6), (6, 2), (-6, 2),
    (4, 5), (-4, 5), (5, 4), (-5, 4), (3, 6), (-3, 6), (6, 3), (-6, 3),
    (0, 7), (7, 0), (1, 7), (-1, 7), (5, 5), (-5, 5), (7, 1), (-7, 1),
    (4, 6), (-4, 6), (6, 4), (-6, 4), (2, 7), (-2, 7), (7, 2), (-7, 2),
    (3, 7), (-3, 7), (7, 3), (-7, 3), (5, 6), (-5, 6), (6, 5), (-6, 5),
    (8, 0), (4, 7), (-4, 7), (7, 4), (-7, 4), (8, 1), (8, 2), (6, 6),
    (-6, 6), (8, 3), (5, 7), (-5, 7), (7, 5), (-7, 5), (8, 4), (6, 7),
    (-6, 7), (7, 6), (-7, 6), (8, 5), (7, 7), (-7, 7), (8, 6), (8, 7),
]

# log-count code of ANS distributions: (bits in stream order, log-count)
LOGCOUNT_CODE = [
    ("000", 10), ("010", 7), ("001", 6), ("101", 8), ("011", 9),
    ("1100", 3), ("1101", 1), ("1110", 5), ("1111", 2), ("1001", 4),
    ("10001", 0), ("100001", 11), ("1000000", 12), ("1000001", 13),
]

# code-length code lengths of prefix codes: (bits in stream order, value)
CODE_LENGTH_CODE = [("00", 0), ("10", 4), ("01", 3), ("110", 2), ("1110", 1), ("1111", 5)]
CODE_LENGTH_ORDER = [1, 2, 3, 4, 0, 5, 17, 6, 16, 7, 8, 9, 10, 11, 12, 13, 14, 15]


class Fault(Exception):
    def __init__(self, reason, note=""):
        super().__init__(f"reason {reason} {note}")
        self.reason = reason
        self.note = note


def unpack_signed(value):
    return -((value + 1) >> 1) if value & 1 else value >> 1


def ceil_log2(value):
    return (value - 1).bit_length() if value > 1 else 0


def _prefix_lookup(entries):
    table = {}
    for bits, value in entries:
        code = 0
        for bit in bits:
            code = (code << 1) | int(bit)
        table[(len(bits), code)] = value
    return table


LOGCOUNT_LOOKUP = _prefix_lookup(LOGCOUNT_CODE)
CODE_LENGTH_LOOKUP = _prefix_lookup(CODE_LENGTH_CODE)


class BitReader:
    def __init__(self, data):
        self.data = bytes(data) + bytes(8)
        self.size_bits = len(data) * 8
        self.pos = 0

    def read(self, count):
        if count == 0:
            return 0
        if self.pos + count > self.size_bits:
            raise Fault(REASON_ENDED_EARLY, f"at bit {self.pos}")
        byte = self.pos >> 3
        word = int.from_bytes(self.data[byte:byte + 8], "little") >> (self.pos & 7)
        self.pos += count
        return word & ((1 << count) - 1)

    def read_prefix(self, lookup, max_length):
        code = 0
        for length in range(1, max_length + 1):
            code = (code << 1) | self.read(1)
            if (length, code) in lookup:
                return lookup[(length, code)]
        raise Fault(REASON_UNSUPPORTED, "no prefix code matched")

    def read_u32(self, dists):
        kind, a, b = dists[self.read(2)]
        if kind == "val":
            return a
        return self.read(a) + b

    def read_v8(self):
        if self.read(1):
            count = self.read(3)
            return (1 << count) + self.read(count)
        return 0


def val(value):
    return ("val", value, 0)


def bits_offset(count, offset=0):
    return ("bits", count, offset)


U32_MIN_SYMBOL = [val(224), val(512), val(4096), bits_offset(15, 8)]
U32_MIN_LENGTH = [val(3), val(4), bits_offset(2, 5), bits_offset(8, 9)]
U32_TRANSFORMS = [val(0), val(1), bits_offset(4, 2), bits_offset(8, 18)]
U32_TRANSFORM_ID = [val(0), val(1), val(2), val(3)]
U32_BEGIN_C = [bits_offset(3), bits_offset(6, 8), bits_offset(10, 72), bits_offset(13, 1096)]
U32_RCT_TYPE = [val(6), bits_offset(2), bits_offset(4, 2), bits_offset(6, 10)]
U32_NUM_C = [val(1), val(3), val(4), bits_offset(13, 1)]
U32_NB_COLOURS = [bits_offset(8), bits_offset(10, 256), bits_offset(12, 1280), bits_offset(16, 5376)]
U32_NB_DELTAS = [val(0), bits_offset(8, 1), bits_offset(10, 257), bits_offset(16, 1281)]


# entropy codes

@dataclass
class HybridConfig:
    split_exponent: int
    msb_in_token: int
    lsb_in_token: int


def read_hybrid_config(reader, log_alpha_size):
    split_exponent = reader.read(ceil_log2(log_alpha_size + 1))
    msb = lsb = 0
    if split_exponent != log_alpha_size:
        msb = reader.read(ceil_log2(split_exponent + 1))
        if msb > split_exponent:
            raise Fault(REASON_UNSUPPORTED, "msb_in_token")
        lsb = reader.read(ceil_log2(split_exponent - msb + 1))
    if msb + lsb > split_exponent:
        raise Fault(REASON_UNSUPPORTED, "hybrid config")
    return HybridConfig(split_exponent, msb, lsb)


def hybrid_value(reader, config, token):
    split = 1 << config.split_exponent
    if token < split:
        return token
    in_token = config.msb_in_token + config.lsb_in_token
    nbits = config.split_exponent - in_token + ((token - split) >> in_token)
    if nbits >= 32:
        raise Fault(REASON_UNSUPPORTED, "extra bits")
    low = token & ((1 << config.lsb_in_token) - 1)
    high = (1 << config.msb_in_token) | ((token >> config.lsb_in_token) & ((1 << config.msb_in_token) - 1))
    value = (((high << nbits) | reader.read(nbits)) << config.lsb_in_token) | low
    return value & 0xFFFFFFFF


def flat_distribution(size):
    base, extra = divmod(4096, size)
    return [base + (1 if i < extra else 0) for i in range(size)]


def population_bits(logcount, shift):
    return min(logcount, max(0, shift - ((12 - logcount) >> 1)))


def read_ans_distribution(reader, log_alpha_size):
    if reader.read(1):
        if reader.read(1) == 0:
            symbol = reader.read_v8()
            counts = [0] * (symbol + 1)
            counts[symbol] = 4096
        else:
            first = reader.read_v8()
            second = reader.read_v8()
            if first == second:
                raise Fault(REASON_UNSUPPORTED, "simple distribution")
            counts = [0] * (max(first, second) + 1)
            counts[first] = reader.read(12)
            counts[second] = 4096 - counts[first]
    elif reader.read(1):
        counts = flat_distribution(reader.read_v8() + 1)
    else:
        log = 0
        while log < 3 and reader.read(1) == 1:
            log += 1
        shift = (reader.read(log) | (1 << log)) - 1
        if shift > 13:
            raise Fault(REASON_UNSUPPORTED, "histogram shift")
        length = reader.read_v8() + 3
        logcounts = [0] * length
        same = [0] * length
        omit_log = -1
        omit_pos = -1
        position = 0
        while position < length:
            logcounts[position] = reader.read_prefix(LOGCOUNT_LOOKUP, 7)
            if logcounts[position] == 13:
                run = reader.read_v8()
                same[position] = run + 5
                position += run + 4
                continue
            if logcounts[position] > omit_log:
                omit_log = logcounts[position]
                omit_pos = position
            position += 1
        if omit_pos < 0:
            raise Fault(REASON_UNSUPPORTED, "histogram without symbols")
        if omit_pos + 1 < length and logcounts[omit_pos + 1] == 13:
            raise Fault(REASON_UNSUPPORTED, "RLE after the omitted symbol")
        counts = [0] * length
        total = 0
        previous = 0
        repeat = 0
        for position in range(length):
            if same[position]:
                repeat = same[position] - 1
                previous = counts[position - 1] if position > 0 else 0
            if repeat > 0:
                counts[position] = previous
                repeat -= 1
            else:
                code = logcounts[position]
                if position == omit_pos or code == 0:
                    continue
                if code == 1:
                    counts[position] = 1
                else:
                    bitcount = population_bits(code - 1, shift)
                    counts[position] = (1 << (code - 1)) + (reader.read(bitcount) << (code - 1 - bitcount))
            total += counts[position]
        counts[omit_pos] = 4096 - total
        if counts[omit_pos] <= 0:
            raise Fault(REASON_UNSUPPORTED, "histogram sum")
    if len(counts) > (1 << log_alpha_size):
        raise Fault(REASON_UNSUPPORTED, "distribution longer than the alphabet")
    return counts + [0] * ((1 << log_alpha_size) - len(counts))


def build_alias_table(counts, log_alpha_size):
    size = 1 << log_alpha_size
    bucket = 4096 >> log_alpha_size
    counts = list(counts) + [0] * (size - len(counts))
    for symbol, count in enumerate(counts):
        if count == 4096:
            return [0] * size, [symbol] * size, [i * bucket for i in range(size)]
    cutoff = list(counts)
    symbols = [0] * size
    offsets = [0] * size
    overfull = []
    underfull = []
    for i in range(size):
        if cutoff[i] > bucket:
            overfull.append(i)
        elif cutoff[i] < bucket:
            underfull.append(i)
    while overfull:
        over = overfull.pop()
        under = underfull.pop()
        cutoff[over] -= bucket - cutoff[under]
        symbols[under] = over
        offsets[under] = cutoff[over]
        if cutoff[over] < bucket:
            underfull.append(over)
        elif cutoff[over] > bucket:
            overfull.append(over)
    for i in range(size):
        if cutoff[i] == bucket:
            symbols[i] = i
            offsets[i] = 0
            cutoff[i] = 0
        else:
            offsets[i] -= cutoff[i]
    return cutoff, symbols, offsets


def alias_lookup(table, log_alpha_size, position):
    cutoff, symbols, offsets = table
    shift = 12 - log_alpha_size
    bucket_index = position >> shift
    offset = position & ((1 << shift) - 1)
    if offset < cutoff[bucket_index]:
        return bucket_index, offset
    return symbols[bucket_index], (offsets[bucket_index] + offset) & 4095


def canonical_codes(lengths):
    """Canonical prefix code: {symbol: (length, code)} with the first bit read as the MSB."""
    order = sorted((length, symbol) for symbol, length in enumerate(lengths) if length)
    codes = {}
    code = 0
    previous = 0
    for length, symbol in order:
        code <<= length - previous
        codes[symbol] = (length, code)
        code += 1
        previous = length
    return codes


def read_code_lengths(reader, size):
    """Returns the code length of each symbol of a complex prefix code."""
    hskip = reader.read(2)
    cl_lengths = [0] * 18
    space = 32
    nonzero = 0
    for index in range(hskip, 18):
        if space <= 0:
            break
        value = reader.read_prefix(CODE_LENGTH_LOOKUP, 4)
        cl_lengths[CODE_LENGTH_ORDER[index]] = value
        if value:
            space -= 32 >> value
            nonzero += 1
    if not (nonzero == 1 or space == 0):
        raise Fault(REASON_UNSUPPORTED, "code-length code")
    if nonzero == 1:
        single = next(i for i, length in enumerate(cl_lengths) if length)
        cl_lookup = None
    else:
        cl_lookup = {code: symbol for symbol, code in canonical_codes(cl_lengths).items()}
    lengths = [0] * size
    symbol = 0
    previous_length = 8
    repeat = 0
    repeat_length = 0
    space = 32768
    while symbol < size and space > 0:
        code_length = single if cl_lookup is None else reader.read_prefix(cl_lookup, 5)
        if code_length < 16:
            repeat = 0
            lengths[symbol] = code_length
            symbol += 1
            if code_length:
                previous_length = code_length
                space -= 32768 >> code_length
        else:
            extra = code_length - 14
            new_length = previous_length if code_length == 16 else 0
            if repeat_length != new_length:
                repeat = 0
                repeat_length = new_length
            old_repeat = repeat
            if repeat > 0:
                repeat = (repeat - 2) << extra
            repeat += reader.read(extra) + 3
            delta = repeat - old_repeat
            if symbol + delta > size:
                raise Fault(REASON_UNSUPPORTED, "code length run")
            for _ in range(delta):
                lengths[symbol] = repeat_length
                symbol += 1
            if repeat_length:
                space -= delta << (15 - repeat_length)
    if space != 0:
        raise Fault(REASON_UNSUPPORTED, "prefix code space")
    return lengths


def read_prefix_code(reader, size):
    """Returns {(length, code): symbol}; an empty key (0, 0) is a zero-bit code."""
    if size == 1:
        return {(0, 0): 0}
    if reader.read(2) == 1:
        width = (size - 1).bit_length()
        count = reader.read(2) + 1
        symbols = [reader.read(width) for _ in range(count)]
        if any(s >= size for s in symbols) or len(set(symbols)) != count:
            raise Fault(REASON_UNSUPPORTED, "simple prefix code")
        if count == 1:
            return {(0, 0): symbols[0]}
        shape = {2: [1, 1], 3: [1, 2, 2], 4: [2, 2, 2, 2]}[count]
        if count == 4 and reader.read(1):
            shape = [1, 2, 3, 3]
        lengths = [0] * size
        for symbol, length in zip(symbols, shape):
            lengths[symbol] = length
    else:
        reader.pos -= 2
        lengths = read_code_lengths(reader, size)
    return {code: symbol for symbol, code in canonical_codes(lengths).items()}


@dataclass
class EntropyCode:
    lz77: bool = False
    min_symbol: int = 0
    min_length: int = 0
    length_config: HybridConfig = None
    context_map: list = field(default_factory=list)
    clusters: int = 1
    prefix: bool = False
    log_alpha_size: int = 15
    configs: list = field(default_factory=list)
    counts: list = field(default_factory=list)
    tables: list = field(default_factory=list)
    prefix_codes: list = field(default_factory=list)


def read_context_map(reader, contexts):
    if reader.read(1):
        width = reader.read(2)
        values = [reader.read(width) for _ in range(contexts)]
    else:
        use_mtf = reader.read(1)
        code = read_entropy_code(reader, 1, main=False)
        symbols = SymbolReader(code, reader)
        values = [symbols.read(0) for _ in range(contexts)]
        symbols.check_final()
        if max(values) >= 256:
            raise Fault(REASON_UNSUPPORTED, "context map value")
        if use_mtf:
            order = list(range(256))
            for i, value in enumerate(values):
                entry = order.pop(value)
                order.insert(0, entry)
                values[i] = entry
    return values


def read_entropy_code(reader, contexts, main):
    code = EntropyCode()
    code.lz77 = bool(reader.read(1))
    if code.lz77:
        if not main:
            raise Fault(REASON_UNSUPPORTED, "LZ77 outside the main code")
        code.min_symbol = reader.read_u32(U32_MIN_SYMBOL)
        code.min_length = reader.read_u32(U32_MIN_LENGTH)
        code.length_config = read_hybrid_config(reader, 8)
        contexts += 1
    if contexts > 1:
        code.context_map = read_context_map(reader, contexts)
    else:
        code.context_map = [0]
    code.clusters = max(code.context_map) + 1
    if main and code.clusters > MAX_CLUSTERS:
        raise Fault(REASON_TABLE_SIZE, f"{code.clusters} clusters")
    if len(set(code.context_map)) != code.clusters:
        raise Fault(REASON_UNSUPPORTED, "unused cluster")
    code.prefix = bool(reader.read(1))
    code.log_alpha_size = 15 if code.prefix else 5 + reader.read(2)
    entries = PREFIX_ENTRIES if code.prefix else 1 << code.log_alpha_size
    if main and code.clusters * entries > TABLE_ENTRIES:
        raise Fault(REASON_TABLE_SIZE, f"{code.clusters} x {entries} entries")
    code.configs = [read_hybrid_config(reader, code.log_alpha_size) for _ in range(code.clusters)]
    if code.prefix:
        sizes = []
        for _ in range(code.clusters):
            size = 1
            if reader.read(1):
                count = reader.read(4)
                size = (1 << count) + reader.read(count) + 1 if count else 2
            if size > PREFIX_ENTRIES:
                raise Fault(REASON_PREFIX_CODE, f"alphabet {size}")
            sizes.append(size)
        code.prefix_codes = [read_prefix_code(reader, size) for size in sizes]
    else:
        for _ in range(code.clusters):
            counts = read_ans_distribution(reader, code.log_alpha_size)
            code.counts.append(counts)
            code.tables.append(build_alias_table(counts, code.log_alpha_size))
    return code


class SymbolReader:
    def __init__(self, code, reader, dist_width=0, main=False):
        self.code = code
        self.reader = reader
        self.main = main
        self.state = ANS_FINAL_STATE if code.prefix else reader.read(32)
        self.window = []
        self.copy_left = 0
        self.copy_distance = 0
        self.dist_width = dist_width

    def token(self, cluster):
        code = self.code
        if code.prefix:
            table = code.prefix_codes[cluster]
            if (0, 0) in table:
                return table[(0, 0)]
            return self.reader.read_prefix(table, 15)
        log_alpha_size = code.log_alpha_size
        symbol, slot = alias_lookup(code.tables[cluster], log_alpha_size, self.state & 4095)
        state = code.counts[cluster][symbol] * (self.state >> 12) + slot
        if state < (1 << 16):
            state = (state << 16) | self.reader.read(16)
        self.state = state
        return symbol

    def read(self, context):
        """Decodes one value of a context, applying LZ77 copies."""
        code = self.code
        if self.copy_left:
            self.copy_left -= 1
            value = self.window[-self.copy_distance]
            self.window.append(value)
            return value
        cluster = code.context_map[context]
        token = self.token(cluster)
        if code.lz77 and token >= code.min_symbol:
            length = hybrid_value(self.reader, code.length_config, token - code.min_symbol) + code.min_length
            dist_cluster = code.context_map[-1]
            dist_token = self.token(dist_cluster)
            dist_code = hybrid_value(self.reader, code.configs[dist_cluster], dist_token)
            if dist_code < 120:
                dx, dy = SPECIAL_DISTANCES[dist_code]
                distance = max(1, dx + dy * self.dist_width)
            else:
                distance = dist_code - 119
            distance = min(distance, len(self.window))
            if distance == 0:
                raise Fault(REASON_UNSUPPORTED, "LZ77 copy at the stream start")
            if distance > WINDOW_VALUES:
                raise Fault(REASON_DISTANCE, f"distance {distance}")
            self.copy_distance = distance
            self.copy_left = length - 1
            value = self.window[-distance]
            self.window.append(value)
            return value
        value = hybrid_value(self.reader, code.configs[cluster], token)
        if code.lz77:
            if value > 0xFFFF:
                raise Fault(REASON_WINDOW_VALUE, f"value {value}")
            self.window.append(value)
        return value

    def check_final(self):
        if not self.code.prefix and self.state != ANS_FINAL_STATE:
            raise Fault(REASON_UNSUPPORTED, f"final state {self.state:#x}")


# MA tree

@dataclass
class Node:
    property: int = -1
    split: int = 0
    left: int = 0
    context: int = 0
    predictor: int = 0
    offset: int = 0
    multiplier: int = 1
    mul_log: int = 0
    mul_bits: int = 0


def read_tree(reader):
    code = read_entropy_code(reader, 6, main=False)
    symbols = SymbolReader(code, reader)
    nodes = []
    pending = 1
    leaves = 0
    while pending:
        if len(nodes) == TREE_NODES:
            raise Fault(REASON_TREE_SIZE)
        pending -= 1
        property_plus = symbols.read(1)
        if property_plus > 256:
            raise Fault(REASON_UNSUPPORTED, "tree property")
        if property_plus == 0:
            predictor = symbols.read(2)
            offset = unpack_signed(symbols.read(3))
            mul_log = symbols.read(4)
            mul_bits = symbols.read(5)
            if predictor >= 14:
                raise Fault(REASON_UNSUPPORTED, "predictor")
            if not -4096 <= offset <= 4095 or mul_log > 15 or mul_bits > 15:
                raise Fault(REASON_UNSUPPORTED, "leaf out of range")
            nodes.append(Node(context=leaves, predictor=predictor, offset=offset,
                              multiplier=(mul_bits + 1) << mul_log, mul_log=mul_log, mul_bits=mul_bits))
            leaves += 1
            continue
        split = unpack_signed(symbols.read(0))
        split = max(SPLIT_MIN, min(SPLIT_MAX, split))
        nodes.append(Node(property=min(property_plus - 1, 15), split=split,
                          left=len(nodes) + pending + 1))
        pending += 2
    symbols.check_final()
    return nodes, leaves


# prediction

def divide(value, divisor):
    quotient = abs(value) // divisor
    return quotient if value >= 0 else -quotient


def predict(predictor, w, n, nw, ne, nn, ww, nee):
    if predictor == 0:
        return 0
    if predictor == 1:
        return w
    if predictor == 2:
        return n
    if predictor == 3:
        return divide(w + n, 2)
    if predictor == 4:
        return w if abs(n - nw) < abs(w - nw) else n
    if predictor == 5:
        return min(max(w + n - nw, min(w, n)), max(w, n))
    if predictor == 7:
        return ne
    if predictor == 8:
        return nw
    if predictor == 9:
        return ww
    if predictor == 10:
        return divide(w + nw, 2)
    if predictor == 11:
        return divide(n + nw, 2)
    if predictor == 12:
        return divide(n + ne, 2)
    if predictor == 13:
        return divide(6 * n - 2 * nn + 7 * w + ww + nee + 3 * ne + 8, 16)
    raise Fault(REASON_SELF_CORRECTING)


def neighbours(rows, x, y, width):
    row = rows[y]
    up = rows[y - 1] if y > 0 else None
    w = row[x - 1] if x > 0 else (up[x] if y > 0 else 0)
    n = up[x] if y > 0 else w
    nw = up[x - 1] if x > 0 and y > 0 else w
    ne = up[x + 1] if x + 1 < width and y > 0 else n
    nn = rows[y - 2][x] if y > 1 else n
    ww = row[x - 2] if x > 1 else w
    nee = up[x + 2] if x + 2 < width and y > 0 else ne
    return w, n, nw, ne, nn, ww, nee


def walk(nodes, properties):
    """Returns the leaf a sample reaches; raises the walk's own flags."""
    node = nodes[0]
    index = 0
    while node.property >= 0:
        if node.property >= 15:
            raise Fault(REASON_PROPERTY, f"node {index}")
        index = node.left if properties[node.property] > node.split else node.left + 1
        node = nodes[index]
    if node.predictor == 6:
        raise Fault(REASON_SELF_CORRECTING, f"leaf {index}")
    return node


def decode_channel(symbols, nodes, channel_index, stream_index, width, height, out, check=None):
    """Decodes a channel into out (a list the caller owns, filled sample by sample)."""
    rows = []
    for y in range(height):
        row = [0] * width
        rows.append(row)
        previous_gradient = 0
        for x in range(width):
            w, n, nw, ne, nn, ww, nee = neighbours(rows, x, y, width)
            gradient = w + n - nw
            properties = (channel_index, stream_index, y, x, abs(n), abs(w), n, w,
                          w - previous_gradient, gradient, w - nw, nw - n, n - ne, n - nn, w - ww)
            previous_gradient = gradient
            leaf = walk(nodes, properties)
            value = symbols.read(leaf.context)
            prediction = predict(leaf.predictor, w, n, nw, ne, nn, ww, nee)
            sample = prediction + unpack_signed(value) * leaf.multiplier + leaf.offset
            if not SAMPLE_MIN <= sample <= SAMPLE_MAX:
                raise Fault(REASON_SAMPLE_RANGE, f"sample {sample} at ({x}, {y})")
            if check:
                check(sample)
            row[x] = sample
            out.append(sample)
    return out


# modular streams

@dataclass
class Channel:
    width: int
    height: int
    meta: bool = False
    kind: int = KIND_PLAIN
    parameter: int = 0
    global_palette_meta: bool = False


@dataclass
class Frame:
    width: int
    height: int
    channels: int
    bit_depth: int
    group_dim: int

    @property
    def groups_x(self):
        return -(-self.width // self.group_dim)

    @property
    def groups_y(self):
        return -(-self.height // self.group_dim)

    @property
    def groups(self):
        return self.groups_x * self.groups_y

    @property
    def lf_groups(self):
        lf_dim = self.group_dim * 8
        return (-(-self.width // lf_dim)) * (-(-self.height // lf_dim))

    def group_rect(self, group):
        gx = group % self.groups_x
        gy = group // self.groups_x
        x0 = gx * self.group_dim
        y0 = gy * self.group_dim
        return x0, y0, min(self.group_dim, self.width - x0), min(self.group_dim, self.height - y0)

    def stream_index(self, group):
        return 1 + 3 * self.lf_groups + QUANT_TABLES + group


@dataclass
class Transform:
    kind: str
    begin_c: int = 0
    rct_type: int = 6
    num_c: int = 1
    nb_colours: int = 0
    nb_deltas: int = 0
    d_pred: int = 0


def read_transforms(reader):
    """Reads the transform list; returns Transform objects, raising the list's flags."""
    count = reader.read_u32(U32_TRANSFORMS)
    if count > 2:
        raise Fault(REASON_UNSUPPORTED, f"{count} transforms")
    transforms = []
    for _ in range(count):
        ident = reader.read_u32(U32_TRANSFORM_ID)
        if ident == 2:
            raise Fault(REASON_SQUEEZE)
        if ident == 3:
            raise Fault(REASON_UNSUPPORTED, "transform id 3")
        begin_c = reader.read_u32(U32_BEGIN_C)
        if ident == 0:
            transforms.append(Transform("rct", begin_c, rct_type=reader.read_u32(U32_RCT_TYPE)))
        else:
            num_c = reader.read_u32(U32_NUM_C)
            nb_colours = reader.read_u32(U32_NB_COLOURS)
            nb_deltas = reader.read_u32(U32_NB_DELTAS)
            d_pred = reader.read(4)
            transforms.append(Transform("palette", begin_c, num_c=num_c, nb_colours=nb_colours,
                                        nb_deltas=nb_deltas, d_pred=d_pred))
        yield transforms[-1]


def apply_transform(channels, transform, in_group, seen):
    """Applies one transform to the channel list in place, with the subset's checks."""
    meta_count = sum(1 for c in channels if c.meta)
    if transform.kind == "rct":
        if transform.rct_type > 41:
            raise Fault(REASON_UNSUPPORTED, "rct_type")
        first, last = transform.begin_c, transform.begin_c + 2
    else:
        if transform.d_pred >= 14:
            raise Fault(REASON_UNSUPPORTED, "d_pred")
        first, last = transform.begin_c, transform.begin_c + transform.num_c - 1
    if transform.kind in seen:
        raise Fault(REASON_UNSUPPORTED, f"second {transform.kind}")
    seen.add(transform.kind)
    if first < meta_count or last >= len(channels):
        raise Fault(REASON_UNSUPPORTED, "transform channel range")
    covered = channels[first:last + 1]
    if transform.kind == "rct":
        if any(c.kind != KIND_PLAIN for c in covered):
            raise Fault(REASON_UNSUPPORTED, "RCT over a tagged channel")
        for c in covered:
            c.kind = KIND_RCT
            c.parameter = transform.rct_type
        return
    over_global = False
    if any(c.kind != KIND_PLAIN for c in covered):
        if in_group and transform.num_c == 1 and covered[0].kind == KIND_PALETTE_COLOUR:
            over_global = True
        else:
            raise Fault(REASON_UNSUPPORTED, "palette over a tagged channel")
    if transform.nb_deltas:
        raise Fault(REASON_UNSUPPORTED, "palette deltas")
    if transform.nb_colours > PALETTE_COLOURS:
        raise Fault(REASON_META_WIDTH, f"{transform.nb_colours} colours")
    index = channels[first]
    global_num_c = index.parameter
    del channels[first + 1:last + 1]
    meta = Channel(transform.nb_colours, transform.num_c, meta=True)
    if not in_group:
        meta.global_palette_meta = True
        index.kind = KIND_PALETTE_COLOUR
        index.parameter = transform.num_c
    else:
        index.kind = KIND_PALETTE_INDEX
        index.parameter = transform.num_c
        if over_global:
            meta.kind = KIND_PALETTE_COLOUR
            meta.parameter = global_num_c
    channels.insert(0, meta)


@dataclass
class StreamResult:
    global_section: bool
    group: int
    reason: int = 0
    channels: list = field(default_factory=list)   # (Channel, index, samples)
    note: str = ""


@dataclass
class PassState:
    frame: Frame
    failed: bool = False
    code: EntropyCode = None
    nodes: list = None
    global_channels: list = None
    palette: dict = field(default_factory=dict)
    global_num_c: int = 0


def coded_channels(channels, group_dim, in_group):
    """Indices of the channels that a stream codes."""
    chosen = []
    for index, channel in enumerate(channels):
        if not channel.width or not channel.height:
            continue
        if not in_group and not channel.meta and (channel.width > group_dim or channel.height > group_dim):
            break
        chosen.append(index)
    return chosen


def decode_stream(reader, state, result, channels, in_group, stream_index):
    frame = state.frame
    if not channels:
        return
    use_global_tree = reader.read(1)
    if reader.read(1) == 0:
        reader.read(51)
    seen = set()
    for transform in read_transforms(reader):
        apply_transform(channels, transform, in_group, seen)
    if not in_group:
        state.global_channels = [Channel(**vars(c)) for c in channels]
    chosen = coded_channels(channels, frame.group_dim, in_group)
    if not chosen:
        return
    if not use_global_tree:
        raise Fault(REASON_LOCAL_TREE)
    dist_width = max(channels[i].width for i in chosen)
    symbols = SymbolReader(state.code, reader, dist_width, main=True)
    for index in chosen:
        channel = channels[index]
        samples = []
        result.channels.append((channel, index, samples))
        check = None
        if channel.global_palette_meta:
            def check(sample):
                if not 0 <= sample <= 0xFFFF:
                    raise Fault(REASON_UNSUPPORTED, "global palette value")
        decode_channel(symbols, state.nodes, index, stream_index, channel.width, channel.height, samples, check)
        if channel.global_palette_meta:
            for position, sample in enumerate(samples):
                colour, component = position % channel.width, position // channel.width
                state.palette.setdefault(colour, [0, 0, 0, 0])[component] = sample
            state.global_num_c = channel.height
    symbols.check_final()


def decode_global(data, state, group):
    result = StreamResult(True, group)
    reader = BitReader(data)
    frame = state.frame
    try:
        if reader.read(1) == 0:
            reader.read(48)
        if reader.read(1) == 0:
            raise Fault(REASON_LOCAL_TREE, "no global tree")
        state.nodes, leaves = read_tree(reader)
        state.code = read_entropy_code(reader, leaves, main=True)
        channels = [Channel(frame.width, frame.height) for _ in range(frame.channels)]
        decode_stream(reader, state, result, channels, False, 0)
    except Fault as fault:
        result.reason = fault.reason
        result.note = fault.note
        state.failed = True
    return result


def decode_group(data, state, group):
    result = StreamResult(False, group)
    frame = state.frame
    if state.failed:
        result.reason = REASON_PASS_FAILED
        return result
    try:
        if group >= frame.groups:
            raise Fault(REASON_UNSUPPORTED, "group index")
        _, _, width, height = frame.group_rect(group)
        channels = []
        inherited = [c for c in state.global_channels or [] if not c.meta]
        first = next((i for i, c in enumerate(inherited)
                      if c.width > frame.group_dim or c.height > frame.group_dim), len(inherited))
        for channel in inherited[first:]:
            cropped = Channel(**vars(channel))
            cropped.width, cropped.height = width, height
            channels.append(cropped)
        decode_stream(BitReader(data), state, result, channels, True, frame.stream_index(group))
    except Fault as fault:
        result.reason = fault.reason
        result.note = fault.note
    return result


# sample port

def user_bits(group, channel_number, meta, global_section, kind, parameter):
    return (group | channel_number << 16 | int(meta) << 20 | int(global_section) << 21
            | kind << 22 | parameter << 24)


def keep_bits(slots):
    keep = 0
    for slot in slots:
        keep |= 3 << (2 * slot)
    return keep


def stream_beats(result, palette):
    """Sample-port beats of one stream: (tlast, tkeep, tuser, tdata)."""
    beats = []
    for channel, index, samples in result.channels:
        if channel.global_palette_meta or not samples:
            continue
        tags = user_bits(result.group, index, channel.meta, result.global_section, channel.kind, channel.parameter)
        for start in range(0, len(samples), 8):
            chunk = samples[start:start + 8]
            last = start + 8 >= len(samples)
            if channel.kind == KIND_PALETTE_COLOUR:
                for pair in range(0, len(chunk), 2):
                    data = 0
                    slots = []
                    for p, colour_index in enumerate(chunk[pair:pair + 2]):
                        colour = palette.get(colour_index, [0, 0, 0, 0])
                        for c in range(channel.parameter):
                            data |= (colour[c] & 0xFFFF) << (16 * (4 * p + c))
                            slots.append(4 * p + c)
                    beats.append((int(last and pair + 2 >= len(chunk)), keep_bits(slots), tags, data))
                continue
            data = 0
            high = 0
            for k, sample in enumerate(chunk):
                data |= (sample & 0xFFFF) << (16 * k)
                high |= ((sample >> 16) & 1) << k
            beats.append((int(last), keep_bits(range(len(chunk))), tags | high << 32, data))
    end_user = result.group | int(result.global_section) << 21 | int(result.reason != 0) << 30 | 1 << 31
    beats.append((1, 0x0001, end_user, result.reason))
    return beats


@dataclass
class Section:
    lane: int
    kind: int
    group: int
    data: bytes


def run_pass(frame, sections):
    """Decodes one pass; returns [(StreamResult, beats)] in section order and the flags."""
    state = PassState(frame)
    results = {}
    for position, section in enumerate(sections):
        if section.kind == SECTION_GLOBAL:
            results[position] = decode_global(section.data, state, section.group)
    for position, section in enumerate(sections):
        if section.kind == SECTION_GROUP:
            results[position] = decode_group(section.data, state, section.group)
        elif section.kind != SECTION_GLOBAL:
            result = StreamResult(False, section.group, REASON_UNSUPPORTED, note="descriptor kind")
            results[position] = result
    streams = []
    flags = []
    for position in range(len(sections)):
        result = results[position]
        streams.append((result, stream_beats(result, state.palette)))
        if result.reason:
            flags.append((int(result.global_section), result.reason, result.group))
    return streams, flags, state


# case files

REG_IMAGE_SIZE = 0x04
REG_FRAME = 0x05
REG_START = 0x06


def frame_from_config(writes):
    regs = {}
    for addr, data in writes:
        regs[addr] = data
    size = regs[REG_IMAGE_SIZE]
    frame = regs[REG_FRAME]
    group_dim = 256 if frame >> 12 & 1 else 128
    return Frame(size & 0xFFFF, size >> 16, frame & 7, (frame >> 4) & 0x1F, group_dim)


def _hex_lines(path):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle):
            line = line.strip()
            if not line:
                continue
            if line.startswith("//"):
                if number != 0:
                    raise ValueError(f"{path}: comment after the first line")
                continue
            lines.append(int(line, 16))
    return lines


def read_case(folder):
    """Reads a case folder: (config writes, sections, expected beats, expected flags, counts)."""
    counts = _hex_lines(f"{folder}/counts.hex")
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in _hex_lines(f"{folder}/config.hex")]
    beats = _hex_lines(f"{folder}/input.hex")
    expect = _hex_lines(f"{folder}/expect.hex")
    flags = _hex_lines(f"{folder}/flags.hex")
    sections = []
    current = None
    for word in beats:
        data = word & ((1 << 128) - 1)
        keep = (word >> 128) & 0xFFFF
        last = (word >> 144) & 1
        user = (word >> 145) & 1
        lane = (word >> 146) & 3
        if user:
            current = Section(lane, data & 0xF, (data >> 16) & 0xFFFF, b"")
            sections.append(current)
            continue
        chunk = bytes((data >> (8 * i)) & 0xFF for i in range(16) if keep >> i & 1)
        current.data += chunk
        if last:
            current = None
    return writes, sections, expect, flags, counts


def beat_word(beat):
    tlast, tkeep, tuser, tdata = beat
    return tlast << 184 | tkeep << 168 | tuser << 128 | tdata


def flag_word(flag):
    global_section, reason, group = flag
    return global_section << 31 | reason << 16 | group


def check_case(folder):
    """Decodes a case folder with the model and compares it with its expected files."""
    writes, sections, expect, flags, counts = read_case(folder)
    frame = frame_from_config(writes)
    streams, model_flags, _ = run_pass(frame, sections)
    model_beats = [beat_word(beat) for _, beats in streams for beat in beats]
    problems = []
    if counts != [len(writes), counts[1], len(expect), len(flags)]:
        problems.append(f"counts {counts} do not match the files")
    if model_beats != expect:
        first = next((i for i, (a, b) in enumerate(zip(model_beats, expect)) if a != b),
                     min(len(model_beats), len(expect)))
        problems.append(f"beats differ from beat {first} ({len(model_beats)} model, {len(expect)} expected)")
    if sorted(flag_word(f) for f in model_flags) != sorted(flags):
        problems.append("flags differ")
    return problems


# memory images

def tree_words(nodes, context_map):
    """Tree memory words (34 bits) after the leaves carry their clusters."""
    words = []
    for node in nodes:
        if node.property < 0:
            words.append(1 << 33 | context_map[node.context] << 25 | node.predictor << 21
                         | node.mul_log << 17 | node.mul_bits << 13 | (node.offset & 0x1FFF))
        else:
            words.append(node.property << 29 | (node.split & 0x1FFFFF) << 8 | node.left)
    return words


def table_words(code):
    """rANS table memory words (39 bits) of a main code: {address: word}."""
    words = {}
    if code.prefix:
        return words
    log_alpha_size = code.log_alpha_size
    for cluster, (cutoff, symbols, offsets) in enumerate(code.tables):
        for i in range(1 << log_alpha_size):
            packed = cutoff[i] | symbols[i] << (13 - log_alpha_size)
            words[(cluster << log_alpha_size) + i] = code.counts[cluster][i] << 25 | (offsets[i] & 0xFFF) << 13 | packed
    return words


def dump_tables(folder):
    writes, sections, _, _, _ = read_case(folder)
    _, _, state = run_pass(frame_from_config(writes), sections)
    if state.nodes is None or state.code is None:
        print("no tree or main code decoded")
        return
    for index, word in enumerate(tree_words(state.nodes, state.code.context_map)):
        print(f"tree {index:3d} {word:09x}")
    for address, word in sorted(table_words(state.code).items()):
        print(f"table {address:4d} {word:010x}")


if __name__ == "__main__":
    import sys
    if sys.argv[1:2] == ["--tables"]:
        dump_tables(sys.argv[2])
        sys.exit(0)
    failed = 0
    for folder in sys.argv[1:]:
        problems = check_case(folder)
        print(folder, "ok" if not problems else "; ".join(problems))
        failed += bool(problems)
    sys.exit(1 if failed else 0)
