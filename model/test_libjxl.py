"""The reference model on files of the JPEG XL reference encoder (cjxl), decoded as firmware sends them."""

import contextlib
import filecmp
import os
import shutil
import subprocess
import sys
import tempfile
import warnings
from dataclasses import dataclass

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import edec_model as m  # noqa: E402
import gen_cases  # noqa: E402
import gen_libjxl_cases  # noqa: E402
import jxl_firmware as firmware  # noqa: E402
import jxl_images  # noqa: E402

IMAGES = {image.name: image for image in jxl_images.images()}
SMALL = [name for name, image in IMAGES.items() if image.width * image.height < 65536]
LARGE = [name for name, image in IMAGES.items() if image.width * image.height >= 65536]
RGB = [name for name in SMALL if IMAGES[name].channels == 3]
FEW_COLOURS = ["rgb_six_colours_48x32", "grey_four_levels_33x29", "rgb_twelve_colours_264x260"]
# Flags of the block's sizes, which the model can lift. The window's 16-bit values (reason 8) are fixed in
# the model, so a file may still stop there.
CAPACITY_REASONS = {m.REASON_TABLE_SIZE, m.REASON_DISTANCE, m.REASON_PREFIX_CODE, m.REASON_META_WIDTH}
FLAT = "-d 0 -m 1 -g 1 -X 0 -Y 0"


@dataclass
class Run:
    name: str
    options: str
    images: list
    expect: set           # "pass", flag reasons, or "refused"
    covers: str


RUNS = [
    # inside the subset
    Run("e2", f"{FLAT} -e 2", SMALL + LARGE, {"pass"},
        "fixed gradient tree on property 9, RCT and palette as the encoder chooses"),
    Run("e2_g128", "-d 0 -m 1 -g 0 -X 0 -Y 0 -e 2", LARGE + ["grey_smooth_280x36", "rgb_five_colours_260x20"],
        {"pass"}, "groups of 128"),
    Run("e2_rct", f"{FLAT} -e 2", ["rgb_noise_24x40", "rgb_ramp_64x48"], {"pass"},
        "fixed RCT types 1, 6, 10, 19, 33 and 41 (-C)"),
    Run("single_leaf", f"{FLAT} -e 4 -I 0 -C 0", ["grey_smooth_61x9", "rgb_ramp_64x48"], {"pass"},
        "no tree learning, one leaf with each fixed predictor 0 to 5 and 7 to 13 (-P)"),
    Run("palette", f"{FLAT} -e 2 --modular_palette_colors=256", FEW_COLOURS, {"pass"}, "global palettes"),
    Run("lz77", f"{FLAT} -e 4 -P 5 -E 0 --faster_decoding=3", SMALL, {"pass", m.REASON_DISTANCE, m.REASON_WINDOW_VALUE},
        "LZ77 (min_symbol 224); a distance may pass the window of 1,024, a 16-bit value its width"),
    Run("learned_tree", f"{FLAT} -e 7 -P 5 -E 0", SMALL + LARGE, {"pass", m.REASON_PROPERTY},
        "learned tree with the gradient predictor; the encoder may split on property 15"),
    # outside the subset
    Run("e1", "-d 0 -m 1 -g 1 -e 1", SMALL, {m.REASON_PREFIX_CODE, m.REASON_WINDOW_VALUE},
        "the fast lossless path: prefix codes of 257 symbols with LZ77"),
    Run("e3", f"{FLAT} -e 3", SMALL, {m.REASON_PROPERTY, m.REASON_SELF_CORRECTING},
        "fixed tree of the self-correcting predictor"),
    Run("p6", f"{FLAT} -e 7 -P 6 -E 0", SMALL, {m.REASON_PROPERTY, m.REASON_SELF_CORRECTING},
        "self-correcting predictor alone"),
    Run("mix", f"{FLAT} -e 7", SMALL, {"pass", m.REASON_PROPERTY, m.REASON_SELF_CORRECTING},
        "default predictor mix 14 (gradient and self-correcting)"),
    Run("squeeze", "-d 0 -m 1 -g 1 -e 7 -R 1", ["grey_smooth_61x9", "rgb_ramp_64x48"] + LARGE,
        {m.REASON_SQUEEZE, m.REASON_TABLE_SIZE},
        "squeeze (responsive); a large main code is flagged before the transform list"),
    Run("channel_palette", "-d 0 -m 1 -g 1 -e 2", RGB, {"pass", m.REASON_UNSUPPORTED},
        "default channel palettes (-X, -Y) next to RCT"),
    Run("previous_channels", f"{FLAT} -e 9 -E 3 -P 5", RGB, {"pass", m.REASON_PROPERTY},
        "properties of previous channels (-E 3)"),
    Run("lz77_far", f"{FLAT} -e 4 -P 5 -E 0 --faster_decoding=3", ["rgb_twelve_colours_264x260"],
        {m.REASON_DISTANCE}, "LZ77 distances beyond 1,024"),
    Run("encoder_default", "-d 0 -m 1", SMALL + LARGE,
        {"pass", "refused", m.REASON_PROPERTY, m.REASON_SELF_CORRECTING, m.REASON_UNSUPPORTED,
         m.REASON_TABLE_SIZE},
        "every choice left to the encoder (effort 7, group size chosen)"),
]

