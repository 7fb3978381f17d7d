"""Checks of the reference model, the stream writer and the generated cases."""

import filecmp
import os
import random
import shutil
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import edec_model as m  # noqa: E402
import gen_cases  # noqa: E402
import jxl_writer as w  # noqa: E402

CASES = gen_cases.CASES
CASE_NAMES = sorted(os.listdir(CASES)) if os.path.isdir(CASES) else []


def written_by(name):
    with open(os.path.join(CASES, name, "counts.hex")) as handle:
        return handle.readline().split()[3].rstrip(",")


# The cases of model/gen_libjxl_cases.py come from the reference encoder and are checked in test_libjxl.py.
OWN_CASES = [name for name in CASE_NAMES if written_by(name) == gen_cases.GENERATOR]
REQUIRED = [
    "workload", "group256", "rans_l5", "rans_l6", "rans_l7", "rans_l8", "table_over", "prefix", "lz77",
    "predictors", "coded_tree", "global_palette", "global_only", "local_transforms", "window_value",
    "small_mixed", "prefix_long", "wide_tokens", "global_only_group", "flag_14_rle_after_omit",
    "flag_12_global_cut_dequant", "flag_12_global_cut_prefix", "flag_13_many_groups", "flag_06_table_16x256",
    "flag_14_long_rle", "flag_14_repeat_overfull", "flag_12_long_second_cluster", "flag_12_header_cut",
] + [f"flag_{n:02d}" for n in range(1, 15)]


def test_every_required_case_exists():
    for name in REQUIRED:
        assert any(case == name or case.startswith(name + "_") for case in CASE_NAMES), name


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_matches_model(name):
    assert m.check_case(os.path.join(CASES, name)) == []


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    # generation itself asserts that the model gives back every unflagged stream the writer wrote
    root = tmp_path_factory.mktemp("cases")
    gen_cases.generate(str(root))
    return str(root)


def test_regeneration_round_trips_and_is_identical(regenerated):
    fresh = sorted(os.listdir(regenerated))
    assert fresh == OWN_CASES
    for name in fresh:
        files = sorted(os.listdir(os.path.join(regenerated, name)))
        assert files == sorted(os.listdir(os.path.join(CASES, name))), name
        match, mismatch, errors = filecmp.cmpfiles(os.path.join(regenerated, name), os.path.join(CASES, name),
                                                   files, shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch + errors}"


def test_flag_reasons_in_case_names():
    for name in CASE_NAMES:
        if not name.startswith("flag_"):
            continue
        reason = int(name[5:7])
        _, _, _, flags, _ = m.read_case(os.path.join(CASES, name))
        assert reason in {(word >> 16) & 0xFF for word in flags}, name


def test_corrupted_case_is_caught(tmp_path):
    folder = tmp_path / "small_mixed"
    shutil.copytree(os.path.join(CASES, "small_mixed"), folder)
    lines = (folder / "expect.hex").read_text().splitlines()
    lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
    (folder / "expect.hex").write_text("\n".join(lines) + "\n")
    assert m.check_case(str(folder))


def test_alias_table_example():
    table = m.build_alias_table([4000, 96], 5)
    assert m.alias_lookup(table, 5, 64) == (0, 64)
    assert m.alias_lookup(table, 5, 200) == (1, 72)
    assert m.alias_lookup(table, 5, 240) == (0, 144)
    seen = {}
    for position in range(4096):
        symbol, slot = m.alias_lookup(table, 5, position)
        seen.setdefault(symbol, set()).add(slot)
    assert seen == {0: set(range(4000)), 1: set(range(96))}


@pytest.mark.parametrize("log_alpha_size", [5, 6, 7, 8])
def test_alias_tables_are_bijective(log_alpha_size):
    rng = random.Random(log_alpha_size)
    for _ in range(20):
        size = rng.randint(2, (1 << log_alpha_size) - 1)
        counts = w.normalize([rng.randint(0, 50) for _ in range(size)] + [1], log_alpha_size)
        table = m.build_alias_table(counts, log_alpha_size)
        slots = {}
        for position in range(4096):
            symbol, slot = m.alias_lookup(table, log_alpha_size, position)
            slots.setdefault(symbol, set()).add(slot)
        for symbol, count in enumerate(counts):
            assert slots.get(symbol, set()) == set(range(count))


def test_hybrid_integers_round_trip():
    rng = random.Random(5)
    for config in [(4, 2, 0), (2, 0, 0), (0, 0, 0), (4, 1, 1), (8, 0, 0), (3, 1, 2)]:
        for value in [0, 1, 2, 3, 15, 16, 17, 255, 65535, 65536] + [rng.randrange(1 << 20) for _ in range(50)]:
            token, nbits, bits = w.hybrid_encode(config, value)
            writer = w.BitWriter()
            writer.write(bits, nbits)
            reader = m.BitReader(writer.bytes())
            assert m.hybrid_value(reader, m.HybridConfig(*config), token) == value


def test_rounding_toward_zero():
    assert m.predict(3, -3, 0, 0, 0, 0, 0, 0) == -1
    assert m.predict(13, 0, -1, 0, 0, 0, 0, 0) == 0
    assert m.predict(13, -4, -1, 0, 0, 0, 0, 0) == -1


def test_truncated_section_flags_ended_early():
    reader = m.BitReader(bytes([0xFF]))
    reader.read(5)
    with pytest.raises(m.Fault) as fault:
        reader.read(4)
    assert fault.value.reason == m.REASON_ENDED_EARLY


@pytest.mark.parametrize("lengths", [
    [4] * 5 + [0] * 27 + [4] * 11,
    [1] + [0] * 70 + [2] + [3] * 2,
    [2, 0, 0, 2, 0, 0, 0, 2, 2],
    [6] * 64,
])
def test_prefix_code_lengths_round_trip(lengths):
    spec = w.CodeSpec(prefix=True, prefix_repeats=True)
    writer = w.BitWriter()
    used = {s: 1 for s, length in enumerate(lengths) if length}
    w.write_prefix_code(writer, len(lengths), lengths, used, True, spec)
    codes = m.read_prefix_code(m.BitReader(writer.bytes()), len(lengths))
    assert codes == {code: symbol for symbol, code in m.canonical_codes(lengths).items()}
