import argparse
import math
import pathlib
import sys
import tempfile
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import mauke_model as model  # noqa: E402
import vlc_tables  # noqa: E402
from mauke_model import Macroblock, Settings  # noqa: E402

CASES_DIR = model.ROOT / "tests" / "cases"
FILES = ("stim.hex", "expect.hex", "pictures.hex", "matrix.hex", "case.hex")

FLAT_MATRIX = (16,) * 64
UNIT_LUMA_MATRIX = (1,) * 64
HEAVY_CHROMA_MATRIX = (255,) * 64


@dataclass
class Picture:
    settings: Settings
    matrix_set: int
    macroblocks: list


@dataclass
class Design:
    picture: int
    index: int                   # macroblock within the picture
    dct_type: int                # path whose blocks carry the pairs
    scan: int
    pairs: list                  # (run, |level|) pairs of each of the eight blocks


@dataclass
class Case:
    matrices: list               # (luma weights, chroma weights) per set
    pictures: list
    designs: list = field(default_factory=list)


def macroblock(planes, qscale):
    return Macroblock(model.pack_samples(*planes), qscale)


def picture(settings, matrix_set, macroblocks, slice_starts=(0,), pic_last=True):
    for index, mb in enumerate(macroblocks):
        mb.pic_first = index == 0
        mb.slice_first = index in slice_starts
        mb.pic_last = pic_last and index == len(macroblocks) - 1
    return Picture(settings, matrix_set, macroblocks)


# CONTENT

def to_samples(values):
    return np.clip(np.floor(np.asarray(values, dtype=float) + 0.5), 0, 255).astype(np.int64)


def plane_grid(width):
    return np.mgrid[0:16, 0:width].astype(float)


def pattern_planes(function):
    """Luma and both chroma planes of one spatial pattern f(y, x)."""
    return tuple(to_samples(function(*plane_grid(width))) for width in (16, 8, 8))


def noise_planes(rng):
    return tuple(rng.integers(0, 256, size=(16, width)) for width in (16, 8, 8))


def smooth_plane(rng, width, mean, spread, noise):
    y, x = plane_grid(width)
    x = x * 16 / width
    slope_x, slope_y = rng.uniform(-spread, spread, size=2)
    bend = rng.uniform(-spread, spread) / 16
    values = (mean + slope_x * (x - 7.5) + slope_y * (y - 7.5)
              + bend * ((x - 7.5) ** 2 - (y - 7.5) ** 2) / 4
              + rng.normal(0, noise, size=y.shape))
    return to_samples(values)


def natural_planes(rng):
    return (
        smooth_plane(rng, 16, rng.uniform(60, 190), 5, 2.0),
        smooth_plane(rng, 8, rng.uniform(100, 156), 2, 1.0),
        smooth_plane(rng, 8, rng.uniform(100, 156), 2, 1.0),
    )


def interlaced_planes(rng):
    """An edge that moves between the two fields, so odd and even lines differ strongly."""
    dark, bright = rng.uniform(30, 80), rng.uniform(170, 230)
    edge = rng.uniform(3, 7)
    motion = rng.uniform(5, 8) * rng.choice([-1, 1])
    planes = []
    for width, scale in ((16, 1.0), (8, 0.5)):
        y, x = plane_grid(width)
        shift = np.where(y % 2 == 1, motion, 0.0) * scale
        step = 1 / (1 + np.exp(-(x - edge * scale - shift) * 1.5))
        values = dark + (bright - dark) * step + rng.normal(0, 1.5, size=y.shape)
        if width == 8:
            values = 128 + (values - 128) / 3
        planes.append(to_samples(values))
    return planes[0], planes[1], planes[1][:, ::-1].copy()