RCT_TYPES = [1, 6, 10, 19, 33, 41]
PREDICTORS = [0, 1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 12, 13]


def variants(run):
    """(label, extra options) of a run."""
    if run.name == "e2_rct":
        return [(f"C{t}", f"-C {t}") for t in RCT_TYPES]
    if run.name == "single_leaf":
        return [(f"P{p}", f"-P {p}") for p in PREDICTORS]
    return [("", "")]


def cases():
    for run in RUNS:
        for label, extra in variants(run):
            for image in run.images:
                yield run, label, extra, image


def case_id(run, label, image):
    return f"{run.name}{'_' + label if label else ''}-{image}"


def cjxl_version():
    if not shutil.which("cjxl"):
        return None
    text = subprocess.run(["cjxl", "--version"], capture_output=True, text=True).stdout
    return text.splitlines()[0] if text else "cjxl"


def encode(folder, run, extra, image):
    source = IMAGES[image]
    path = os.path.join(folder, image + (".pgm" if source.channels == 1 else ".ppm"))
    if not os.path.exists(path):
        jxl_images.write_pnm(source, path)
    target = os.path.join(folder, f"{run.name}{extra.replace(' ', '')}-{image}.jxl")
    command = ["cjxl", path, target, "--quiet", "--num_threads=0"] + f"{run.options} {extra}".split()
    subprocess.run(command, check=True, capture_output=True)
    with open(target, "rb") as handle:
        return handle.read(), " ".join(command[4:])


@contextlib.contextmanager
def limits_lifted():
    names = ["PREFIX_ENTRIES", "WINDOW_VALUES", "MAX_CLUSTERS", "TABLE_ENTRIES", "PALETTE_COLOURS"]
    saved = {name: getattr(m, name) for name in names}
    m.PREFIX_ENTRIES, m.WINDOW_VALUES, m.MAX_CLUSTERS = 1 << 15, 1 << 20, 256
    m.TABLE_ENTRIES, m.PALETTE_COLOURS = 1 << 24, 1 << 16
    try:
        yield
    finally:
        for name, value in saved.items():
            setattr(m, name, value)


def judge(run, outcome, lifted):
    """Problems with one result: an empty list is a pass of the test."""
    problems = []
    if outcome.status == "mismatch":
        problems.append(f"mismatch: {outcome.detail}")
    elif outcome.status == "pass" and "pass" not in run.expect:
        problems.append("passed where a flag was expected")
    elif outcome.status == "refused" and "refused" not in run.expect:
        problems.append(f"refused by firmware: {outcome.detail}")
    elif outcome.status == "flagged":
        # Groups of a pass whose global section was flagged report reason 13 as well.
        unexpected = set(outcome.reasons) - run.expect - {m.REASON_PASS_FAILED}
        if outcome.reasons == [m.REASON_PASS_FAILED]:
            unexpected = {m.REASON_PASS_FAILED}
        if unexpected:
            problems.append(f"flagged with reasons {sorted(unexpected)}: {outcome.detail}")
    if lifted is not None and lifted.status != "pass":
        # Lifting the limits may uncover a later flag of the run's own, which is fine.
        later = set(lifted.reasons) - {m.REASON_PASS_FAILED}
        if lifted.status != "flagged" or later & CAPACITY_REASONS or not later <= run.expect:
            problems.append(f"with the limits lifted: {lifted.status} {lifted.detail}")
    return problems


