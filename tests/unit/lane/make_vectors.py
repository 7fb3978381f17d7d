#!/usr/bin/env python3
"""Writes sample-loop vectors for the lane testbench.

A random MA tree, random tokens and a channel list are run through a direct
model of ISO/IEC 18181-1 modular prediction (properties 0 to 14, predictors
0 to 13 without 6, edge rules of the reference decoder), and the tree, the
tokens, the channel list and the expected samples are written as hex files.
"""
import argparse
import os
import random


def trunc_div(a, b):
    q = abs(a) // b
    return q if a >= 0 else -q


def unpack_signed(v):
    return (v >> 1) if (v & 1) == 0 else -((v + 1) >> 1)


def predict(p, w, n, nw, ne, nn, ww, nee):
    if p == 0:
        return 0
    if p == 1:
        return w
    if p == 2:
        return n
    if p == 3:
        return trunc_div(w + n, 2)
    if p == 4:
        pa = abs(n - nw)
        pb = abs(w - nw)
        return w if pa < pb else n
    if p == 5:
        lo, hi = min(n, w), max(n, w)
        if nw > hi:
            return lo
        if nw < lo:
            return hi
        return n + w - nw
    if p == 7:
        return ne
    if p == 8:
        return nw
    if p == 9:
        return ww
    if p == 10:
        return trunc_div(w + nw, 2)
    if p == 11:
        return trunc_div(nw + n, 2)
    if p == 12:
        return trunc_div(n + ne, 2)
    if p == 13:
        return trunc_div(6 * n - 2 * nn + 7 * w + ww + nee + 3 * ne + 8, 16)
    raise ValueError(p)


def make_tree(rng, depth, balanced):
    """Breadth-first node list; every node is a dict."""
    nodes = [None]
    queue = [(0, 0)]
    while queue:
        index, level = queue.pop(0)
        leaf = level == depth or (not balanced and level > 0 and rng.random() < 0.3)
        if leaf:
            nodes[index] = dict(leaf=True, cluster=rng.randrange(32),
                                predictor=rng.choice([0, 1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 12, 13]),
                                mul_log=rng.choice([0, 0, 0, 1, 2]), mul_bits=rng.choice([0, 0, 0, 1, 2]),
                                offset=rng.choice([0, 0, 0, 1, -1, 5, -7]))
        else:
            prop = rng.randrange(15)
            split = rng.randrange(-40, 40) if prop not in (0, 1, 2, 3) else rng.randrange(0, 6)
            left = len(nodes)
            nodes.extend([None, None])
            nodes[index] = dict(leaf=False, property=prop, split=split, left=left)
            queue.append((left, level + 1))
            queue.append((left + 1, level + 1))
    return nodes


def node_word(node):
    if node['leaf']:
        return ((1 << 33) | (node['cluster'] << 25) | (node['predictor'] << 21) | (node['mul_log'] << 17)
                | (node['mul_bits'] << 13) | (node['offset'] & 0x1FFF))
    return (node['property'] << 29) | ((node['split'] & 0x1FFFFF) << 8) | node['left']


def decode(nodes, channels, stream_id, tokens):
    samples = []
    depths = []
    token_index = 0
    for number, (width, height) in channels:
        plane = [[0] * width for _ in range(height)]
        for y in range(height):
            previous_gradient = 0
            for x in range(width):
                row = plane[y]
                up = plane[y - 1] if y > 0 else None
                up2 = plane[y - 2] if y > 1 else None
                w = row[x - 1] if x else (up[x] if y else 0)
                n = up[x] if y else w
                nw = up[x - 1] if (x and y) else w
                ne = up[x + 1] if (x + 1 < width and y) else n
                ww = row[x - 2] if x > 1 else w
                nn = up2[x] if y > 1 else n
                nee = up[x + 2] if (x + 2 < width and y) else ne
                gradient = w + n - nw
                props = [number, stream_id, y, x, abs(n), abs(w), n, w, w - previous_gradient, gradient,
                         w - nw, nw - n, n - ne, n - nn, w - ww]
                previous_gradient = gradient
                index = 0
                depth = 1
                while not nodes[index]['leaf']:
                    node = nodes[index]
                    index = node['left'] if props[node['property']] > node['split'] else node['left'] + 1
                    depth += 1
                leaf = nodes[index]
                if token_index == len(tokens):
                    return samples, depths
                token = tokens[token_index]
                token_index += 1
                multiplier = (leaf['mul_bits'] + 1) << leaf['mul_log']
                value = unpack_signed(token) * multiplier + leaf['offset'] + predict(
                    leaf['predictor'], w, n, nw, ne, nn, ww, nee)
                if not -65536 <= value <= 65535:
                    raise OverflowError
                row[x] = value
                samples.append((value, leaf['cluster']))
                depths.append(depth)
    return samples, depths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    parser.add_argument('--shape', choices=['random', 'workload'], default='random')
    parser.add_argument('--fault-token', type=lambda text: int(text, 0), default=None,
                        help='replace a token in the middle by this value, which must flag reason 10')
    args = parser.parse_args()
    rng = random.Random(args.seed)

    if args.shape == 'workload':
        nodes = make_tree(rng, 3, True)
        channels = [(0, (256, 8)), (1, (256, 8)), (2, (256, 8))]
    else:
        nodes = make_tree(rng, rng.randrange(1, 6), False)
        sizes = [(1, 3), (2, 4), (3, 3), (5, 4), (7, 5), (256, 3), (17, 6), (4, 1)]
        rng.shuffle(sizes)
        channels = list(enumerate(sizes[:rng.randrange(3, 7)]))
    stream_id = rng.randrange(0, 2000)
    total = sum(w * h for _, (w, h) in channels)

    # draw tokens, redrawing a sample whose value leaves 17 bits
    while True:
        tokens = [rng.choice([rng.randrange(8), rng.randrange(64), rng.randrange(600)]) for _ in range(total)]
        try:
            samples, depths = decode(nodes, channels, stream_id, tokens)
            break
        except OverflowError:
            continue

    fault_index = len(tokens)
    if args.fault_token is not None:
        fault_index = rng.randrange(len(tokens) // 4, len(tokens) // 2)
        tokens[fault_index] = args.fault_token
        samples = samples[:fault_index]
        try:
            decode(nodes, channels, stream_id, tokens[:fault_index + 1] + [0] * total)
        except OverflowError:
            pass
        else:
            raise SystemExit('the fault token gives a sample in range')

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'tree.hex'), 'w') as f:
        for node in nodes:
            f.write('%09x\n' % node_word(node))
    with open(os.path.join(args.out, 'channels.hex'), 'w') as f:
        for number, (width, height) in channels:
            f.write('%08x\n' % ((number << 18) | (height << 9) | width))
    with open(os.path.join(args.out, 'tokens.hex'), 'w') as f:
        for token in tokens:
            f.write('%08x\n' % token)
    with open(os.path.join(args.out, 'expect.hex'), 'w') as f:
        for value, cluster in samples:
            f.write('%07x\n' % (((cluster & 31) << 17) | (value & 0x1FFFF)))
    with open(os.path.join(args.out, 'counts.hex'), 'w') as f:
        f.write('%08x\n%08x\n%08x\n%08x\n%08x\n' % (len(nodes), len(channels), len(samples), stream_id,
                                                     fault_index if args.fault_token is not None else 0xFFFFFFFF))
    cycles = sum(d + 7 for d in depths)
    print('nodes %d channels %d samples %d mean path %.2f bound %d cycles' % (
        len(nodes), len(channels), total, sum(depths) / len(depths), cycles))


if __name__ == '__main__':
    main()