def basis_block(raster, amplitude):
    """A mid-grey block that holds one DCT basis function, so that F has one large term."""
    v, u = divmod(raster, 8)
    y, x = np.mgrid[0:8, 0:8]
    column = np.cos((2 * y + 1) * v * math.pi / 16)
    row = np.cos((2 * x + 1) * u * math.pi / 16)
    return to_samples(128 + amplitude * column * row)


def basis_planes(luma_positions, chroma_position, amplitude):
    """Frame blocks Y0..Y3 and the four chroma blocks each carry one basis function."""
    luma = np.zeros((16, 16), dtype=np.int64)
    for index, raster in enumerate(luma_positions):
        top, left = 8 * (index // 2), 8 * (index % 2)
        luma[top:top + 8, left:left + 8] = basis_block(raster, amplitude)
    chroma = np.vstack([basis_block(chroma_position, amplitude)] * 2)
    return luma, chroma, chroma.copy()


# DESIGNED BLOCKS

# With weights of 16 and a quantiser step of 4 the level is |F| / 4 rounded, so the rounding of
# the samples leaves every other term at level 0.
DESIGN_STEP = 4
DESIGN_SPREAD = 236
DESIGN_TRIES = 48
DESIGN_ROUNDS = 8

# past the tables: levels above each run's last entry, levels whose low six bits are those of a
# listed level (64, 65, 129), and runs from 32 (53 and 62 share their low five bits with 21 and 30)
ESCAPE_PAIRS = (
    (0, 41), (0, 64), (0, 65), (0, 129), (1, 19), (1, 65), (2, 6), (3, 5), (4, 4), (6, 4),
    (7, 3), (16, 3), (17, 2), (21, 2), (31, 2), (32, 1), (33, 1), (40, 3), (53, 1), (62, 1),
)


def table_pairs():
    return sorted({(run, level) for table in vlc_tables.TABLES
                   for run, levels in table.items() for level in levels})


def design_basis():
    basis = np.zeros((8, 8))
    for u in range(8):
        scale = 1 / math.sqrt(2) if u == 0 else 1.0
        basis[u] = scale / 2 * np.cos((2 * np.arange(8) + 1) * u * math.pi / 16)
    return basis


DESIGN_BASIS = design_basis()


def inverse_dct(coefs):
    return DESIGN_BASIS.T @ np.asarray(coefs, dtype=float).reshape(8, 8) @ DESIGN_BASIS


def pair_positions(pairs, scan):
    positions = []
    position = 0
    for run, _ in pairs:
        position += run + 1
        positions.append(scan[position])
    return positions


def signed_levels(pairs, scan, rng):
    """Levels in raster order with the signs that keep the block's sample spread lowest."""
    if sum(run + 1 for run, _ in pairs) > 63:
        return None
    positions = pair_positions(pairs, scan)
    shapes = np.zeros((len(pairs), 64))
    for row, (position, (_, level)) in enumerate(zip(positions, pairs)):
        unit = np.zeros(64)
        unit[position] = DESIGN_STEP * level
        shapes[row] = inverse_dct(unit).reshape(64)
    signs = np.vstack([np.ones(len(pairs)), rng.choice([-1, 1], size=(DESIGN_TRIES, len(pairs)))])
    ac = signs @ shapes
    spread = ac.max(axis=1) - ac.min(axis=1)
    best = int(spread.argmin())
    if spread[best] > DESIGN_SPREAD:
        return None
    levels = np.zeros(64, dtype=np.int64)
    for position, (_, level), sign in zip(positions, pairs, signs[best]):
        levels[position] = int(sign) * level
    return levels


def pack_pairs(pairs, scan, rng):
    """Pairs grouped into blocks, with their signed levels; larger levels first, so that they
    take the low positions."""
    blocks = []
    for pair in sorted(pairs, key=lambda pair: (-pair[1], -pair[0])):
        for block in blocks:
            levels = signed_levels(block[0] + [pair], scan, rng)
            if levels is not None:
                block[0].append(pair)
                block[1] = levels
                break
        else:
            levels = signed_levels([pair], scan, rng)
            if levels is None:
                raise ValueError(f"pair {pair} does not fit a block")
            blocks.append([[pair], levels])
    return blocks


def designed_block(levels, recips):
    """Samples whose levels at the design step are exactly the given AC levels."""
    target = DESIGN_STEP * levels.astype(float)
    target[0] = 0
    ac = inverse_dct(target)
    values = ac + 127.5 - (ac.max() + ac.min()) / 2
    for _ in range(DESIGN_ROUNDS):
        samples = to_samples(values)
        coefs = model.forward_dct(samples).reshape(64)
        found = model.quantize_block(coefs, recips, Settings(), DESIGN_STEP // 2)
        if (found[1:] == levels[1:]).all():
            return samples
        error = target - coefs
        error[0] = 0
        values = values + inverse_dct(error)
    raise ArithmeticError("designed block misses its levels")


def designed_planes(blocks, dct_type):
    """Planes whose path dct_type reads the eight blocks in coded order."""
    luma = np.zeros((16, 16), dtype=np.int64)
    cb = np.zeros((16, 8), dtype=np.int64)
    cr = np.zeros((16, 8), dtype=np.int64)
    if dct_type:
        top, bottom = slice(0, 16, 2), slice(1, 16, 2)
    else:
        top, bottom = slice(0, 8), slice(8, 16)
    luma[top, 0:8], luma[top, 8:16], luma[bottom, 0:8], luma[bottom, 8:16] = blocks[0:4]
    cb[top], cr[top], cb[bottom], cr[bottom] = blocks[4:8]
    return luma, cb, cr


def designed_macroblocks(pairs, scan_index, dct_type, rng):
    """Planes and block pairs of macroblocks whose path dct_type sees every pair once."""
    scan = model.SCANS[scan_index]
    recips = np.full(64, model.reciprocal(16))
    packed = pack_pairs(pairs, scan, rng)
    # spare blocks repeat the long runs
    spare = -len(packed) % 8
    packed += pack_pairs([pair for pair in pairs if pair[0] >= 17], scan, rng)[:spare]
    packed += [[[], None]] * (-len(packed) % 8)
    packed = [packed[index] for index in rng.permutation(len(packed))]
    macroblocks = []
    for first in range(0, len(packed), 8):
        blocks = []
        for group, levels in packed[first:first + 8]:
            if group:
                blocks.append(designed_block(levels, recips))
            else:
                blocks.append(np.full((8, 8), int(rng.integers(64, 192))))
        groups = [group for group, _ in packed[first:first + 8]]
        macroblocks.append((designed_planes(blocks, dct_type), groups))
    return macroblocks


# CASES

def workload_case():
    rng = np.random.default_rng(4201)
    settings = Settings(alternate_scan=0, intra_vlc_format=0, q_scale_type=1, intra_dc_precision=0)
    macroblocks = [macroblock(noise_planes(rng), 1) for _ in range(96)]
    return Case(
        matrices=[(model.DEFAULT_INTRA_MATRIX, model.DEFAULT_INTRA_MATRIX)],
        pictures=[picture(settings, 0, macroblocks, slice_starts=(0, 24, 48, 72))],
    )


def frame_wins(planes, settings, weights, code):
    """True when frame DCT costs less than field DCT under both scans, at a slice start."""
    recips = np.array([[model.reciprocal(w) for w in weights]] * 2)
    words = model.pack_samples(*planes)
    predictors = (1 << (7 + settings.intra_dc_precision),) * 3
    costs = [model.full_costs(model.run_path(words, field, settings, recips, code), predictors)
             for field in (False, True)]
    return all(costs[0][scan] < costs[1][scan] for scan in (0, 1))


def pictures_case():
    rng = np.random.default_rng(4202)
    plan = [
        (Settings(0, 0, 0, 0), 0, (0, 6), False),
        (Settings(1, 1, 1, 1, frame_pred_frame_dct=1), 0, (0, 4, 8), True),
        (Settings(1, 0, 1, 2), 1, (0, 7), True),
        (Settings(0, 1, 0, 3, frame_pred_frame_dct=1), 1, (0, 5), True),
    ]
    interlaced = ({2, 5, 9}, {1, 6, 7, 11}, {3, 4, 10}, {0, 8, 9})

    codes = list(rng.permutation(np.arange(1, 32))) + list(rng.integers(1, 32, size=17))
    codes[40] = 0

    pictures = []
    for number, (settings, matrix_set, slice_starts, pic_last) in enumerate(plan):
        macroblocks = []
        for index in range(12):
            planes = interlaced_planes(rng) if index in interlaced[number] else natural_planes(rng)
            macroblocks.append(macroblock(planes, int(codes[12 * number + index])))
        pictures.append(picture(settings, matrix_set, macroblocks, slice_starts, pic_last))

    # One macroblock that codes the same with frame_pred_frame_dct set or clear, so that a
    # settings write racing its admission changes ACTIVE_SETTINGS alone.
    settings = Settings(0, 0, 1, 1)
    code = 6
    planes = natural_planes(rng)
    while not frame_wins(planes, settings, FLAT_MATRIX, code):
        planes = natural_planes(rng)
    pictures.append(picture(settings, 1, [macroblock(planes, code)]))

    # A second one-macroblock picture with the same settings and reciprocals, which alternates with
    # picture 4 at full rate while the host reads the totals. Its totals differ in both low words.
    pictures.append(picture(settings, 1, [macroblock(interlaced_planes(rng), 3)]))

    return Case(
        matrices=[(model.DEFAULT_INTRA_MATRIX, model.DEFAULT_INTRA_MATRIX),
                  (FLAT_MATRIX, FLAT_MATRIX)],
        pictures=pictures,
    )


def extremes_case():
    rng = np.random.default_rng(4203)
    zigzag, alternate = model.ZIGZAG, model.ALTERNATE

    flat = lambda value: pattern_planes(lambda y, x: np.full_like(x, value))  # noqa: E731
    checker = pattern_planes(lambda y, x: 255 * ((x + y) % 2))
    checker_wide = pattern_planes(lambda y, x: 255 * ((x // 4 + y // 4) % 2))
    columns = pattern_planes(lambda y, x: 255 * (x % 2))
    columns_wide = pattern_planes(lambda y, x: 255 * ((x // 2) % 2))
    lines = pattern_planes(lambda y, x: 255 * (y % 2))
    lines_wide = pattern_planes(lambda y, x: 255 * ((y // 2) % 2))

    # isolated terms just before and just past the 31-zero run limit of each scan
    run_limit = basis_planes((zigzag[32], zigzag[33], alternate[32], alternate[33]), 63, 110)
    far_terms = basis_planes((63, 62, 55, 7), 56, 120)

    unit = [
        (flat(0), 1), (flat(255), 1), (checker, 1), (columns, 1),
        (lines, 1), (noise_planes(rng), 1), (noise_planes(rng), 31), (checker, 31),
        (lines_wide, 1), (columns_wide, 1), (checker_wide, 1), (flat(128), 31),
    ]
    coarse_linear = [
        (run_limit, 31), (far_terms, 31), (flat(128), 31), (flat(128), 1),
        (flat(64), 1), (flat(200), 31), (lines, 31), (checker, 1),
        (noise_planes(rng), 1), (noise_planes(rng), 31), (columns_wide, 31), (lines_wide, 1),
    ]
    coarse_nonlinear = [
        (run_limit, 16), (far_terms, 20), (checker, 31), (noise_planes(rng), 31),
        (flat(0), 31), (flat(0), 1), (flat(255), 1), (noise_planes(rng), 1),
        (lines, 1), (columns, 31), (checker_wide, 31), (flat(255), 31),
    ]

    def build(entries):
        return [macroblock(planes, code) for planes, code in entries]

    pictures = [
        picture(Settings(0, 1, 1, 3), 0, build(unit), (0, 6)),
        picture(Settings(1, 0, 0, 0), 1, build(coarse_linear), (0, 3)),
        picture(Settings(0, 0, 1, 2), 1, build(coarse_nonlinear), (0, 9)),
    ]

    # every run-level pair of both tables, and escapes, in each path under the picture's scan;
    # linear code 2 and non-linear code 4 are both a step of 4
    designs = []
    design_rng = np.random.default_rng(4205)
    pairs = table_pairs() + list(ESCAPE_PAIRS)
    for settings, code in ((Settings(1, 0, 0, 0), 2), (Settings(1, 1, 1, 1), 4),
                           (Settings(0, 0, 1, 2), 4), (Settings(0, 1, 0, 3), 2)):
        scan = settings.alternate_scan
        paths = [designed_macroblocks(pairs, scan, dct_type, design_rng) for dct_type in (0, 1)]
        macroblocks = []
        for couple in zip(*paths):
            for dct_type, (planes, groups) in enumerate(couple):
                designs.append(Design(len(pictures), len(macroblocks), dct_type, scan, groups))
                macroblocks.append(macroblock(planes, code))
        pictures.append(picture(settings, 2, macroblocks, (0, len(macroblocks) // 2)))

    return Case(
        matrices=[(UNIT_LUMA_MATRIX, HEAVY_CHROMA_MATRIX),
                  (model.DEFAULT_INTRA_MATRIX, model.DEFAULT_INTRA_MATRIX),
                  (FLAT_MATRIX, FLAT_MATRIX)],
        pictures=pictures,
        designs=designs,
    )


def stop_last_case():
    rng = np.random.default_rng(4204)
    pictures = []
    for settings in (Settings(0, 0, 0, 1), Settings(1, 1, 0, 0)):
        macroblocks = [
            macroblock(interlaced_planes(rng) if index == 2 else natural_planes(rng),
                       int(rng.integers(1, 32)))
            for index in range(6)
        ]
        pictures.append(picture(settings, 0, macroblocks, (0, 3)))
    return Case(
        matrices=[(model.DEFAULT_INTRA_MATRIX, model.DEFAULT_INTRA_MATRIX)],
        pictures=pictures,
    )


CASES = {
    "workload": workload_case,
    "pictures": pictures_case,
    "extremes": extremes_case,
    "stop_last": stop_last_case,
}


# MODEL RUN

def run_case(case, row_bits=None):
    block = model.MaukeDct(row_bits=model.ROW_BITS if row_bits is None else row_bits)
    for pic in case.pictures:
        luma, chroma = case.matrices[pic.matrix_set]
        block.load_matrix([model.reciprocal(w) for w in luma],
                          [model.reciprocal(w) for w in chroma], pic.matrix_set)
        block.next_settings = pic.settings
        for mb in pic.macroblocks:
            block.push(mb)
    block.drain()
    return block


def case_statistics(block):
    stats = {"frame": 0, "field": 0, "ties": 0, "forced": 0, "run_escapes": 0, "level_escapes": 0,
             "run_31": 0, "eob_only": 0, "clipped": 0}
    for result in block.results:
        stats["field" if result.dct_type else "frame"] += 1
        scan_index = result.settings.alternate_scan
        stats["ties"] += result.frame_cost[scan_index] == result.field_cost[scan_index]
        stats["forced"] += bool(result.settings.frame_pred_frame_dct
                                and result.field_cost[scan_index] < result.frame_cost[scan_index])
        chosen = result.chosen
        stats["clipped"] += int((np.abs(chosen.levels[:, 1:]) == 2047).sum())
        for levels in chosen.levels:
            stats["eob_only"] += not levels[1:].any()
            run = 0
            for position in model.SCANS[scan_index][1:]:
                level = int(levels[position])
                if level == 0:
                    run += 1
                    continue
                if run >= model.RUN_ESCAPE:
                    stats["run_escapes"] += 1
                elif run == 31:
                    stats["run_31"] += 1
                elif model.vlc_tables.ac_bits(result.settings.intra_vlc_format, run, abs(level)) \
                        == model.vlc_tables.ESCAPE_BITS:
                    stats["level_escapes"] += 1
                run = 0
    return stats


# FILES

def hex_lines(values, digits):
    lines = [f"{value:0{digits}x}" for value in values]
    return "\n".join(lines + ["f" * digits]) + "\n"


def stim_values(case):
    for pic in case.pictures:
        for mb in pic.macroblocks:
            for index, data in enumerate(mb.words):
                value = data
                if index == 0:
                    value |= (mb.pic_last << 40 | mb.pic_first << 39 | mb.slice_first << 38
                              | 1 << 37 | mb.qscale << 32)
                yield value


def expect_values(block):
    for result in block.results:
        for beat in result.beats():
            yield (beat.pic_first << 40 | beat.slice_first << 39 | beat.mb_first << 38
                   | beat.qscale << 33 | beat.dct_type << 32 | beat.data)


def picture_values(block):
    for totals in block.pictures:
        yield (totals.settings.word << 88 | totals.matrix_set << 80 | totals.mbs << 64
               | totals.alternate << 32 | totals.zigzag)


def matrix_values(case):
    for luma, chroma in case.matrices:
        yield from (model.reciprocal(weight) for weight in luma)
        yield from (model.reciprocal(weight) for weight in chroma)


def write_case(name, folder):
    case = CASES[name]()
    block = run_case(case)
    folder.mkdir(parents=True, exist_ok=True)

    stim = list(stim_values(case))
    expect = list(expect_values(block))
    pictures = list(picture_values(block))
    counts = [len(stim), len(expect), len(pictures), len(case.matrices)]

    (folder / "stim.hex").write_text(hex_lines(stim, 11))
    (folder / "expect.hex").write_text(hex_lines(expect, 11))
    (folder / "pictures.hex").write_text(hex_lines(pictures, 24))
    (folder / "matrix.hex").write_text(hex_lines(matrix_values(case), 4))
    (folder / "case.hex").write_text(hex_lines(counts, 8))
    return block, counts


def write_all(root, quiet=False):
    for name in CASES:
        block, counts = write_case(name, root / name)
        if quiet:
            continue
        stats = case_statistics(block)
        print(f"{name}: {len(block.results)} macroblocks, {counts[0]} input beats, "
              f"{counts[1]} output beats, {counts[2]} pictures, {counts[3]} reciprocal sets")
        print("  " + ", ".join(f"{key} {value}" for key, value in stats.items()))
        for number, totals in enumerate(block.pictures):
            print(f"  picture {number}: settings {totals.settings.word:02x}, matrix set "
                  f"{totals.matrix_set}, {totals.mbs} macroblocks, zigzag {totals.zigzag}, "
                  f"alternate {totals.alternate}")


def check(root):
    with tempfile.TemporaryDirectory() as scratch:
        fresh = pathlib.Path(scratch)
        write_all(fresh, quiet=True)
        stale = []
        for name in CASES:
            for file in FILES:
                committed = root / name / file
                if not committed.exists() or committed.read_bytes() != (fresh / name / file).read_bytes():
                    stale.append(f"{name}/{file}")
    if stale:
        print("cases differ from the model: " + ", ".join(stale))
        return 1
    print(f"cases match the model ({len(CASES)} cases)")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="gen_cases.py")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare")
    parser.add_argument("--output", type=pathlib.Path, default=CASES_DIR)
    args = parser.parse_args(argv)
    if args.check:
        return check(args.output)
    write_all(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