def check(folder, run, extra, image):
    data, options = encode(folder, run, extra, image)
    outcome = firmware.check_file(data, IMAGES[image].planes)
    lifted = None
    if outcome.status == "flagged" and set(outcome.reasons) & CAPACITY_REASONS and \
            set(outcome.reasons) <= CAPACITY_REASONS | {m.REASON_PASS_FAILED}:
        with limits_lifted():
            lifted = firmware.check_file(data, IMAGES[image].planes)
    return options, outcome, lifted, judge(run, outcome, lifted)


@pytest.fixture(scope="module")
def folder():
    path = tempfile.mkdtemp(prefix="libjxl_")
    yield path
    shutil.rmtree(path, ignore_errors=True)


def test_encoder_is_installed():
    assert cjxl_version(), "cjxl (Debian's libjxl-tools) is not installed"


@pytest.mark.parametrize("run, label, extra, image",
                         [pytest.param(*c, id=case_id(c[0], c[1], c[3])) for c in cases()])
def test_libjxl_file(folder, run, label, extra, image):
    _, outcome, _, problems = check(folder, run, extra, image)
    assert not problems, problems


def test_changed_pixel_is_a_mismatch(folder):
    run = RUNS[0]
    data, _ = encode(folder, run, "", "rgb_ramp_64x48")
    planes = [[list(row) for row in plane] for plane in IMAGES["rgb_ramp_64x48"].planes]
    planes[2][40][17] ^= 1
    outcome = firmware.check_file(data, planes)
    assert outcome.status == "mismatch" and "channel 2 (17, 40)" in outcome.detail


def test_damaged_group_does_not_pass(folder):
    run = RUNS[0]
    data, _ = encode(folder, run, "", "grey_smooth_300x270")
    parsed = firmware.parse(data)
    start = parsed.header_bytes + parsed.toc[0] + parsed.toc[1] + parsed.toc[2] + 40
    damaged = data[:start] + bytes([data[start] ^ 0x10]) + data[start + 1:]
    assert firmware.check_file(damaged, IMAGES["grey_smooth_300x270"].planes).status != "pass"


# Cases whose stream the encoder was seen to write differently on two machines with the same cjxl
# version. jxl_flag_prefix is encoded at effort 1, the encoder's fast lossless path: the machine that
# wrote the committed case gave a global section of 475 bytes, a later machine 459. For these the
# stream files (input.hex, its count in counts.hex, and case.txt, which gives the sizes) may differ,
# but the register writes, the expected samples and the flags, which the model computes from the
# fresh stream, must equal the committed ones, and the difference is reported as a warning.
HOST_DEPENDENT = {"jxl_flag_prefix": {"input.hex", "counts.hex", "case.txt"}}


def test_cases_regenerate_identically(tmp_path):
    assert gen_libjxl_cases.encoder_version() == gen_libjxl_cases.ENCODER, "another cjxl version"
    written = gen_libjxl_cases.generate(str(tmp_path))
    committed = sorted(n for n in os.listdir(gen_cases.CASES) if n.startswith("jxl_"))
    assert sorted(written) == committed
    for name in written:
        files = sorted(os.listdir(tmp_path / name))
        assert files == sorted(os.listdir(os.path.join(gen_cases.CASES, name))), name
        _, mismatch, errors = filecmp.cmpfiles(tmp_path / name, os.path.join(gen_cases.CASES, name), files,
                                               shallow=False)
        allowed = HOST_DEPENDENT.get(name, set())
        assert not errors and not set(mismatch) - allowed, f"{name}: {mismatch + errors}"
        if mismatch:
            warnings.warn(f"{name}: this machine's encoder wrote another stream ({', '.join(mismatch)}); "
                          f"the register writes, expected samples and flags are equal to the committed case")


def table():
    folder = tempfile.mkdtemp(prefix="libjxl_")
    print(cjxl_version())
    failures = 0
    try:
        for run, label, extra, image in cases():
            options, outcome, lifted, problems = check(folder, run, extra, image)
            result = outcome.status
            if outcome.reasons:
                result += " " + ",".join(str(r) for r in outcome.reasons)
            if lifted is not None:
                result += f" (lifted: {lifted.status})"
            if outcome.status == "refused":
                result += f" ({outcome.detail})"
            verdict = "FAIL " + "; ".join(problems) if problems else "ok"
            failures += bool(problems)
            print(f"{case_id(run, label, image):52s} {result:28s} {verdict:6s} | {options} | {outcome.coding}")
    finally:
        shutil.rmtree(folder, ignore_errors=True)
    print(f"{failures} failing")
    return failures


if __name__ == "__main__":
    sys.exit(1 if table() else 0)
