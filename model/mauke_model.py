import argparse
import math
import pathlib
import re
import sys
import textwrap
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import vlc_tables  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "mauke_pkg.sv"
ACCURACY_DOC = ROOT / "doc" / "accuracy.rst"


# PACKAGE CONSTANTS

def package_row_bits(path=PACKAGE):
    text = pathlib.Path(path).read_text()
    match = re.search(r"localparam\s+int\s+ROW_BITS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no ROW_BITS localparam in {path}")
    return int(match.group(1))


def package_dct_coef(path=PACKAGE):
    text = pathlib.Path(path).read_text()
    start = text.index("DCT_COEF")
    body = text[start:text.index("};", start)]
    values = [int(sign + digits) for sign, digits in re.findall(r"(-?)\s*14'sd(\d+)", body)]
    if len(values) != 64:
        raise ValueError(f"DCT_COEF in {path} has {len(values)} entries, not 64")
    return np.array(values, dtype=np.int64).reshape(8, 8)


def formula_dct_coef():
    table = np.zeros((8, 8), dtype=np.int64)
    for u in range(8):
        scale = 1 / math.sqrt(2) if u == 0 else 1.0
        for x in range(8):
            table[u, x] = round(8192 * scale / 2 * math.cos((2 * x + 1) * u * math.pi / 16))
    return table


ROW_BITS = package_row_bits()
DCT_COEF = package_dct_coef()


# MPEG-2 TABLES

# raster position of each scan index
ZIGZAG = (
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63,
)
ALTERNATE = (
    0, 8, 16, 24, 1, 9, 2, 10, 17, 25, 32, 40, 48, 56, 57, 49,
    41, 33, 26, 18, 3, 11, 4, 12, 19, 27, 34, 42, 50, 58, 35, 43,
    51, 59, 20, 28, 5, 13, 6, 14, 21, 29, 36, 44, 52, 60, 37, 45,
    53, 61, 22, 30, 7, 15, 23, 31, 38, 46, 54, 62, 39, 47, 55, 63,
)
SCANS = (ZIGZAG, ALTERNATE)

NONLINEAR_SCALE = (
    1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 18, 20, 22,
    24, 28, 32, 36, 40, 44, 48, 52, 56, 64, 72, 80, 88, 96, 104, 112,
)

DEFAULT_INTRA_MATRIX = (
    8, 16, 19, 22, 26, 27, 29, 34,
    16, 16, 22, 24, 27, 29, 34, 37,
    19, 22, 26, 27, 29, 34, 34, 38,
    22, 22, 26, 27, 29, 34, 37, 40,
    22, 26, 27, 29, 32, 35, 40, 48,
    26, 27, 29, 32, 35, 40, 48, 58,
    26, 27, 29, 34, 38, 46, 56, 69,
    27, 29, 35, 38, 46, 56, 69, 83,
)

# coded block order Y0 Y1 Y2 Y3 Cb0 Cr0 Cb1 Cr1
BLOCK_COMPONENT = (0, 0, 0, 0, 1, 2, 1, 2)
FIRST_BLOCK = (0, 4, 5)
LAST_BLOCK = (3, 6, 7)
RUN_ESCAPE = 32

# registers that the totals read uses
REG_STATUS = 0x002
TOTAL_ADDRESSES = (0x008, 0x009, 0x00A, 0x00B, 0x00C)     # ZIGZAG_LO, _HI, ALT_LO, _HI, MBS
CONTROL_TOTALS_ARM = 0x0020
STATUS_DRAINED = 0x0001
STATUS_PARKED = 0x0200
STATUS_TOTALS_STABLE = 0x0400


# SETTINGS

@dataclass(frozen=True)
class Settings:
    alternate_scan: int = 0
    intra_vlc_format: int = 0
    q_scale_type: int = 0
    intra_dc_precision: int = 0
    frame_pred_frame_dct: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(word & 1, (word >> 1) & 1, (word >> 2) & 1, (word >> 3) & 3, (word >> 5) & 1)

    @property
    def word(self):
        return (self.alternate_scan | self.intra_vlc_format << 1 | self.q_scale_type << 2
                | self.intra_dc_precision << 3 | self.frame_pred_frame_dct << 5)


