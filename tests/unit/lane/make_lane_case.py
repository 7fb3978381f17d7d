#!/usr/bin/env python3
"""Writes a one-lane case for the lane testbench from the reference model.

A frame is written with the model's stream writer, every section is routed to
the lane under test, and the model decodes the pass. The setup unit's work is
replaced by its results: the broadcast writes of the tree (leaves carrying
their cluster), the rANS alias tables and the code registers, and the number
of global-section bits that the setup unit reads before stream 0. Expected
beats are the lane's own, so kind 3 channels stay as index beats and the
global palette appears as palette writes.
"""
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import edec_model as m  # noqa: E402
import jxl_writer as w  # noqa: E402


def smooth_plane(rng, width, height, low, high):
    plane = []
    for y in range(height):
        row = []
        for x in range(width):
            base = (x * 3 + y * 5) % (high - low + 1) + low
            value = base + rng.randrange(-3, 4)
            row.append(min(high, max(low, value)))
        plane.append(row)
    return plane


def make_spec(name, rng):
    tree = w.split(9, 0,
                   w.split(3, 20, w.leaf(5), w.leaf(13, offset=1)),
                   w.split(2, 3, w.leaf(1), w.leaf(4, offset=-2)))
    main = w.CodeSpec(log_alpha_size=6)
    tree_code = w.CodeSpec(log_alpha_size=5)
    if name == "groups":
        frame = m.Frame(150, 140, 2, 8, 128)
        planes = [smooth_plane(rng, 150, 140, 0, 255) for _ in range(2)]
        groups = [w.GroupSpec(g) for g in range(frame.groups)]
        return w.FrameSpec(frame, planes, tree, tree_code, main, groups)
    if name == "small":
        frame = m.Frame(40, 9, 3, 8, 128)
        planes = [smooth_plane(rng, 40, 9, 0, 255) for _ in range(3)]
        rct = m.Transform("rct", 0, rct_type=6)
        return w.FrameSpec(frame, planes, tree, tree_code, main, [], global_transforms=[rct])
    if name == "palette":
        colours = [[rng.randrange(256) for _ in range(3)] for _ in range(12)]
        frame = m.Frame(140, 20, 3, 8, 128)
        index = [[rng.randrange(12) for _ in range(140)] for _ in range(20)]
        planes = [[[colours[index[y][x]][c] for x in range(140)] for y in range(20)] for c in range(3)]
        palette = m.Transform("palette", 0, num_c=3, nb_colours=12)
        groups = [w.GroupSpec(g) for g in range(frame.groups)]
        return w.FrameSpec(frame, planes, tree, tree_code, main, groups, global_transforms=[palette],
                           global_palette=colours)
    if name == "local":
        frame = m.Frame(136, 6, 3, 8, 128)
        planes = [smooth_plane(rng, 136, 6, 0, 63) for _ in range(3)]
        groups = [w.GroupSpec(0, transforms=[m.Transform("rct", 0, rct_type=10)]),
                  w.GroupSpec(1, transforms=[m.Transform("rct", 0, rct_type=2)])]
        return w.FrameSpec(frame, planes, tree, tree_code, main, groups)
    if name == "faults":
        frame = m.Frame(300, 10, 3, 8, 128)
        planes = [smooth_plane(rng, 300, 10, 0, 255) for _ in range(3)]
        groups = [w.GroupSpec(0, use_global_tree=0), w.GroupSpec(1, bad="squeeze"), w.GroupSpec(2, truncate=40),
                  w.GroupSpec(0, state_xor=5), w.GroupSpec(1, transforms=[m.Transform("rct", 0, rct_type=42)], bad="raw"),
                  w.GroupSpec(2, transforms=[m.Transform("palette", 0, num_c=1, nb_colours=4, nb_deltas=1)], bad="raw"),
                  w.GroupSpec(1, transforms=[m.Transform("rct", 1, rct_type=3)], bad="raw"),
                  w.GroupSpec(0, transforms=[m.Transform("palette", 0, num_c=1, nb_colours=300)], bad="raw"),
                  w.GroupSpec(7)]
        return w.FrameSpec(frame, planes, tree, tree_code, main, groups)
    if name == "leaves":
        frame = m.Frame(260, 12, 1, 8, 128)
        planes = [smooth_plane(rng, 260, 12, 0, 255)]
        tree = w.split(3, 100, w.split(2, 8, w.leaf(6), w.leaf(5)),
                       w.split(3, 40, w.split(15, 0, w.leaf(1), w.leaf(2)), w.leaf(5)))
        groups = [w.GroupSpec(0), w.GroupSpec(1), w.GroupSpec(2)]
        return w.FrameSpec(frame, planes, tree, tree_code, main, groups)
    if name == "failed":
        frame = m.Frame(200, 10, 1, 8, 128)
        planes = [smooth_plane(rng, 200, 10, 0, 255)]
        groups = [w.GroupSpec(0), w.GroupSpec(1)]
        return w.FrameSpec(frame, planes, tree, tree_code, main, groups, global_bad="squeeze")
    if name == "locals":
        colours = [[rng.randrange(64) for _ in range(2)] for _ in range(7)]
        frame = m.Frame(140, 12, 3, 8, 128)
        index = [[rng.randrange(7) for _ in range(140)] for _ in range(12)]
        planes = [[[colours[index[y][x]][c] for x in range(140)] for y in range(12)] for c in range(2)]
        planes.append(smooth_plane(rng, 140, 12, 0, 255))
        local = m.Transform("palette", 0, num_c=2, nb_colours=7)
        groups = [w.GroupSpec(0, transforms=[local], local_palette=colours),
                  w.GroupSpec(1, transforms=[m.Transform("rct", 0, rct_type=0)])]
        return w.FrameSpec(frame, planes, tree, tree_code, main, groups)
    if name == "wide":
        frame = m.Frame(300, 40, 1, 8, 256)
        planes = [smooth_plane(rng, 300, 40, -300, 300)]
        tree = w.split(6, 0, w.split(7, 5, w.leaf(13), w.leaf(12, offset=3)),
                       w.split(14, -2, w.leaf(11), w.split(12, 1, w.leaf(10), w.leaf(7))))
        groups = [w.GroupSpec(0), w.GroupSpec(1)]
        return w.FrameSpec(frame, planes, tree, tree_code, w.CodeSpec(log_alpha_size=8), groups)
    if name == "lz77":
        frame = m.Frame(160, 16, 2, 8, 128)
        planes = [[[(x // 4 + y) % 5 for x in range(160)] for y in range(16)] for _ in range(2)]
        groups = [w.GroupSpec(0), w.GroupSpec(1)]
        main = w.CodeSpec(log_alpha_size=7, lz77=True, min_symbol=64, min_length=3)
        return w.FrameSpec(frame, planes, tree, tree_code, main, groups)
    if name == "workload":
        frame = m.Frame(512, 64, 1, 8, 256)
        planes = [smooth_plane(rng, 512, 64, 0, 255)]
        tree = w.split(9, 2, w.split(5, 100, w.split(2, 5, w.leaf(5), w.leaf(1)), w.split(3, 9, w.leaf(2), w.leaf(0))),
                       w.split(3, 7, w.split(11, 0, w.leaf(2), w.leaf(3)), w.split(6, 50, w.leaf(4), w.leaf(13))))
        groups = [w.GroupSpec(0), w.GroupSpec(1)]
        return w.FrameSpec(frame, planes, tree, tree_code, main, groups)
    if name == "setup":
        frame = m.Frame(200, 10, 1, 8, 128)
        planes = [smooth_plane(rng, 200, 10, 0, 255)]
        tree = w.leaf(0)
        for prop in (4, 5, 10, 11, 12, 13, 14, 8):
            tree = w.split(prop, 0, tree, tree)
        groups = [w.GroupSpec(0), w.GroupSpec(1)]
        return w.FrameSpec(frame, planes, tree, tree_code, main, groups)
    if name == "prefix":
        frame = m.Frame(160, 12, 2, 8, 128)
        planes = [smooth_plane(rng, 160, 12, 0, 40) for _ in range(2)]
        groups = [w.GroupSpec(0), w.GroupSpec(1)]
        return w.FrameSpec(frame, planes, tree, tree_code, w.CodeSpec(prefix=True, log_alpha_size=15), groups)
    if name == "prefix_lz77":
        frame = m.Frame(160, 16, 1, 8, 128)
        planes = [[[(x // 3 + y) % 6 for x in range(160)] for y in range(16)]]
        groups = [w.GroupSpec(0), w.GroupSpec(1)]
        main = w.CodeSpec(prefix=True, log_alpha_size=15, lz77=True, min_symbol=40, min_length=3)
        return w.FrameSpec(frame, planes, tree, tree_code, main, groups)
    if name == "one_group":
        # stream 0 codes every channel, so the group section reads nothing
        frame = m.Frame(40, 9, 3, 8, 128)
        planes = [smooth_plane(rng, 40, 9, 0, 255) for _ in range(3)]
        rct = m.Transform("rct", 0, rct_type=6)
        groups = [w.GroupSpec(0, raw=bytes([0x03]))]
        return w.FrameSpec(frame, planes, tree, tree_code, main, groups, global_transforms=[rct])
    if name == "header_cut":
        # nb_transforms selector 3, whose 8 bits run past the section's end
        frame = m.Frame(300, 10, 1, 8, 128)
        planes = [smooth_plane(rng, 300, 10, 0, 255)]
        groups = [w.GroupSpec(0), w.GroupSpec(1, raw=bytes([0x0F])), w.GroupSpec(2, raw=bytes([0x0B, 0x03]))]
        return w.FrameSpec(frame, planes, tree, tree_code, main, groups)
    raise SystemExit(f"unknown case {name}")


def setup_results(global_data):
    """Replays the setup unit on the global section: tree, main code, stream 0's first bit."""
    reader = m.BitReader(global_data)
    if reader.read(1) == 0:
        reader.read(48)
    assert reader.read(1) == 1
    nodes, leaves = m.read_tree(reader)
    code = m.read_entropy_code(reader, leaves, main=True)
    return nodes, code, reader.pos


def tree_words(nodes, code):
    words = []
    for node in nodes:
        if node.property >= 0:
            words.append((min(node.property, 15) << 29) | ((node.split & 0x1FFFFF) << 8) | node.left)
            continue
        multiplier = node.multiplier
        log = (multiplier & -multiplier).bit_length() - 1
        bits = (multiplier >> log) - 1
        cluster = code.context_map[node.context]
        words.append((1 << 33) | (cluster << 25) | (node.predictor << 21) | (log << 17) | (bits << 13)
                     | (node.offset & 0x1FFF))
    return words


def nbits_code(config, t):
    split = 1 << config.split_exponent
    if t < split:
        return 63
    in_token = config.msb_in_token + config.lsb_in_token
    return min(62, config.split_exponent - in_token + ((t - split) >> in_token))


def prefix_words(code):
    """Prefix clusters as the entropy unit lays them out: per-length records, then sorted symbols."""
    words = []
    for cluster, table in enumerate(code.prefix_codes):
        base_address = cluster << 6
        single = (0, 0) in table
        lengths = {}
        if single:
            order = [table[(0, 0)]]
        else:
            for (length, _), symbol in table.items():
                lengths[symbol] = length
            order = [symbol for _, symbol in sorted((lengths[s], s) for s in lengths)]
        count = [0] * 16
        for length in lengths.values():
            count[length] += 1
        first = [0] * 16
        limit = [0] * 16
        base = [0] * 16
        shorter = 0
        for length in range(1, 16):
            if length > 1:
                first[length] = (first[length - 1] + count[length - 1]) << 1
            limit[length] = first[length] + count[length]
            base[length] = shorter
            shorter += count[length]

        def record(length):
            unused = (1 << length) - limit[length]
            return min(unused, 63) | (((base[length] - first[length]) % 64) << 6)

        groups = [(4, 8, 12), (1, 2, 3), (5, 6, 7), (9, 10, 11), (13, 14, 15)]
        for entry, group in enumerate(groups):
            word = record(group[0]) | record(group[1]) << 12 | record(group[2]) << 24
            if entry == 0 and single:
                word |= 1 << 36
            words.append((base_address + entry, word))
        slots = {}
        config = code.configs[cluster]
        for k, token in enumerate(order):
            length_symbol = code.lz77 and token >= code.min_symbol
            if length_symbol:
                value_code = nbits_code(code.length_config, token - code.min_symbol)
            else:
                value_code = nbits_code(config, token)
            slot = token | int(length_symbol) << 6 | value_code << 7 | nbits_code(config, token) << 13
            slots[32 + (k >> 1)] = slots.get(32 + (k >> 1), 0) | slot << (19 * (k & 1))
        for entry, word in sorted(slots.items()):
            words.append((base_address + entry, word))
    return words


def table_words(code):
    if code.prefix:
        return prefix_words(code)
    size = 1 << code.log_alpha_size
    words = []
    for cluster, (cutoff, symbols, offsets) in enumerate(code.tables):
        counts = list(code.counts[cluster]) + [0] * size
        for i in range(size):
            packed = (symbols[i] << (13 - code.log_alpha_size)) | cutoff[i]
            words.append(((cluster << code.log_alpha_size) + i,
                          packed | ((offsets[i] % 4096) << 13) | (counts[i] << 25)))
    return words


def config_words(code):
    def config(c):
        return c.split_exponent | c.msb_in_token << 4 | c.lsb_in_token << 8
    words = [(c, config(cfg)) for c, cfg in enumerate(code.configs)]
    distance_cluster = code.context_map[-1] if code.lz77 else 0
    words.append((0x20, (0 if code.prefix else code.log_alpha_size) | int(code.prefix) << 4
                  | int(code.lz77) << 5 | distance_cluster << 8))
    if code.lz77:
        words.append((0x21, code.min_symbol))
        words.append((0x22, code.min_length))
        words.append((0x23, config(code.length_config)))
    return words


def lane_beats(result):
    """Beats the lane sends for one stream, before the merge unit's expansion."""
    beats = []
    for channel, index, samples in result.channels:
        if channel.global_palette_meta or not samples:
            continue
        tags = m.user_bits(result.group, index, channel.meta, result.global_section, channel.kind,
                           channel.parameter)
        for start in range(0, len(samples), 8):
            chunk = samples[start:start + 8]
            data = 0
            high = 0
            for k, sample in enumerate(chunk):
                data |= (sample & 0xFFFF) << (16 * k)
                high |= ((sample >> 16) & 1) << k
            beats.append((int(start + 8 >= len(samples)), m.keep_bits(range(len(chunk))), tags | high << 32, data))
    end_user = result.group | int(result.global_section) << 21 | int(result.reason != 0) << 30 | 1 << 31
    beats.append((1, 0x0001, end_user, result.reason))
    return beats


def section_beats(kind, group, data):
    beats = [(1, 0, 0xFFFF, kind | group << 16)]
    for start in range(0, len(data), 16):
        chunk = data[start:start + 16]
        word = int.from_bytes(chunk, "little")
        keep = (1 << len(chunk)) - 1
        beats.append((0, int(start + 16 >= len(data)), keep, word))
    return beats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="groups")
    parser.add_argument("--from-case", help="take the sections of a case folder (tests/cases) instead, all on one lane")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    if args.from_case:
        writes, model_sections, _, _, _ = m.read_case(args.from_case)
        frame = m.frame_from_config(writes)
        sections = [(0, s.kind, s.group, s.data) for s in model_sections]
        model_sections = [m.Section(0, s.kind, s.group, s.data) for s in model_sections]
    else:
        spec = make_spec(args.case, rng)
        frame = spec.frame
        sections, _ = w.write_frame(spec)
        model_sections = [m.Section(0, kind, group, data) for _, kind, group, data in sections]
    streams, flags, state = m.run_pass(frame, model_sections)
    try:
        nodes, code, skip_bits = setup_results(sections[0][3])
        setup_reason = 0
        broadcast = [(0, addr, word) for addr, word in enumerate(tree_words(nodes, code))]
        broadcast += [(1, addr, word) for addr, word in table_words(code)]
        broadcast += [(2, addr, word) for addr, word in config_words(code)]
    except m.Fault as fault:
        setup_reason = fault.reason
        skip_bits = 0
        broadcast = []

    beats = []
    for _, kind, group, data in sections:
        beats += section_beats(kind, group, data)
    expect = []
    for result, _ in streams:
        expect += lane_beats(result)
    palette = []
    for component in range(state.global_num_c):
        for colour in sorted(state.palette):
            palette.append((colour, component, state.palette[colour][component]))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "counts.hex"), "w") as f:
        for value in (len(broadcast), len(beats), len(expect), len(flags), skip_bits, len(palette),
                      frame.width | frame.height << 16, frame.channels | int(frame.group_dim == 256) << 4,
                      setup_reason):
            f.write(f"{value:08x}\n")
    with open(os.path.join(args.out, "broadcast.hex"), "w") as f:
        for kind, addr, word in broadcast:
            f.write(f"{kind << 50 | addr << 39 | word:014x}\n")
    with open(os.path.join(args.out, "input.hex"), "w") as f:
        for desc, last, keep, data in beats:
            f.write(f"{desc << 145 | last << 144 | keep << 128 | data:037x}\n")
    with open(os.path.join(args.out, "expect.hex"), "w") as f:
        for beat in expect:
            f.write(f"{m.beat_word(beat):047x}\n")
    with open(os.path.join(args.out, "flags.hex"), "w") as f:
        for flag in flags:
            f.write(f"{m.flag_word(flag):08x}\n")
    with open(os.path.join(args.out, "palette.hex"), "w") as f:
        for colour, component, value in palette:
            f.write(f"{colour << 18 | component << 16 | value:05x}\n")
    samples = sum(len(s) for result, _ in streams for _, _, s in result.channels)
    print(f"{args.from_case or args.case}: {len(sections)} sections, {samples} samples, {len(expect)} beats, "
          f"{len(flags)} flags, stream 0 at bit {skip_bits}")


if __name__ == "__main__":
    main()
