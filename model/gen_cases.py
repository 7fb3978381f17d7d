"""Writes the test cases in tests/cases/ from fixed seeds."""

import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import edec_model as m  # noqa: E402
import jxl_writer as w  # noqa: E402

GENERATOR = "model/gen_cases.py"
CYCLES_PER_SAMPLE = 11
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPO, "tests", "cases")
OUTPUT = [CASES]

# lanes of the top level (its LANES parameter)
LANES = 3


# image builders

def blank(width, height):
    return [[0] * width for _ in range(height)]


def paste(target, part, x0, y0):
    for y, row in enumerate(part):
        target[y0 + y][x0:x0 + len(row)] = row


def smooth(rng, width, height, low, high, step=6):
    plane = blank(width, height)
    for y in range(height):
        for x in range(width):
            base = plane[y - 1][x] if y else (plane[y][x - 1] if x else (low + high) // 2)
            if x and y:
                base = (plane[y - 1][x] + plane[y][x - 1]) // 2
            plane[y][x] = max(low, min(high, base + rng.randint(-step, step)))
    return plane


def synth_planes(frame, tree, channels, residual):
    """Full-frame planes built group by group from chosen residuals: residual(c, g)(x, y, ctx)."""
    nodes, _ = w.flatten_tree(tree)
    planes = []
    for c in range(channels):
        full = blank(frame.width, frame.height)
        if frame.width <= frame.group_dim and frame.height <= frame.group_dim:
            paste(full, w.synthesize(nodes, frame.width, frame.height, c, 0, residual(c, None)), 0, 0)
        else:
            for g in range(frame.groups):
                x0, y0, width, height = frame.group_rect(g)
                part = w.synthesize(nodes, width, height, c, frame.stream_index(g), residual(c, g))
                paste(full, part, x0, y0)
        planes.append(full)
    return planes


def balanced_tree(prop, low, high, leaves):
    """Splits property prop evenly over [low, high] into the given leaves (left = greater)."""
    if len(leaves) == 1:
        return leaves[0]
    half = len(leaves) // 2
    cut = low + (high - low + 1) * half // len(leaves) - 1
    return w.split(prop, cut, balanced_tree(prop, cut + 1, high, leaves[half:]),
                   balanced_tree(prop, low, cut, leaves[:half]))


def group_on_lane(group, lane, lane_count=LANES, **options):
    return w.GroupSpec(group, lane % lane_count, **options)


def groups_on_lanes(frame, lanes=(1, 2, 0), skip=(), lane_count=LANES):
    return [group_on_lane(g, lanes[g % len(lanes)], lane_count) for g in range(frame.groups) if g not in skip]


# case files

def hex_word(value, digits):
    return f"{value:0{digits}x}"


def config_writes(frame):
    size = frame.height << 16 | frame.width
    word = frame.channels | frame.bit_depth << 4 | (1 << 12 if frame.group_dim == 256 else 0)
    return [(m.REG_IMAGE_SIZE, size), (m.REG_FRAME, word), (m.REG_START, 1)]


def input_beats(sections):
    beats = []
    for lane, kind, group, data in sections:
        data = data or bytes(1)
        beats.append(lane << 146 | 1 << 145 | 0xFFFF << 128 | group << 16 | kind)
        for start in range(0, len(data), 16):
            chunk = data[start:start + 16]
            last = start + 16 >= len(data)
            value = int.from_bytes(chunk, "little")
            keep = (1 << len(chunk)) - 1
            beats.append(lane << 146 | int(last) << 144 | keep << 128 | value)
    return beats


def write_hex(path, comment, words, digits):
    with open(path, "w") as handle:
        handle.write(f"// {comment}\n")
        for word in words:
            handle.write(hex_word(word, digits) + "\n")


def emit(name, spec, description, expect_flags=None, roundtrip=True, fits_fifo=True):
    sections, plans = w.write_frame(spec)
    frame = spec.frame
    model_sections = [m.Section(lane, kind, group, data or bytes(1)) for lane, kind, group, data in sections]
    streams, flags, _ = m.run_pass(frame, model_sections)

    if roundtrip:
        for (result, _), (plan, _) in zip(streams, plans):
            if result.reason:
                continue
            decoded = {index: samples for _, index, samples in result.channels}
            for index in plan.chosen:
                expected = [v for row in plan.planes[index] for v in row]
                assert decoded.get(index) == expected, f"{name}: channel {index} of group {result.group} differs"
    reasons = sorted({reason for _, reason, _ in flags})
    if expect_flags is not None:
        assert reasons == sorted(expect_flags), f"{name}: flags {flags}, expected reasons {expect_flags}"
    assert len(flags) <= 8 or not fits_fifo, f"{name}: {len(flags)} flags overflow the flag FIFO"

    folder = os.path.join(OUTPUT[0], name)
    os.makedirs(folder, exist_ok=True)
    writes = config_writes(frame)
    beats = input_beats(sections)
    expect = [m.beat_word(beat) for _, stream_beats in streams for beat in stream_beats]
    flag_words = [m.flag_word(flag) for flag in flags]
    comment = f"generated by {GENERATOR}, case {name}"
    write_hex(os.path.join(folder, "counts.hex"), comment, [len(writes), len(beats), len(expect), len(flags)], 8)
    write_hex(os.path.join(folder, "config.hex"), comment, [a << 32 | d for a, d in writes], 10)
    write_hex(os.path.join(folder, "input.hex"), comment, beats, 38)
    write_hex(os.path.join(folder, "expect.hex"), comment, expect, 47)
    write_hex(os.path.join(folder, "flags.hex"), comment, flag_words, 8)

    lane_samples = [0, 0, 0, 0]
    samples = 0
    lines = []
    for (result, stream_beats), (lane, kind, group, data) in zip(streams, sections):
        count = sum(len(s) for _, _, s in result.channels)
        samples += count
        lane_samples[lane] += count
        sent = sum(len(s) for c, _, s in result.channels if not c.global_palette_meta)
        label = "global" if kind == m.SECTION_GLOBAL else f"group {group}"
        lines.append(f"  {label:9s} lane {lane}  {len(data):6d} bytes  {count:6d} samples decoded"
                     f"  {sent:6d} sent  {len(stream_beats):5d} beats  reason {result.reason}")
    global_samples = sum(len(s) for _, _, s in streams[0][0].channels) if streams else 0
    cycles = global_samples * CYCLES_PER_SAMPLE + max(
        (n - (global_samples if lane == 0 else 0)) * CYCLES_PER_SAMPLE for lane, n in enumerate(lane_samples))
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write(f"Case {name}, generated by {GENERATOR} (model/jxl_writer.py writes the sections,\n"
                     f"model/edec_model.py gives the expected beats and flags). Do not edit by hand.\n\n")
        handle.write(description.strip() + "\n\n")
        handle.write(f"Frame: {frame.width} x {frame.height}, {frame.channels} channels, bit depth "
                     f"{frame.bit_depth}, group_dim {frame.group_dim}, {frame.groups} groups.\n")
        handle.write(f"Tree code: {code_text(spec.tree_code)}.\nMain code: {code_text(spec.main_code)}.\n")
        if spec.global_transforms:
            handle.write(f"Global transforms: {transform_text(spec.global_transforms)}.\n")
        if spec.global_truncate is not None:
            handle.write(f"Global section: cut to {spec.global_truncate} bytes.\n")
        if spec.main_header is not None:
            handle.write("Main code header: written field by field as described above, and the groups are "
                         "coded with the main code given.\n")
        for group in spec.groups:
            extra = []
            if group.transforms:
                extra.append(transform_text(group.transforms))
            if group.bad:
                extra.append(f"bad stream: {group.bad}")
            if group.use_global_tree == 0:
                extra.append("use_global_tree 0")
            if group.truncate is not None:
                extra.append(f"cut to {group.truncate} bytes")
            if group.raw is not None:
                extra.append(f"section bytes {group.raw.hex()} sent as given")
            if group.state_xor:
                extra.append(f"initial ANS state xor {group.state_xor:#x}")
            if extra:
                handle.write(f"Group {group.group}: {', '.join(extra)}.\n")
        handle.write("\nSections in input order:\n" + "\n".join(lines) + "\n")
        handle.write(f"\nTotals: {samples} samples decoded, {len(beats)} input beats, {len(expect)} sample beats, "
                     f"{len(flags)} flags. Estimated decode time {cycles} core cycles at "
                     f"{CYCLES_PER_SAMPLE} cycles a sample (lane 0 decodes stream 0 first).\n")
    return {"name": name, "samples": samples, "beats": len(expect), "flags": len(flags), "cycles": cycles}


def code_text(spec):
    parts = ["prefix codes" if spec.prefix else f"ANS L={spec.log_alpha_size}"]
    if spec.context_map is not None:
        parts.append(f"{max(spec.context_map) + 1} clusters, {spec.map_form} context map")
    if spec.lz77:
        parts.append(f"LZ77 min_symbol {spec.min_symbol} min_length {spec.min_length} distances {spec.lz77_distances}")
    if spec.rle:
        parts.append("RLE in distributions")
    if spec.rle_runs:
        parts.append("RLE runs as given")
    if spec.capped_counts:
        parts.append("capped counts " + ", ".join(f"{count} for token {token}"
                                                  for token, count in sorted(spec.capped_counts.items())))
    if spec.prefix_repeats:
        parts.append("repeat codes in code lengths")
    return ", ".join(parts)


def transform_text(transforms):
    text = []
    for t in transforms:
        if t.kind == "rct":
            text.append(f"RCT begin_c {t.begin_c} type {t.rct_type}")
        else:
            text.append(f"palette begin_c {t.begin_c} num_c {t.num_c} colours {t.nb_colours}"
                        + (f" deltas {t.nb_deltas}" if t.nb_deltas else "")
                        + (f" d_pred {t.d_pred}" if t.d_pred else ""))
    return ", ".join(text)


# cases

def case_small_mixed():
    rng = random.Random(101)
    frame = m.Frame(132, 5, 2, 8, 128)
    tree = w.split(9, 2, w.split(3, 60, w.leaf(5), w.leaf(1, 2)), w.leaf(2, -1, 1, 0))
    planes = synth_planes(frame, tree, 2, lambda c, g: (lambda x, y, ctx: rng.randint(-4, 4)))
    groups = [group_on_lane(0, 1, wp_default=False), group_on_lane(1, 2)]
    spec = w.FrameSpec(frame, planes, tree, w.CodeSpec(log_alpha_size=6), w.CodeSpec(log_alpha_size=6),
                       groups, lf_default=False, wp_default=False)
    return emit("small_mixed", spec, """
Short mixed pass for resets and back-pressure runs: a global section with a
non-default LfChannelDequantization and WP header, and two small groups on lanes
1 and 2 (one with a non-default WP header). Tree of three leaves (predictors 5,
1 with offset 2, and 2 with multiplier 2), ANS at L = 6.
""", [])


def rans_case(name, log_alpha_size, seed, extra):
    rng = random.Random(seed)
    frame = m.Frame(160, 8, 1, 8, 128)
    tree = w.split(3, 95, w.split(2, 3, w.leaf(0), w.leaf(1)), w.split(3, 31, w.leaf(2), w.leaf(5)))
    top = (1 << log_alpha_size) - 1

    def residual(c, g):
        def pick(x, y, ctx):
            if ctx == 0:
                return m.unpack_signed(rng.randrange(top + 1))
            if ctx == 1:
                return 0 if rng.random() < 4000 / 4096 else -1
            if ctx == 2:
                return rng.randint(-4, 3)
            return rng.choice([0, 0, 0, 1, -1, 2, -3])
        return pick
    planes = synth_planes(frame, tree, 1, residual)
    others = {5: 100, 6: 50, 7: 25, 8: 15}[log_alpha_size]
    forced = {0: [4096 - others * top] + [others] * top, 1: [4000, 96], 2: m.flat_distribution(8)}
    configs = [(log_alpha_size, 0, 0), (4, 1, 0) if log_alpha_size > 5 else (2, 0, 0),
               default_small(log_alpha_size), default_small(log_alpha_size)]
    main = w.CodeSpec(log_alpha_size=log_alpha_size, configs=configs, forced_counts=forced, rle=True, **extra)
    spec = w.FrameSpec(frame, planes, tree, w.CodeSpec(log_alpha_size=log_alpha_size), main,
                       [group_on_lane(0, 1), group_on_lane(1, 0)])
    return emit(name, spec, f"""
rANS at log_alpha_size {log_alpha_size} for both the tree's code and the main code.
Cluster 0 carries literal tokens spread over the whole alphabet (split_exponent
= L), cluster 1 has the distribution 4,000 / 96 of the alias-table example
(symbol 0 or 1), cluster 2 is flat over 8 tokens and cluster 3 is skewed.
Distributions use the general form with RLE where runs allow, the simple and
flat forms where they fit.
""", [])


def default_small(log_alpha_size):
    return (2, 0, 0) if log_alpha_size == 5 else (3, 1, 0)


def case_rans(log_alpha_size):
    return rans_case(f"rans_l{log_alpha_size}", log_alpha_size, 200 + log_alpha_size, {})


GROUP_COUNT_WORDS = {3: "six", 4: "eight"}


def case_workload(lanes=LANES):
    rng = random.Random(301)
    frame = m.Frame(512 * lanes, 24, 1, 12, 256)
    leaves = [w.leaf(5), w.leaf(1), w.leaf(2), w.leaf(4), w.leaf(3), w.leaf(5, 1), w.leaf(13), w.leaf(10)]
    plane = smooth(rng, frame.width, frame.height, 0, 4095, 24)
    middle = sorted(v for row in plane for v in row)[frame.width * frame.height // 2]
    left = w.split(6, middle, w.split(3, 127, leaves[0], leaves[1]), w.split(10, 0, leaves[2], leaves[3]))
    right = w.split(7, middle, w.split(12, 0, leaves[4], leaves[5]), w.split(3, 127, leaves[6], leaves[7]))
    tree = w.split(9, middle, left, right)
    spec = w.FrameSpec(frame, [plane], tree, w.CodeSpec(log_alpha_size=6),
                       w.CodeSpec(log_alpha_size=7, context_map=[0, 1, 2, 3, 0, 1, 2, 3]),
                       groups_on_lanes(frame, lanes=tuple(range(lanes)), lane_count=lanes))

    # The three-lane case keeps the plain name, which the reset runs also decode.
    name = "workload" if lanes == 3 else f"workload{lanes}"
    return emit(name, spec, f"""
Sustained load for the throughput run: a {frame.width} x 24 single-channel 12-bit frame in
{GROUP_COUNT_WORDS[lanes]} 256 x 24 groups, two for each lane, sent in group order. The tree is full
to depth 3 (root, two decision nodes, leaf on every path) with properties 9, 6,
7, 3, 10 and 12 and predictors 5, 1, 2, 4, 3, 13 and 10. rANS at L = 7 with
four clusters, no LZ77. Stream 0 codes nothing.
""", [])


def case_group256():
    rng = random.Random(401)
    frame = m.Frame(256, 257, 1, 16, 256)
    tree = w.split(2, 127, w.leaf(5), w.leaf(1))
    planes = synth_planes(frame, tree, 1, lambda c, g: (lambda x, y, ctx: rng.choice([0] * 30 + [1, -1, 5])))
    main = w.CodeSpec(log_alpha_size=6, context_map=[0, 0])
    spec = w.FrameSpec(frame, planes, tree, w.CodeSpec(log_alpha_size=5), main, [group_on_lane(0, 1), group_on_lane(1, 2)])
    return emit("group256", spec, """
One full 256 x 256 group (group 0, lane 1), plus the 256 x 1 group 1 (lane 2)
that the 257-row frame leaves. Sparse residuals (mostly 0) with the gradient
predictor in the top half and W in the bottom half, both leaves in one cluster
(a simple context map of 0 bits).
""", [])


def case_table_over():
    rng = random.Random(501)
    frame = m.Frame(140, 4, 1, 8, 128)
    leaves = [w.leaf(p) for p in (0, 1, 2, 3, 4, 5, 7, 8, 9)]
    tree = balanced_tree(3, 0, 127, leaves)
    planes = [smooth(rng, frame.width, frame.height, 0, 255)]
    spec = w.FrameSpec(frame, planes, tree, w.CodeSpec(log_alpha_size=6),
                       w.CodeSpec(log_alpha_size=8, context_map=list(range(9)), map_form="coded"),
                       [group_on_lane(0, 1), group_on_lane(1, 2)])
    return emit("table_over", spec, """
Nine clusters at L = 8 need 9 x 256 = 2,304 table entries, above 2,048, so the
global section is flagged with reason 6 and both groups of the failed pass
report reason 13.
""", [6, 13], roundtrip=False)


def case_prefix():
    rng = random.Random(601)
    frame = m.Frame(200, 10, 2, 10, 128)
    tree = w.split(0, 0, w.split(3, 63, w.leaf(0), w.leaf(5)), w.split(3, 63, w.leaf(1), w.leaf(2)))
    skew = [k + 1 for k in range(14)] + [15, 15]

    def residual(c, g):
        def pick(x, y, ctx):
            if ctx == 0:
                k = 0
                while k < 15 and rng.random() < 0.5:
                    k += 1
                return m.unpack_signed(k)
            if ctx == 1:
                return m.unpack_signed(min(63, int(rng.expovariate(0.08))))
            if ctx == 2:
                return rng.choice([0, 0, 0, -1, 1])
            return rng.choice([0, 0, 0, -5, 9, 20, -31, 11])
        return pick
    planes = synth_planes(frame, tree, 2, residual)
    main = w.CodeSpec(prefix=True, context_map=[0, 1, 2, 3], configs=[(4, 0, 0), (6, 0, 0), (3, 1, 0), (6, 0, 0)],
                      forced_lengths={0: skew}, alphabet_sizes={1: 64}, prefix_repeats=True)
    spec = w.FrameSpec(frame, planes, tree, w.CodeSpec(prefix=True, prefix_repeats=True), main,
                       [group_on_lane(0, 2), group_on_lane(1, 0)])
    return emit("prefix", spec, """
Prefix codes for the tree's code and the main code. Cluster 0 is a skewed code
with lengths 1 to 15 (16 symbols), cluster 1 a 64-symbol alphabet with unequal
lengths, cluster 2 a simple code of three symbols and cluster 3 a sparse code
of six symbols out of 62, with long runs of zero lengths. Code lengths are
written with repeat codes 16 and 17 where runs allow, and the
code-length code skips its first two or three entries (hskip 2 or 3) where
they are zero.
""", [])


def case_lz77():
    frame = m.Frame(256, 12, 2, 8, 128)
    tree = w.split(3, 63, w.leaf(1), w.leaf(2))
    period = [3, -2, 5]

    def residual(c, g):
        rng = random.Random(700 + 10 * c + (g or 0))
        base = [[rng.randint(-6, 6) for _ in range(128)] for _ in range(8)]

        def pick(x, y, ctx):
            if y >= 8:
                return base[y - 8][x]
            if y == 1 and 20 <= x < 70:
                return 7
            if y == 2 and 10 <= x < 60:
                return period[x % 2]
            if y == 3 and 5 <= x < 65:
                return period[x % 3]
            return base[y][x]
        return pick
    planes = synth_planes(frame, tree, 2, residual)
    main = w.CodeSpec(log_alpha_size=7, context_map=[0, 1, 2], lz77=True, min_symbol=64, min_length=4,
                      length_config=(3, 1, 0), configs=[(4, 2, 0), (4, 2, 0), (4, 1, 1)],
                      lz77_distances=[1, 2, 3, 128, 1024], max_copy=300)
    spec = w.FrameSpec(frame, planes, tree, w.CodeSpec(log_alpha_size=6), main,
                       [group_on_lane(0, 1), group_on_lane(1, 0)])
    return emit("lz77", spec, """
LZ77 on the main code (min_symbol 64, min_length 4), two 128 x 12 groups of two
channels. Row 1 has a run of one value (distance 1, overlapping), row 2 a period
of 2 and row 3 a period of 3 (distances 2 and 3, whose sources are still in the
gather words), and rows 8 to 11 repeat rows 0 to 3 (distance 1,024, coded as
1,024 + 119 because no special distance gives it at width 128). The row above
is distance 128, special code 0. Copies run across the channel boundary.
""", [])


def case_predictors():
    rng = random.Random(801)
    frame = m.Frame(260, 26, 1, 12, 256)
    predictors = [0, 1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 12, 13]
    leaves = [w.leaf(p, offset=(-3 if p % 3 == 0 else 2), mul_log=(1 if p in (4, 11) else 0),
                     mul_bits=(2 if p == 9 else 0)) for p in predictors]
    tree = balanced_tree(2, 0, 25, leaves)
    planes = synth_planes(frame, tree, 1, lambda c, g: (lambda x, y, ctx: rng.randint(-40, 40)))
    spec = w.FrameSpec(frame, planes, tree, w.CodeSpec(log_alpha_size=6), w.CodeSpec(log_alpha_size=7),
                       [group_on_lane(0, 1), group_on_lane(1, 2)])
    return emit("predictors", spec, """
Every fixed predictor 0 to 5 and 7 to 13, two rows each (the tree splits on y),
with offsets and some multipliers. Group 0 is 256 wide, so predictor 13 runs at
full row width with NEE at the row end; group 1 is only 4 wide. Samples go
negative, which checks the rounding toward zero of the averaging predictors.
""", [])


def case_coded_tree():
    rng = random.Random(901)
    frame = m.Frame(160, 16, 2, 10, 128)
    leaf_list = [w.leaf(p % 6) for p in range(16)]
    levels = [[0], [1, 2], [3, 4, 5, 6], [7, 8, 9, 10, 11, 12, 13, 14]]
    splits = {0: 0, 1: 21, 2: 3, 3: 60, 4: 200, 5: 300, 6: 150, 7: 190, 8: 0, 9: 190, 10: 0, 11: 0, 12: 0,
              13: 0, 14: 0}

    def build(level, index):
        if level == 4:
            return leaf_list[index]
        prop = levels[level][index]
        return w.split(prop, splits[prop], build(level + 1, 2 * index), build(level + 1, 2 * index + 1))
    tree = build(0, 0)
    planes = [smooth(rng, frame.width, frame.height, 0, 1023, 12) for _ in range(2)]
    tree_code = w.CodeSpec(log_alpha_size=6, context_map=[0, 1, 2, 1, 2, 0], map_form="mtf")
    main = w.CodeSpec(log_alpha_size=7, context_map=[0, 1, 2, 3, 4, 0, 1, 2, 3, 4, 2, 2, 1, 1, 0, 3], map_form="mtf")
    spec = w.FrameSpec(frame, planes, tree, tree_code, main, [group_on_lane(0, 2), group_on_lane(1, 0)])
    return emit("coded_tree", spec, """
A 31-node tree whose 15 decision nodes use every property 0 to 14 once. The
tree's code has three clusters and the main code five, both with entropy-coded
context maps that use move-to-front.
""", [])


def palette_frame(rng, frame, count):
    index_plane = [[rng.randrange(count) if rng.random() < 0.3 else (x // 9 + y // 3) % count
                    for x in range(frame.width)] for y in range(frame.height)]
    return index_plane


def case_global_palette():
    rng = random.Random(1001)
    frame = m.Frame(200, 12, 4, 8, 128)
    colours = [(rng.randrange(256), rng.randrange(256), rng.randrange(256)) for _ in range(20)]
    index_plane = palette_frame(rng, frame, 20)
    alpha = smooth(rng, frame.width, frame.height, 0, 255)
    tree = w.split(0, 0, w.leaf(5), w.leaf(0))
    transforms = [m.Transform("palette", 0, num_c=3, nb_colours=20)]
    spec = w.FrameSpec(frame, [index_plane, alpha], tree, w.CodeSpec(log_alpha_size=6), w.CodeSpec(log_alpha_size=6),
                       [group_on_lane(0, 1), group_on_lane(1, 2)], global_transforms=transforms,
                       global_palette=[list(c) for c in colours])
    return emit("global_palette", spec, """
A global palette of 20 colours over channels 0 to 2 of a four-channel frame.
Stream 0 codes only the palette's meta-channel, which goes to the palette memory.
Each group sends its index channel as kind 3 (expanded to colours by the merge
unit, three components a pixel) and its alpha channel as plain samples.
""", [])


def case_global_only():
    rng = random.Random(1101)
    frame = m.Frame(48, 40, 4, 10, 128)
    planes = [smooth(rng, 48, 40, 0, 1023, 20) for _ in range(3)]
    colours = [[rng.randrange(1024)] for _ in range(12)]
    index_plane = [[(x // 5 + y // 7) % 12 for x in range(48)] for y in range(40)]
    tree = w.split(0, 3, w.leaf(0), w.split(0, 0, w.leaf(5), w.leaf(4)))
    transforms = [m.Transform("rct", 0, rct_type=10), m.Transform("palette", 3, num_c=1, nb_colours=12)]
    spec = w.FrameSpec(frame, planes + [index_plane], tree, w.CodeSpec(log_alpha_size=6),
                       w.CodeSpec(log_alpha_size=6), [], global_transforms=transforms, global_palette=colours)
    return emit("global_only", spec, """
A 48 x 40 frame that fits one group, so the global section codes everything and
no group section is sent. Stream 0 has an RCT (type 10) on channels 0 to 2 and a
one-component palette of 12 colours on channel 3: the RCT channels go out as
kind 1 and the index channel as kind 3.
""", [])


def case_local_transforms():
    rng = random.Random(1201)
    frame = m.Frame(300, 8, 4, 8, 128)
    planes = [smooth(rng, frame.width, frame.height, 0, 255, 10) for _ in range(3)]
    global_colours = [[rng.randrange(256)] for _ in range(12)]
    index_plane = [[(x // 7 + y) % 12 for x in range(frame.width)] for y in range(frame.height)]
    two = [[(x // 11) % 3 for x in range(frame.width)] for _ in range(frame.height)]
    planes[0] = [[v * 40 for v in row] for row in two]
    planes[1] = [[v * 25 + 7 for v in row] for row in two]
    tree = w.split(0, 1, w.leaf(5), w.leaf(1))
    global_transforms = [m.Transform("palette", 3, num_c=1, nb_colours=12)]
    x0, y0, width, height = frame.group_rect(0)
    used = sorted({index_plane[y][x] for y in range(y0, y0 + height) for x in range(x0, x0 + width)})
    group_a = group_on_lane(0, 1, transforms=[m.Transform("rct", 0, rct_type=13),
                                            m.Transform("palette", 3, num_c=1, nb_colours=len(used))],
                          local_palette=[[v] for v in used])
    pairs = [(v * 40, v * 25 + 7) for v in range(3)]
    group_b = group_on_lane(1, 2, transforms=[m.Transform("palette", 0, num_c=2, nb_colours=3)],
                          local_palette=[list(p) for p in pairs])
    group_c = group_on_lane(2, 0, transforms=[m.Transform("rct", 0, rct_type=0)])
    spec = w.FrameSpec(frame, planes + [index_plane], tree, w.CodeSpec(log_alpha_size=6),
                       w.CodeSpec(log_alpha_size=6), [group_a, group_b, group_c],
                       global_transforms=global_transforms, global_palette=global_colours)
    return emit("local_transforms", spec, """
Group transforms over a frame with a one-component global palette on channel 3.
Group 0 has a local RCT (type 13) and a local palette over the global palette's
index channel: its meta-channel holds global indices and goes out as kind 3, its
index channel as kind 2. Group 1 has a two-component local palette on channels 0
and 1 (meta-channel plain, tagged meta). Group 2 has a local RCT of type 0.
""", [])


def simple_frame(rng, width=136, height=4, channels=1, group_dim=128, bit_depth=8):
    frame = m.Frame(width, height, channels, bit_depth, group_dim)
    planes = [smooth(rng, width, height, 0, (1 << bit_depth) - 1) for _ in range(channels)]
    return frame, planes


def flag_case(name, number, description, spec, reasons=None):
    return emit(f"flag_{number:02d}_{name}", spec, description, reasons or [number], roundtrip=False)


def case_flags():
    stats = []
    code6 = w.CodeSpec(log_alpha_size=6)

    rng = random.Random(1301)
    frame, planes = simple_frame(rng, 260, 6, group_dim=128)
    g1 = frame.stream_index(1)
    tree = w.split(1, g1 - 1, w.split(2, 2, w.leaf(6), w.leaf(5)), w.leaf(5))
    stats.append(flag_case("self_correcting", 1, """
The tree sends rows 3 and up of groups 1 and 2 to a leaf with predictor 6. Those
groups send their first three rows and are flagged with reason 1 at row 3;
group 0 never reaches that leaf and decodes cleanly.
""", w.FrameSpec(frame, planes, tree, code6, code6, groups_on_lanes(frame)), [1]))

    rng = random.Random(1302)
    frame, planes = simple_frame(rng, 136, 4)
    tree = w.split(3, 10, w.split(16, 0, w.leaf(1), w.leaf(2)), w.leaf(5))
    stats.append(flag_case("property", 2, """
A decision node on property 16 (stored as 15) sits under x > 10. Group 0 is
flagged with reason 2 at its first sample with x = 11, after the eleven samples
before it. Group 1 is only 8 wide, never reaches the node and decodes cleanly.
""", w.FrameSpec(frame, planes, tree, code6, code6, groups_on_lanes(frame)), [2]))

    rng = random.Random(1303)
    frame, planes = simple_frame(rng, 136, 4)
    groups = groups_on_lanes(frame)
    groups[1].use_global_tree = 0
    stats.append(flag_case("local_tree", 3, """
Group 1 says use_global_tree = 0 (a local tree) and is flagged with reason 3
without samples; group 0 decodes cleanly.
""", w.FrameSpec(frame, planes, w.leaf(5), code6, code6, groups), [3]))

    rng = random.Random(1304)
    frame, planes = simple_frame(rng, 136, 4)
    groups = groups_on_lanes(frame)
    groups[0].bad = "squeeze"
    stats.append(flag_case("squeeze", 4, """
Group 0's transform list starts with a squeeze; it is flagged with reason 4 and
sends no samples. Group 1 decodes cleanly.
""", w.FrameSpec(frame, planes, w.leaf(5), code6, code6, groups), [4]))

    rng = random.Random(1305)
    frame, planes = simple_frame(rng, 136, 4)
    tree = balanced_tree(3, 0, 135, [w.leaf(1 + (k % 2)) for k in range(129)])
    main = w.CodeSpec(log_alpha_size=6, context_map=[k % 4 for k in range(129)], map_form="coded")
    stats.append(flag_case("tree_size", 5, """
A tree of 257 nodes (129 leaves). The setup unit flags the global section with
reason 5 when the 257th node is due; both groups then report reason 13.
""", w.FrameSpec(frame, planes, tree, code6, main, groups_on_lanes(frame)), [5, 13]))

    rng = random.Random(1306)
    frame, planes = simple_frame(rng, 136, 4)
    tree = balanced_tree(3, 0, 135, [w.leaf(1) for _ in range(33)])
    main = w.CodeSpec(log_alpha_size=5, context_map=list(range(33)), map_form="coded")
    stats.append(flag_case("table_size", 6, """
33 clusters (one a leaf) at L = 5: only 1,056 entries, but more than 32
clusters, so the global section is flagged with reason 6 and the groups report
reason 13.
""", w.FrameSpec(frame, planes, tree, code6, main, groups_on_lanes(frame)), [6, 13]))

    frame = m.Frame(136, 12, 1, 8, 128)
    tree = w.leaf(1)
    pattern = random.Random(1307)
    base = [pattern.randint(-5, 5) for _ in range(1100)]
    planes = synth_planes(frame, tree, 1,
                          lambda c, g: (lambda x, y, ctx: base[(y * (128 if g == 0 else 8) + x) % 1100]))
    main = w.CodeSpec(log_alpha_size=7, lz77=True, min_symbol=64, min_length=4, length_config=(3, 1, 0),
                      context_map=[0, 1], configs=[(4, 2, 0), (4, 1, 1)], lz77_distances=[1100], max_copy=400)
    stats.append(flag_case("distance", 7, """
Group 0 (128 x 12) repeats its values with a period of 1,100, and the writer
copies them at distance 1,100. The first copy, at sample 1,100, is flagged with
reason 7. Group 1 (8 x 12) is too short to copy and decodes cleanly.
""", w.FrameSpec(frame, planes, tree, code6, main, groups_on_lanes(frame)), [7]))

    rng = random.Random(1308)
    frame = m.Frame(136, 4, 1, 16, 128)
    planes = [smooth(rng, 136, 4, 20000, 22000)]
    planes[0][2][40] = 62000
    main = w.CodeSpec(log_alpha_size=7, lz77=True, min_symbol=100, min_length=3, length_config=(2, 0, 0),
                      context_map=[0, 1], configs=[(4, 2, 0), (4, 1, 1)], lz77_distances=[1, 136])
    stats.append(flag_case("window_value", 8, """
LZ77 is enabled and group 0 has a jump of about 40,000 at row 2, column 40,
whose residual token value is above 65,535. It is flagged with reason 8 there.
""", w.FrameSpec(frame, planes, w.leaf(1), code6, main, groups_on_lanes(frame)), [8]))

    rng = random.Random(1309)
    frame, planes = simple_frame(rng, 136, 4)
    main = w.CodeSpec(prefix=True, alphabet_sizes={0: 70})
    stats.append(flag_case("prefix_code", 9, """
The main code's prefix cluster declares an alphabet of 70 symbols, more than a
64-entry prefix cluster holds. The global section is flagged with reason 9 and
the groups report reason 13.
""", w.FrameSpec(frame, planes, w.leaf(5), code6, main, groups_on_lanes(frame)), [9, 13]))

    rng = random.Random(1310)
    frame = m.Frame(136, 4, 1, 16, 128)
    planes = [smooth(rng, 136, 4, 60000, 65535, 300)]
    planes[0][1][100] = 65536
    planes[0][3][130] = 65535 + 70
    stats.append(flag_case("sample_range", 10, """
Group 0 holds the sample 65,536 at row 1, column 100 and is flagged there with
reason 10. Group 1 holds 65,605 at row 3, column 2 (column 130 of the frame) and
is flagged there. Samples up to 65,535 decode normally.
""", w.FrameSpec(frame, planes, w.leaf(5), code6, w.CodeSpec(log_alpha_size=7), groups_on_lanes(frame)), [10]))

    rng = random.Random(1311)
    frame, planes = simple_frame(rng, 136, 4, channels=1, bit_depth=10)
    colours = sorted({v for row in planes[0] for v in row[:128]})
    filler = [c for c in range(1024) if c not in colours][:300 - len(colours)]
    groups = groups_on_lanes(frame)
    groups[0].transforms = [m.Transform("palette", 0, num_c=1, nb_colours=300)]
    groups[0].local_palette = [[c] for c in colours + filler]
    stats.append(flag_case("meta_width", 11, """
Group 0 has a local palette of 300 colours, so its meta-channel is 300 wide; it
is flagged with reason 11 at its transform list. Group 1 decodes cleanly.
""", w.FrameSpec(frame, planes, w.leaf(5), code6, code6, groups), [11]))

    rng = random.Random(1312)
    frame, planes = simple_frame(rng, 264, 6)
    groups = groups_on_lanes(frame)
    groups[0].truncate = 100
    groups[1].lane = groups[0].lane
    stats.append(flag_case("ended_early", 12, """
Group 0's section is cut to 100 bytes. Its bit reader runs out part way, the
group is flagged with reason 12, and the good group 1 follows on the same lane
(group 2 on another lane).
""", w.FrameSpec(frame, planes, w.leaf(5), code6, code6, groups), [12]))

    rng = random.Random(1313)
    frame, planes = simple_frame(rng, 300, 4)
    stats.append(flag_case("pass_failed", 13, """
Stream 0's transform list holds a squeeze, so the global section is flagged with
reason 4. The three group sections that follow are consumed and reported with
reason 13.
""", w.FrameSpec(frame, planes, w.leaf(5), code6, code6, groups_on_lanes(frame), global_bad="squeeze"), [4, 13]))

    rng = random.Random(1314)
    frame, planes = simple_frame(rng, 130, 3)
    groups = groups_on_lanes(frame)
    groups[0].transforms = [m.Transform("palette", 0, num_c=1, nb_colours=4, nb_deltas=1)]
    groups[0].bad = "deltas"
    groups[1].state_xor = 1
    stats.append(flag_case("unsupported", 14, """
Group 0 has a palette with one delta entry, outside the subset, and is flagged
with reason 14 in its transform list. Group 1 decodes its samples but starts from
an ANS state with its lowest bit flipped, so its final state is wrong and it is
flagged with reason 14 after its samples.
""", w.FrameSpec(frame, planes, w.leaf(1), code6, code6, groups), [14]))
    return stats


def case_window_value():
    rng = random.Random(1401)
    frame = m.Frame(136, 4, 1, 16, 128)
    planes = [smooth(rng, 136, 4, 30000, 30100, 3)]
    for x in range(20, 128):
        planes[0][1][x] -= 32768
    planes[0][2][130] = planes[0][2][129] + 32768
    main = w.CodeSpec(prefix=True, lz77=True, min_symbol=40, min_length=3, length_config=(2, 0, 0),
                      context_map=[0, 1], configs=[(3, 1, 0), (4, 1, 1)], lz77_distances=[1, 2])
    return emit("window_value", spec_window(frame, planes, main), """
LZ77 window limits, with prefix codes (LZ77 min_symbol 40). Group 0 steps down by 32,768 at row 1, column 20 (residual
-32,768, token value 65,535, the largest that the window holds) and decodes
cleanly. Group 1 has a residual of
+32,768 (token value 65,536) and is flagged with reason 8 at that sample.
""", [8], roundtrip=False)


def spec_window(frame, planes, main):
    return w.FrameSpec(frame, planes, w.leaf(1), w.CodeSpec(log_alpha_size=6), main, groups_on_lanes(frame))


def case_wide_values():
    rng = random.Random(1501)
    frame = m.Frame(384, 6, 1, 16, 128)
    plane = [[rng.randint(-1250, -950) if rng.random() < 0.8 else rng.randint(950, 1250)
              for _ in range(frame.width)] for _ in range(frame.height)]
    tree = w.split(5, 1200, w.leaf(1), w.split(7, 0, w.leaf(2, 3), w.leaf(2)))
    main = w.CodeSpec(log_alpha_size=6, context_map=[0, 1, 1], configs=[(4, 0, 0), (5, 0, 0)], hist_shift=6)
    spec = w.FrameSpec(frame, [plane], tree, w.CodeSpec(log_alpha_size=6), main,
                       groups_on_lanes(frame, lanes=(0, 1, 2)))
    return emit("wide_values", spec, """
Large samples on every lane: values of -1,250 to -950 and 950 to 1,250, so |W|
(property 5) is often between 1,024 and 1,199 for a negative W and the split at
1,200 depends on every bit of the negation. Residuals of several hundred give
tokens above the split of configs (4, 0, 0) and (5, 0, 0), whose extra-bit
counts carry bias 4 and 5. The main code's distributions use histogram shift 6,
so counts are coded with fewer bits than their logcounts.
""", [])


def planted_copies(rng, size, distances, filler_high=63):
    """A value list of the given size with a copy planted at each distance of the list, random values between."""
    values = [rng.randint(0, filler_high) for _ in range(max(distances) + 2)]
    while len(values) < size:
        for distance in rng.sample(distances, len(distances)):
            for _ in range(rng.randint(3, 5)):
                values.append(values[-distance])
            values += [rng.randint(0, filler_high) for _ in range(rng.randint(1, 2))]
    return values[:size]


def lz77_code_case(name, frame, codes, seed, description):
    rng = random.Random(seed)
    main = w.CodeSpec(log_alpha_size=7, lz77=True, min_symbol=64, min_length=3, length_config=(2, 0, 0),
                      context_map=[0, 1], configs=[(4, 2, 0), (4, 2, 0)], lz77_codes=codes, max_copy=64)
    plane = blank(frame.width, frame.height)
    groups = groups_on_lanes(frame, lanes=(1, 2, 0))
    for group in groups:
        x0, y0, width, height = frame.group_rect(group.group)
        distances = [w.special_distance(c, width) for c in codes]
        values = planted_copies(rng, width * height, distances)
        items = w.find_copies([(0, v) for v in values], main, width)
        used = {item[3] for item in items if item[0] == "copy"}
        assert used == set(codes), f"{name}: group {group.group} leaves codes {sorted(set(codes) - used)} unused"
        paste(plane, [[m.unpack_signed(v) for v in values[y * width:(y + 1) * width]] for y in range(height)], x0, y0)
    spec = w.FrameSpec(frame, [plane], w.leaf(0), w.CodeSpec(log_alpha_size=6), main, groups)
    return emit(name, spec, description, [])


def case_lz77_special():
    return lz77_code_case("lz77_special", m.Frame(20, 384, 1, 8, 128), list(range(120)), 1601, """
Every LZ77 special distance code 0 to 119 in each of three 20 x 128 groups (one a
lane). At width 20 the 120 codes give 120 different distances, 1 to 148. Values
are random between planted copies of 3 to 5 values at each distance, and the
writer codes each copy with the code of its distance (min_symbol 64,
min_length 3).
""")


def case_lz77_narrow():
    codes = [c for c, (dx, dy) in enumerate(m.SPECIAL_DISTANCES) if dy and dx + 2 * dy < 1] + [0, 1, 2, 5]
    return lz77_code_case("lz77_narrow", m.Frame(2, 340, 1, 8, 128), codes, 1602, """
Special distance codes on a 2-wide channel, where dx + 2 dy is 0 or negative for
codes such as (-2, 1) and (-7, 3) and the distance is clamped to 1. Several codes
then give the same distance, and the writer takes them in turn. Three groups of
2 x 128, 2 x 128 and 2 x 84.
""")


def case_many_groups():
    rng = random.Random(1701)
    frame, planes = simple_frame(rng, 128 * 34 + 16, 1)
    groups = groups_on_lanes(frame, lanes=(0, 1, 2))
    groups[0].bad = "three_transforms"
    groups[1].bad = "transform_id_3"
    groups[2].wp_default = False
    groups[2].truncate = 3
    for index in (3, 4, 5, 9, 10, 11):
        groups[index].wp_default = False
    for index, d_pred in ((6, 13), (7, 0), (8, 5), (32, 14), (33, 15), (34, 14)):
        x0, _, width, _ = frame.group_rect(index)
        colours = sorted({v for v in planes[0][0][x0:x0 + width]})
        groups[index].transforms = [m.Transform("palette", 0, num_c=1, nb_colours=len(colours), d_pred=d_pred)]
        groups[index].local_palette = [[c] for c in colours]
    return emit("many_groups", spec_plain(frame, planes, groups), """
A 4,368 x 1 frame in 35 groups (34 of 128 x 1 and one of 16 x 1), so group
indices reach bit 5. Groups 32 to 34 have a local palette with d_pred 14 or 15
and are flagged with reason 14, one on each lane. Group headers vary: group 0
has three transforms (reason 14), group 1 transform id 3 (reason 14), group 2 a
non-default WP header cut short after three bytes (reason 12), groups 3, 4, 5
and 9 to 11 non-default WP headers, groups 6 to 8 a local palette with d_pred 13,
0 and 5.
""", [12, 14], roundtrip=False)


def spec_plain(frame, planes, groups):
    return w.FrameSpec(frame, planes, w.leaf(5), w.CodeSpec(log_alpha_size=6), w.CodeSpec(log_alpha_size=6), groups)


def case_histogram_shift():
    rng = random.Random(1801)
    frame, planes = simple_frame(rng, 136, 4)
    main = w.CodeSpec(log_alpha_size=6, hist_shift=14)
    return emit("flag_14_histogram_shift", w.FrameSpec(frame, planes, w.leaf(5), w.CodeSpec(log_alpha_size=6), main,
                                                        groups_on_lanes(frame)), """
The main code's first distribution gives histogram shift 14, above the largest
shift 13, so the global section is flagged with reason 14 and both groups report
reason 13.
""", [14, 13], roundtrip=False)


def case_prefix_long():
    frame = m.Frame(150, 6, 2, 8, 128)
    tree = w.split(0, 0, w.leaf(0), w.leaf(0))
    short = list(range(1, 12)) + [13] * 4
    long = list(range(1, 15)) + [14]

    def in_turn(c, g):
        position = itertools.count()
        return lambda x, y, ctx: m.unpack_signed(next(position) % 15)
    planes = synth_planes(frame, tree, 2, in_turn)
    main = w.CodeSpec(prefix=True, configs=[(15, 0, 0)], forced_lengths={0: long, 1: short})
    spec = w.FrameSpec(frame, planes, tree, w.CodeSpec(log_alpha_size=6), main,
                       [group_on_lane(0, 1), group_on_lane(1, 2)])
    return emit("prefix_long", spec, """
Prefix codes longer than 12 bits. Channel 0 uses the complete code of lengths
1, 2, ..., 11 (symbols 0 to 10) and 13 (symbols 11 to 14), channel 1 the code
of lengths 1, 2, ..., 14, 14, each its own cluster, both written in the complex
form. Both leaves predict 0 and the hybrid config has split exponent 15, so
each token is the packed residual. Each channel codes symbols 0 to 14 in turn.
""", [])


def case_wide_tokens():
    rng = random.Random(1901)
    frame = m.Frame(1024, 16, 1, 16, 256)
    plane = [[rng.choice((1, -1)) * rng.randint(40000, 65535) for _ in range(frame.width)]
             for _ in range(frame.height)]
    leaves = [w.leaf(p) for p in (1, 2, 8, 9, 7, 4, 5, 1)]
    left = w.split(2, 7, w.split(7, 0, leaves[0], leaves[1]), w.split(6, 0, leaves[2], leaves[3]))
    right = w.split(2, 7, w.split(5, 52000, leaves[4], leaves[5]), w.split(4, 52000, leaves[6], leaves[7]))
    tree = w.split(3, 127, left, right)
    main = w.CodeSpec(log_alpha_size=6, context_map=[0, 1, 2, 3, 0, 1, 2, 3], configs=[(4, 0, 0)],
                      capped_counts={29: 16})
    groups = [group_on_lane(g, g, lane_count=4) for g in range(frame.groups)]
    spec = w.FrameSpec(frame, [plane], tree, w.CodeSpec(log_alpha_size=6), main, groups)
    return emit("wide_tokens", spec, """
Tokens with 17 extra bits for the sample-loop bound. Samples of 40,000 to 65,535
with a random sign fill a 1,024 x 16 frame in four 256 x 16 groups, one on each
of lanes 0 to 3 (lane 3 is lane 0 at the three-lane level). The tree is full to
depth 3, so every path meets four nodes, with predictors 1, 2, 8, 9, 7, 4, 5
and 1. rANS at L = 6 with hybrid config (4, 0, 0): a sign change gives a packed
residual of 2^17 or more, token 29 with 17 extra bits. Token 29 has the count
16, so its symbol often leaves the state below 2^16 and the same sample reads
16 renormalization bits as well. Stream 0 codes nothing.
""", [])


def padded_reason(spec):
    """The global section's reason when the bits past its cut read as zeros."""
    sections, _ = w.write_frame(spec)
    model_sections = [m.Section(lane, kind, group, data + bytes(4096) if kind == m.SECTION_GLOBAL else data)
                      for lane, kind, group, data in sections]
    streams, _, _ = m.run_pass(spec.frame, model_sections)
    return streams[0][0].reason


def case_late_flags():
    stats = []
    code6 = w.CodeSpec(log_alpha_size=6)

    rng = random.Random(1911)
    frame = m.Frame(136, 4, 1, 8, 128)
    planes = synth_planes(frame, w.leaf(0), 1, lambda c, g: (lambda x, y, ctx: rng.choice([0] * 7 + [-3])))
    main = w.CodeSpec(log_alpha_size=6, hist_form="general", forced_counts={0: [4091, 0, 0, 0, 0, 5]},
                      rle_runs={0: {1: 4}})
    stats.append(flag_case("rle_after_omit", 14, """
The main code's one distribution has the general form of length 6: log-count
12 at position 0, which is the omitted symbol, then the RLE code with r = 0
over positions 1 to 4, and log-count 3 at position 5. An RLE code directly
after the omitted position is invalid, so the global section is flagged with
reason 14 and both groups report reason 13. Read without that rule, the counts
4,091 and 5 would decode the groups' samples (0 and -3) cleanly.
""", w.FrameSpec(frame, planes, w.leaf(0), code6, main, groups_on_lanes(frame)), [14, 13]))

    rng = random.Random(1912)
    frame, planes = simple_frame(rng, 136, 4)
    spec = w.FrameSpec(frame, planes, w.leaf(5), code6, code6, groups_on_lanes(frame), lf_default=False,
                       global_truncate=5)
    assert padded_reason(spec) == m.REASON_LOCAL_TREE
    stats.append(flag_case("global_cut_dequant", 12, """
The global section starts with all_default 0 in LfChannelDequantization and is
cut to 5 bytes, so its three 16-bit values run past the end. It is flagged with
reason 12 there, although zeros read past the end would give a global-tree
bit of 0 (reason 3) next. Both groups report reason 13.
""", spec, [12, 13]))

    rng = random.Random(1913)
    frame, planes = simple_frame(rng, 136, 4)
    spec = w.FrameSpec(frame, planes, w.leaf(5), code6, w.CodeSpec(prefix=True, simple_prefix=False),
                       groups_on_lanes(frame))
    _, plans = w.write_frame(spec)
    start = dict(plans[0][0].marks)["code lengths"]
    spec.global_truncate = start // 8 + 4
    cut = spec.global_truncate * 8 - start
    assert padded_reason(spec) == m.REASON_UNSUPPORTED
    stats.append(flag_case("global_cut_prefix", 12, f"""
The main code has one prefix cluster in the complex form, and the global section
is cut {cut} bits into that code's code lengths. It is flagged with reason 12
there, although zeros read past the end would leave the code incomplete (reason
14). Both groups report reason 13.
""", spec, [12, 13]))

    rng = random.Random(1914)
    frame, planes = simple_frame(rng, 64, 8)
    spec = w.FrameSpec(frame, planes, w.leaf(5), code6, code6, [group_on_lane(0, 1, raw=bytes([3]))])
    stats.append(emit("global_only_group", spec, """
A 64 x 8 frame fits one group, so stream 0 codes its channel. A group section
for group 0 is sent all the same, one byte 03 (a group header with the global
tree, the default WP header and no transforms). It reads nothing and gives only
its stream-end beat with reason 0.
""", []))
    return stats


def case_flags_in_turn():
    rng = random.Random(1921)
    frame, planes = simple_frame(rng, 1536, 1)
    main = w.CodeSpec(log_alpha_size=6, hist_shift=14)
    spec = w.FrameSpec(frame, planes, w.leaf(5), w.CodeSpec(log_alpha_size=6), main, groups_on_lanes(frame))
    return emit("flag_13_many_groups", spec, """
A 1,536 x 1 frame in twelve 128 x 1 groups, four on each lane. The main code's
first distribution gives histogram shift 14, so the global section is flagged
with reason 14 and the twelve group sections are reported with reason 13, one
after another. The 13 flags are more than the flag FIFO holds, so they must be
read while the pass runs.
""", [14, 13], roundtrip=False, fits_fifo=False)


# main code headers written field by field

LOGCOUNT_BITS = {value: bits for bits, value in m.LOGCOUNT_CODE}
CODE_LENGTH_BITS = {value: bits for bits, value in m.CODE_LENGTH_CODE}


def ans_header(writer, contexts, log_alpha_size):
    """No LZ77, the simple context map 0, 1, ... for up to two contexts, ANS configs (L, 0, 0)."""
    writer.write(0, 1)
    if contexts > 1:
        writer.write(1, 1)
        writer.write(1, 2)
        for context in range(contexts):
            writer.write(context, 1)
    writer.write(0, 1)
    writer.write(log_alpha_size - 5, 2)
    for _ in range(contexts):
        w.write_hybrid_config(writer, (log_alpha_size, 0, 0), log_alpha_size)


def general_distribution(writer, shift, length, entries):
    """General form; an entry ("rle", r) is the RLE code with its v8 r."""
    writer.write(0, 2)
    log = (shift + 1).bit_length() - 1
    writer.write((1 << log) - 1, log)
    if log < 3:
        writer.write(0, 1)
    writer.write(shift + 1 - (1 << log), log)
    writer.write_v8(length - 3)
    for entry in entries:
        if isinstance(entry, tuple):
            writer.write_stream_bits(LOGCOUNT_BITS[13])
            writer.write_v8(entry[1])
        else:
            writer.write_stream_bits(LOGCOUNT_BITS[entry])


def long_rle_header(writer):
    ans_header(writer, 1, 8)
    general_distribution(writer, 13, 258, [12, 0, ("rle", 247), ("rle", 255)])
    writer.mark("main code end")


def long_second_cluster_header(writer):
    ans_header(writer, 2, 5)
    writer.write(1, 1)
    writer.write(0, 1)
    writer.write_v8(0)
    general_distribution(writer, 13, 34, [12, 12, ("rle", 27), 0])
    writer.mark("main code end")


def repeat_overfull_header(writer):
    writer.write(0, 1)
    writer.write(1, 1)
    w.write_hybrid_config(writer, (15, 0, 0), 15)
    writer.write(1, 1)
    writer.write(3, 4)
    writer.write(7, 3)
    writer.write(0, 2)
    for value in (1, 0, 0, 0, 0, 0, 0, 0, 1):
        writer.write_stream_bits(CODE_LENGTH_BITS[value])
    writer.write_stream_bits("01")
    writer.write(3, 2)
    writer.write_stream_bits("000")


def cut_after_main_header(spec):
    _, plans = w.write_frame(spec)
    spec.global_truncate = (dict(plans[0][0].marks)["main code end"] + 7) // 8
    return spec


def case_width_flags():
    stats = []
    code6 = w.CodeSpec(log_alpha_size=6)

    rng = random.Random(1931)
    frame, planes = simple_frame(rng, 136, 4)
    tree = balanced_tree(3, 0, 135, [w.leaf(1) for _ in range(16)])
    main = w.CodeSpec(log_alpha_size=8, context_map=list(range(16)), map_form="coded")
    stats.append(flag_case("table_16x256", 6, """
16 clusters at L = 8 need 4,096 table entries, twice the 2,048 of the table
memory, so the global section is flagged with reason 6 and both groups report
reason 13. The product is a power of two above the memory's size, which a
12-bit sum would take as 0.
""", w.FrameSpec(frame, planes, tree, code6, main, groups_on_lanes(frame)), [6, 13]))

    rng = random.Random(1932)
    frame, planes = simple_frame(rng, 136, 4)
    stats.append(flag_case("long_rle", 14, """
The main code is ANS at L = 8 with one distribution of the general form and
length 258: log-count 12 at position 0, 0 at position 1, then RLE codes over 251
and 259 positions, so the last run ends at position 512. The section ends after
the log-counts, and no count bits are due. The distribution is longer than the
256 symbols of the alphabet, so the global section is flagged with reason 14
and both groups report reason 13.
""", cut_after_main_header(w.FrameSpec(frame, planes, w.leaf(5), code6, code6, groups_on_lanes(frame),
                                      main_header=long_rle_header)), [14, 13]))

    rng = random.Random(1933)
    frame, planes = simple_frame(rng, 136, 4)
    stats.append(flag_case("repeat_overfull", 14, """
The main code is one prefix cluster of 16 symbols in the complex form. Its code
lengths are 1, then repeat code 16 with six more of length 1, then three codes
of length 1. The repeat overfills the code space (seven codes of length 1), so
the global section is flagged with reason 14 and both groups report reason 13.
If the space were taken modulo 2^17, the three last codes would complete it.
""", w.FrameSpec(frame, planes, w.leaf(5), code6, code6, groups_on_lanes(frame),
                 main_header=repeat_overfull_header), [14, 13]))

    rng = random.Random(1934)
    frame, planes = simple_frame(rng, 136, 4)
    tree = w.split(3, 63, w.leaf(5), w.leaf(1))
    stats.append(flag_case("long_second_cluster", 12, """
The main code is ANS at L = 5 with two clusters. Cluster 0 is the single symbol
0. Cluster 1 has the general form of length 34, two positions beyond its 32
entries: log-count 12 at positions 0 and 1, an RLE code over positions 2 to 32,
and log-count 0 at position 33. The section ends after the log-counts, so the
count bits of position 1 run past its end and the global section is flagged
with reason 12 there. Both groups report reason 13.
""", cut_after_main_header(w.FrameSpec(frame, planes, tree, code6, code6, groups_on_lanes(frame),
                                      main_header=long_second_cluster_header)), [12, 13]))

    rng = random.Random(1935)
    frame, planes = simple_frame(rng, 300, 10)
    groups = [group_on_lane(0, 1), group_on_lane(1, 2, raw=bytes([0x0F])), group_on_lane(2, 0, raw=bytes([0x0B, 0x03]))]
    stats.append(flag_case("header_cut", 12, """
Group sections cut in their transform list. Group 1 is the one
byte 0F: use_global_tree 1, the default WP header and the nb_transforms
selector 3, whose 8 bits run past the end, so it is flagged with reason 12.
Group 2 is the two bytes 0B 03, whose transform count (selector 2, 4 bits) lies
inside the section. It gives two transforms, the first with id 3, and is flagged
with reason 14 there. Group 0 decodes cleanly.
""", w.FrameSpec(frame, planes, w.leaf(5), code6, code6, groups), [12, 14]))
    return stats


def generate(root=CASES):
    OUTPUT[0] = root
    stats = [case_small_mixed()]
    for log_alpha_size in (5, 6, 7, 8):
        stats.append(case_rans(log_alpha_size))
    stats += [case_workload(), case_group256(), case_table_over(), case_prefix(), case_lz77(), case_predictors(),
              case_coded_tree(), case_global_palette(), case_global_only(), case_local_transforms()]
    stats += case_flags()
    stats.append(case_window_value())
    stats += [case_wide_values(), case_lz77_special(), case_lz77_narrow(), case_many_groups(), case_histogram_shift()]
    stats.append(case_workload(4))
    stats += [case_prefix_long(), case_wide_tokens()]
    stats += case_late_flags()
    stats.append(case_flags_in_turn())
    stats += case_width_flags()
    return stats


if __name__ == "__main__":
    results = generate()
    total = 0
    for item in results:
        total += item["cycles"]
        print(f"{item['name']:28s} {item['samples']:7d} samples {item['beats']:6d} beats "
              f"{item['flags']:2d} flags {item['cycles']:8d} cycles")
    print(f"{'total':28s} {'':7s} {'':14s} {'':9s} {total:8d} cycles")