def reciprocal(weight):
    if not 1 <= weight <= 255:
        raise ValueError(f"matrix weight {weight} outside 1..255")
    return min((131072 + weight) // (2 * weight), 65535)


def quantiser_scale(settings, code):
    code = code or 1
    return NONLINEAR_SCALE[code - 1] if settings.q_scale_type else 2 * code


def scale_reciprocal(qs):
    return (131072 + qs) // (2 * qs)


# ARITHMETIC

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def forward_dct(samples, row_bits=None):
    """Integer F[..., v, u] of blocks s[..., y, x] as the two DCT stages compute it."""
    row_bits = ROW_BITS if row_bits is None else row_bits
    if not 13 <= row_bits <= 16:
        raise ValueError(f"ROW_BITS {row_bits} outside 13..16")
    frac = row_bits - 11
    samples = np.asarray(samples, dtype=np.int64)

    rows = rnd(samples @ DCT_COEF.T, 13 - frac)
    limit = 1 << (row_bits - 1)
    if rows.min(initial=0) < -limit or rows.max(initial=0) >= limit:
        raise ArithmeticError(f"row result outside {row_bits} bits")

    columns = rnd(DCT_COEF @ rows, 13 + frac)
    return np.clip(columns, -2048, 2047)


def reference_dct(samples):
    basis = np.zeros((8, 8))
    for u in range(8):
        scale = 1 / math.sqrt(2) if u == 0 else 1.0
        for x in range(8):
            basis[u, x] = scale / 2 * math.cos((2 * x + 1) * u * math.pi / 16)
    return basis @ np.asarray(samples, dtype=float) @ basis.T


def quantize_dc(coef, settings):
    shift = 3 - settings.intra_dc_precision
    level = rnd(int(coef), shift) if shift else int(coef)
    return min(max(level, 0), (1 << (8 + settings.intra_dc_precision)) - 1)


def quantize_block(coefs, recips, settings, code):
    """Levels in raster order of one block; recips are the 64 reciprocals of its component."""
    coefs = np.asarray(coefs, dtype=np.int64).reshape(64)
    recips = np.asarray(recips, dtype=np.int64).reshape(64)
    rq = scale_reciprocal(quantiser_scale(settings, code))

    magnitude = np.abs(coefs)
    product = (magnitude * recips) >> 6
    magnitude = np.minimum((product * rq + (1 << 21)) >> 22, 2047)
    levels = np.where(coefs < 0, -magnitude, magnitude)

    levels[0] = quantize_dc(coefs[0], settings)
    return levels


def block_ac_bits(levels, scan, vlc_format):
    bits = 0
    run = 0
    for position in scan[1:]:
        level = int(levels[position])
        if level == 0:
            run += 1
            continue
        if run >= RUN_ESCAPE:
            bits += vlc_tables.ESCAPE_BITS
        else:
            bits += vlc_tables.ac_bits(vlc_format, run, abs(level))
        run = 0
    return bits + vlc_tables.EOB_BITS[vlc_format]


def dc_bits(component, diff):
    return vlc_tables.dc_bits(component != 0, diff)


# MACROBLOCK BUFFER

def pack_samples(luma, cb, cr):
    """The 128 input words of a macroblock from 16x16 luma and 16x8 Cb and Cr samples."""
    words = []
    for plane, width in ((luma, 16), (cb, 8), (cr, 8)):
        plane = np.asarray(plane, dtype=np.int64)
        if plane.shape != (16, width) or plane.min() < 0 or plane.max() > 255:
            raise ValueError("macroblock samples must be 8-bit, 16x16 luma and 16x8 chroma")
        for line in range(16):
            for word in range(width // 4):
                quad = plane[line, 4 * word:4 * word + 4]
                words.append(int(quad[0] | quad[1] << 8 | quad[2] << 16 | quad[3] << 24))
    return words


def unpack_samples(words):
    data = np.asarray(words, dtype=np.int64)
    if data.shape != (128,):
        raise ValueError("a macroblock is 128 words")
    samples = (data[:, None] >> np.array([0, 8, 16, 24])) & 255
    luma = samples[0:64].reshape(16, 16)
    cb = samples[64:96].reshape(16, 8)
    cr = samples[96:128].reshape(16, 8)
    return luma, cb, cr


def path_blocks(words, field):
    """The eight sample blocks of one path in coded order."""
    luma, cb, cr = unpack_samples(words)
    if field:
        top, bottom = slice(0, 16, 2), slice(1, 16, 2)
    else:
        top, bottom = slice(0, 8), slice(8, 16)
    return [
        luma[top, 0:8], luma[top, 8:16], luma[bottom, 0:8], luma[bottom, 8:16],
        cb[top], cr[top], cb[bottom], cr[bottom],
    ]


# ONE PATH

@dataclass
class PathResult:
    coefs: np.ndarray            # 8 x 64, raster order
    levels: np.ndarray           # 8 x 64, raster order
    words: list                  # level buffer, 256 words
    cost: tuple                  # zigzag, alternate; AC, EOB and in-macroblock DC
    dc_first: tuple              # Y0, Cb0, Cr0
    dc_last: tuple               # Y3, Cb1, Cr1


def level_words(levels):
    words = []
    for block in levels:
        for pair in range(32):
            low = int(block[2 * pair]) & 0xFFFF
            high = int(block[2 * pair + 1]) & 0xFFFF
            words.append(low | high << 16)
    return words


# MEMORY ACCESSES
# The column DCT gives the coefficients of a block in column order, element e at raster position
# 8 * (e % 8) + e // 8. One reciprocal word holds the four positions that four elements in a row use.
def coefficient_position(element):
    return 8 * (element % 8) + element // 8


def reciprocal_word(component, position):
    """Word address and lane of a reciprocal in the reciprocal memory."""
    return (component << 4) | ((position >> 5) & 1) << 3 | (position & 7), (position >> 3) & 3


def memory_accesses():
    """Accesses of one path's memories for one macroblock, and of the read-out for the chosen path."""
    samples = 512
    return {
        "macroblock buffer writes": samples // 4,
        "macroblock buffer reads": samples // 4,
        "transpose writes": samples,
        "transpose reads": samples,
        "reciprocal reads": samples // 4,
        "level writes": samples // 2,
        "level reads": samples // 2,
    }


def run_path(words, field, settings, recips, code, row_bits=None):
    blocks = np.array(path_blocks(words, field))
    coefs = forward_dct(blocks, row_bits).reshape(8, 64)

    levels = np.array([
        quantize_block(coefs[b], recips[0 if BLOCK_COMPONENT[b] == 0 else 1], settings, code)
        for b in range(8)
    ])

    dc = [int(levels[b, 0]) for b in range(8)]
    inner_dc = (dc_bits(0, dc[1] - dc[0]) + dc_bits(0, dc[2] - dc[1]) + dc_bits(0, dc[3] - dc[2])
                + dc_bits(1, dc[6] - dc[4]) + dc_bits(2, dc[7] - dc[5]))
    cost = tuple(
        inner_dc + sum(block_ac_bits(levels[b], scan, settings.intra_vlc_format) for b in range(8))
        for scan in SCANS
    )

    return PathResult(
        coefs=coefs,
        levels=levels,
        words=level_words(levels),
        cost=cost,
        dc_first=tuple(dc[b] for b in FIRST_BLOCK),
        dc_last=tuple(dc[b] for b in LAST_BLOCK),
    )


def full_costs(path, predictors):
    dc = sum(dc_bits(c, path.dc_first[c] - predictors[c]) for c in range(3))
    return tuple(cost + dc for cost in path.cost)


# WHOLE BLOCK

@dataclass
class Macroblock:
    words: list
    qscale: int
    slice_first: bool = False
    pic_first: bool = False
    pic_last: bool = False


@dataclass(frozen=True)
class OutputBeat:
    pic_first: int
    slice_first: int
    mb_first: int
    qscale: int
    dct_type: int
    data: int


@dataclass
class MacroblockResult:
    macroblock: Macroblock
    settings: Settings
    frame: PathResult
    field: PathResult
    predictors: tuple            # before this macroblock
    frame_cost: tuple            # full costs, zigzag and alternate
    field_cost: tuple
    dct_type: int

    @property
    def chosen(self):
        return self.field if self.dct_type else self.frame

    def beats(self):
        mb = self.macroblock
        beats = []
        for index, data in enumerate(self.chosen.words):
            first = index == 0
            beats.append(OutputBeat(
                pic_first=int(first and mb.pic_first),
                slice_first=int(first and mb.slice_first),
                mb_first=int(first),
                qscale=mb.qscale if first else 0,
                dct_type=self.dct_type,
                data=data,
            ))
        return beats


@dataclass(frozen=True)
class PictureTotals:
    settings: Settings
    matrix_set: int
    mbs: int
    zigzag: int
    alternate: int

    @property
    def words(self):
        """The five TOTAL_* registers in address order."""
        return total_words(self.mbs, self.zigzag, self.alternate)


def total_words(mbs, zigzag, alternate):
    return (zigzag & 0xFFFF, zigzag >> 16, alternate & 0xFFFF, alternate >> 16, mbs)


@dataclass
class MaukeDct:
    """Host-visible state of the block, driven one admitted macroblock at a time."""
    row_bits: int = ROW_BITS
    next_settings: Settings = Settings()
    recips: np.ndarray = field(default_factory=lambda: np.zeros((2, 64), dtype=np.int64))
    matrix_set: int = 0
    bank: Settings = None
    bank_matrix_set: int = 0
    predictors: tuple = None
    running: list = field(default_factory=lambda: [0, 0, 0])
    pictures: list = field(default_factory=list)
    results: list = field(default_factory=list)
    totals: PictureTotals = None     # what TOTAL_* read; None after a core reset
    totals_stable: bool = False
    drained: bool = True

    def load_matrix(self, luma_recips, chroma_recips, matrix_set=0):
        self.recips = np.array([luma_recips, chroma_recips], dtype=np.int64)
        self.matrix_set = matrix_set

    def close_picture(self):
        mbs, zigzag, alternate = self.running
        if mbs:
            self.totals = PictureTotals(
                self.bank, self.bank_matrix_set, mbs & 0xFFFF, zigzag & 0xFFFFFFFF,
                alternate & 0xFFFFFFFF)
            self.pictures.append(self.totals)
            self.totals_stable = False
        self.running = [0, 0, 0]

    def push(self, mb):
        if mb.pic_first:
            self.close_picture()
            self.bank = self.next_settings
            self.bank_matrix_set = self.matrix_set
        if self.bank is None:
            raise ValueError("the stream must begin with a picture-start macroblock")
        settings = self.bank

        if mb.slice_first:
            self.predictors = (1 << (7 + settings.intra_dc_precision),) * 3
        if self.predictors is None:
            raise ValueError("the stream must begin with a slice-start macroblock")

        frame_path = run_path(mb.words, False, settings, self.recips, mb.qscale, self.row_bits)
        field_path = run_path(mb.words, True, settings, self.recips, mb.qscale, self.row_bits)
        frame_cost = full_costs(frame_path, self.predictors)
        field_cost = full_costs(field_path, self.predictors)

        # no field DCT in a frame_pred_frame_dct picture
        scan = settings.alternate_scan
        field_allowed = not settings.frame_pred_frame_dct
        dct_type = int(field_allowed and field_cost[scan] < frame_cost[scan])
        result = MacroblockResult(mb, settings, frame_path, field_path, self.predictors,
                                  frame_cost, field_cost, dct_type)
        self.predictors = result.chosen.dc_last

        self.running[0] += 1
        for index in (0, 1):
            cost = min(frame_cost[index], field_cost[index]) if field_allowed else frame_cost[index]
            self.running[1 + index] += cost
        if mb.pic_last:
            self.close_picture()

        self.results.append(result)
        return result

    # A stop that completes with a picture open closes it in the first drained cycle, so a STATUS
    # read in that cycle sees DRAINED before the load: enter_drained, then close_picture in the
    # cycle of the next access.
    def drain(self):
        self.enter_drained()
        self.close_picture()

    def enter_drained(self):
        self.drained = True

    def release(self):
        self.drained = False

    def core_reset(self):
        """A core reset alone: registers cleared, macroblocks in flight lost, reciprocals kept."""
        self.next_settings = Settings()
        self.bank = None
        self.predictors = None
        self.running = [0, 0, 0]
        self.totals = None
        self.totals_stable = False
        self.drained = True

    # REGISTERS
    # Only DRAINED, PARKED and TOTALS_STABLE of STATUS are followed. The input is parked whenever
    # the core is drained.
    def status(self):
        word = (STATUS_DRAINED | STATUS_PARKED) if self.drained else 0
        return word | (STATUS_TOTALS_STABLE if self.totals_stable else 0)

    def register(self, address):
        if address == REG_STATUS:
            return self.status()
        if address in TOTAL_ADDRESSES:
            words = self.totals.words if self.totals else (0,) * 5
            return words[TOTAL_ADDRESSES.index(address)]
        raise ValueError(f"register {address:#05x} is not modelled")

    # An access performed in the same cycle as other events: a read returns the value from before
    # them, and a load of the totals in the cycle of TOTALS_ARM leaves the flag clear.
    def read(self, address, same_cycle=()):
        value = self.register(address)
        for event in same_cycle:
            event(self)
        return value

    # The other CONTROL bits act on state that the model does not follow, and none of them touches
    # TOTALS_STABLE.
    def write_control(self, word, same_cycle=()):
        if word & CONTROL_TOTALS_ARM:
            self.totals_stable = True
        for event in same_cycle:
            event(self)


# HOST READ OF THE TOTALS
# One pass is the CONTROL write with TOTALS_ARM, the five TOTAL_* reads and the STATUS read. Events (picture ends, core resets) are placed by number: 2 i is the cycle of access i
# (0 the write, 6 the STATUS read), 2 i - 1 the time before it, and AFTER_READS the time after the
# STATUS read.
READ_ACCESSES = 7
AFTER_READS = 2 * READ_ACCESSES - 1


@dataclass(frozen=True)
class TotalsRead:
    words: tuple                 # TOTAL_* as read, in address order
    stable: bool                 # TOTALS_STABLE in the STATUS read that ends the pass


def totals_pass(block, events=None):
    events = events or {}

    def happen(place):
        for event in events.get(place, ()):
            event(block)

    words = []
    happen(-1)
    block.write_control(CONTROL_TOTALS_ARM, events.get(0, ()))
    for index, address in enumerate(TOTAL_ADDRESSES, start=1):
        happen(2 * index - 1)
        words.append(block.read(address, events.get(2 * index, ())))
    happen(2 * READ_ACCESSES - 3)
    status = block.read(REG_STATUS, events.get(2 * READ_ACCESSES - 2, ()))
    happen(AFTER_READS)
    return TotalsRead(tuple(words), bool(status & STATUS_TOTALS_STABLE))


def read_totals(block, passes):
    """The host's sequence: passes, each with its own events, until TOTALS_STABLE reads 1.
    Returns the accepted set and the number of passes it took."""
    for count, events in enumerate(passes, start=1):
        result = totals_pass(block, events)
        if result.stable:
            return result, count
    raise RuntimeError("TOTALS_STABLE still clear after the last pass")


# ACCURACY

def extreme_blocks():
    y, x = np.mgrid[0:8, 0:8]
    return np.array([
        np.zeros((8, 8)),
        np.full((8, 8), 255),
        255 * ((x + y) % 2),
        255 * ((x + y + 1) % 2),
        255 * (x % 2),
        255 * (y % 2),
        255 * ((x // 2) % 2),
        255 * ((y // 2) % 2),
    ], dtype=np.int64)


def accuracy_figures(row_bits, blocks, random_count):
    reference = reference_dct(blocks)
    rounded = np.floor(reference + 0.5)
    coefs = forward_dct(blocks, row_bits)

    to_rounded = coefs - rounded
    to_exact = coefs - reference
    random_error = to_rounded[:random_count].reshape(random_count, 64)
    return {
        "peak_rounded": int(np.abs(to_rounded).max()),
        "mse_rounded": float((to_rounded ** 2).mean()),
        "peak_exact": float(np.abs(to_exact).max()),
        "mse_exact": float((to_exact ** 2).mean()),
        "peak": int(np.abs(random_error).max()),
        "mse_worst": float((random_error ** 2).mean(axis=0).max()),
        "mse_overall": float((random_error ** 2).mean()),
        "mean_worst": float(np.abs(random_error.mean(axis=0)).max()),
        "mean_overall": float(random_error.mean()),
        "mse_worst_ac": float((random_error[:, 1:] ** 2).mean(axis=0).max()),
        "mean_worst_ac": float(np.abs(random_error[:, 1:].mean(axis=0)).max()),
    }


def rst_table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def spoken_list(items):
    items = list(items)
    if len(items) == 1:
        return items[0]
    return ", ".join(items[:-1]) + " and " + items[-1]


def accuracy_report(count=20000, seed=1180):
    rng = np.random.default_rng(seed)
    blocks = np.concatenate([rng.integers(0, 256, size=(count, 8, 8)), extreme_blocks()])
    figures = {bits: accuracy_figures(bits, blocks, count) for bits in (13, 14, 15, 16)}

    overall = rst_table(
        ["ROW_BITS", "peak, rounded", "MSE, rounded", "peak, exact", "MSE, exact"],
        [[str(bits), str(f["peak_rounded"]), f"{f['mse_rounded']:.5f}",
          f"{f['peak_exact']:.3f}", f"{f['mse_exact']:.4f}"] for bits, f in figures.items()])
    ieee = rst_table(
        ["ROW_BITS", "peak error", "worst MSE", "overall MSE", "worst mean", "overall mean"],
        [[str(bits), str(f["peak"]), f"{f['mse_worst']:.5f}", f"{f['mse_overall']:.5f}",
          f"{f['mean_worst']:.5f}", f"{f['mean_overall']:+.5f}"] for bits, f in figures.items()]
        + [["limit", "1", "0.06", "0.02", "0.015", "0.0015"]])

    extremes = len(extreme_blocks())
    exact = 8192 / (2 * math.sqrt(2))
    dc_shortfall = 100 * (1 - DCT_COEF[0, 0] / exact)
    dc_bias = 1020 * (1 - (DCT_COEF[0, 0] / exact) ** 2)
    flat = {bits: int(forward_dct(np.full((8, 8), 255), bits)[0, 0]) for bits in figures}
    short = [f"{value} at ROW_BITS {bits}" for bits, value in flat.items() if value != 2040]
    flat_note = f" (a flat block of 255 gives {spoken_list(short)}, not 2040)" if short else ""
    ac_mse = spoken_list(f"{f['mse_worst_ac']:.3f}" for f in figures.values())
    ac_mean = spoken_list(f"{f['mean_worst_ac']:.3f}" for f in figures.values())
    method = (
        f"The model compares the integer F of {count:,} blocks of uniform random samples "
        f"(seed {seed}) and {extremes} extreme blocks (all 0, all 255, the two 0/255 "
        "checkerboards, and vertical and horizontal stripes one and two samples wide) with a "
        "double-precision DCT, once rounded to the nearest integer and once unrounded. Peaks "
        "are in units of F, and MSE is averaged over all coefficients of all blocks.")
    style = (
        "In the style of IEEE 1180, the next table takes the error against the rounded "
        "reference over the random blocks alone, per coefficient position (worst of the 64) "
        "and over all positions. The limits are those of IEEE 1180.")
    bias = (
        "The worst position is the DC term at every ROW_BITS. Its constant 2896 lies "
        f"{dc_shortfall:.3f}% below 8192 / (2 sqrt 2), and the two stages together pull "
        f"F[0][0] down by about {dc_bias:.2f} at mid-grey{flat_note}. Without the DC term the worst MSE "
        f"for ROW_BITS 13 to 16 is {ac_mse}, and the worst mean error {ac_mean}.")
    lines = [
        ".. Written by the reference model (mauke_model.py accuracy). Do not edit.",
        "",
        textwrap.fill(method, 78, break_on_hyphens=False),
        "",
        *overall,
        "",
        textwrap.fill(style, 78, break_on_hyphens=False),
        "",
        *ieee,
        "",
        textwrap.fill(bias, 78, break_on_hyphens=False),
        "",
    ]
    return "\n".join(lines)


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(prog="mauke_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    accuracy = commands.add_parser("accuracy", help="measure the DCT and write the accuracy table")
    accuracy.add_argument("--output", type=pathlib.Path, default=ACCURACY_DOC)
    accuracy.add_argument("--count", type=int, default=20000)
    args = parser.parse_args(argv)

    if args.command == "accuracy":
        text = accuracy_report(args.count)
        print(text, end="")
        args.output.write_text(text)


if __name__ == "__main__":
    main()
