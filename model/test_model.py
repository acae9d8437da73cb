import dataclasses
import pathlib
import sys
import traceback

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import mauke_model as model  # noqa: E402
import vlc_tables  # noqa: E402
from mauke_model import Macroblock, MaukeDct, Settings  # noqa: E402

CASES_DIR = model.ROOT / "tests" / "cases"
DEFAULT_RECIPS = [model.reciprocal(w) for w in model.DEFAULT_INTRA_MATRIX]


def make_block(settings=Settings(), recips=DEFAULT_RECIPS):
    block = MaukeDct()
    block.load_matrix(recips, recips)
    block.next_settings = settings
    return block


def planes_from(function):
    planes = []
    for width in (16, 8, 8):
        y, x = np.mgrid[0:16, 0:width]
        planes.append(np.clip(function(y, x), 0, 255).astype(np.int64))
    return planes


def mb_from(function, qscale=4, **flags):
    return Macroblock(model.pack_samples(*planes_from(function)), qscale, **flags)


# TRANSFORM

def test_package_constants():
    assert 13 <= model.ROW_BITS <= 16
    assert (model.DCT_COEF == model.formula_dct_coef()).all()


def test_dct_within_bound_of_double_dct():
    rng = np.random.default_rng(7)
    blocks = np.concatenate([rng.integers(0, 256, size=(2000, 8, 8)), model.extreme_blocks()])
    exact = model.reference_dct(blocks)
    rounded = np.floor(exact + 0.5)
    for row_bits in (13, 14, 15, 16):
        coefs = model.forward_dct(blocks, row_bits)
        error = coefs - rounded
        assert np.abs(error).max() <= 1, row_bits
        assert np.abs(coefs - exact).max() <= 1.0 + 1e-9, row_bits
        assert (error ** 2).mean() < 0.07, row_bits
        assert abs(error[:, 1:, 1:].mean()) < 0.01, row_bits


def test_dct_flat_blocks():
    assert (model.forward_dct(np.zeros((8, 8)), 15) == 0).all()
    flat = model.forward_dct(np.full((8, 8), 255), 15)
    assert flat[0, 0] == 2040
    assert (flat.reshape(64)[1:] == 0).all()


def test_row_results_fit_row_bits():
    worst = np.array([np.full((8, 8), 255), 255 * (np.mgrid[0:8, 0:8][1] >= 4)])
    for row_bits in (13, 14, 15, 16):
        model.forward_dct(worst, row_bits)


def test_buffer_addresses_and_line_order():
    luma = np.add.outer(np.arange(16) * 16, np.arange(16)) % 256
    cb = np.add.outer(np.arange(16) * 8, np.arange(8))
    cr = cb + 128
    words = model.pack_samples(luma, cb, cr)
    assert words[4 * 5 + 2] == int.from_bytes(bytes(luma[5, 8:12].tolist()), "little")
    assert words[64 + 2 * 9 + 1] == int.from_bytes(bytes(cb[9, 4:8].tolist()), "little")
    assert words[96 + 2 * 15] == int.from_bytes(bytes(cr[15, 0:4].tolist()), "little")

    frame = model.path_blocks(words, False)
    field = model.path_blocks(words, True)
    assert (frame[1] == luma[0:8, 8:16]).all()
    assert (frame[2] == luma[8:16, 0:8]).all()
    assert (frame[7] == cr[8:16]).all()
    assert (field[0] == luma[0:16:2, 0:8]).all()
    assert (field[3] == luma[1:16:2, 8:16]).all()
    assert (field[4] == cb[0:16:2]).all()
    assert (field[7] == cr[1:16:2]).all()


# QUANTIZER

def test_reciprocals():
    assert model.reciprocal(1) == 65535
    assert model.reciprocal(16) == 4096
    assert model.reciprocal(19) == 3449
    assert model.reciprocal(255) == 257
    assert model.scale_reciprocal(1) == 65536
    assert model.scale_reciprocal(62) == 1057


def test_quantizer_hand_values():
    coefs = np.zeros(64, dtype=np.int64)
    recips = np.full(64, 4096)
    recips[9] = 3449
    recips[63] = 65535
    coefs[0] = 1021
    coefs[1] = 100
    coefs[2] = 101
    coefs[9] = -37
    coefs[63] = 200

    # W 16, qs 2: F 100 gives 50 exactly and F 101 gives 50.5, rounded up
    levels = model.quantize_block(coefs, recips, Settings(q_scale_type=0), 1)
    assert levels[1] == 50
    assert levels[2] == 51
    assert levels[0] == 128

    # F -37, W 19, qs 5: 592 / 95 = 6.23
    levels = model.quantize_block(coefs, recips, Settings(q_scale_type=1, intra_dc_precision=2), 5)
    assert levels[9] == -6
    assert levels[1] == 20
    assert levels[0] == 511

    # W 1 and qs 1 clip at 2047, DC unshifted at precision 3
    levels = model.quantize_block(coefs, recips, Settings(q_scale_type=1, intra_dc_precision=3), 1)
    assert levels[63] == 2047
    assert levels[0] == 1021


def test_dc_clip_and_rounding():
    assert model.quantize_dc(2047, Settings(intra_dc_precision=0)) == 255
    assert model.quantize_dc(2040, Settings(intra_dc_precision=0)) == 255
    assert model.quantize_dc(1021, Settings(intra_dc_precision=1)) == 255
    assert model.quantize_dc(1022, Settings(intra_dc_precision=1)) == 256
    assert model.quantize_dc(3, Settings(intra_dc_precision=0)) == 0
    assert model.quantize_dc(4, Settings(intra_dc_precision=0)) == 1


def test_qscale_zero_taken_as_one():
    rng = np.random.default_rng(3)
    coefs = rng.integers(-600, 600, size=64)
    for q_scale_type in (0, 1):
        settings = Settings(q_scale_type=q_scale_type)
        zero = model.quantize_block(coefs, DEFAULT_RECIPS, settings, 0)
        one = model.quantize_block(coefs, DEFAULT_RECIPS, settings, 1)
        assert (zero == one).all()


def test_quantizer_near_ideal():
    rng = np.random.default_rng(9)
    for _ in range(2000):
        coef = int(rng.integers(-2048, 2048))
        weight = int(rng.integers(1, 256))
        settings = Settings(q_scale_type=int(rng.integers(0, 2)))
        code = int(rng.integers(1, 32))
        qs = model.quantiser_scale(settings, code)
        coefs = np.zeros(64, dtype=np.int64)
        coefs[5] = coef
        level = int(model.quantize_block(coefs, np.full(64, model.reciprocal(weight)),
                                         settings, code)[5])
        ideal = 16 * coef / (weight * qs)
        assert abs(level - max(min(ideal, 2047), -2047)) <= 1, (coef, weight, qs)
        assert level == 0 or (level > 0) == (coef > 0)


def test_level_words():
    levels = np.zeros((8, 64), dtype=np.int64)
    levels[0, 0] = 255
    levels[0, 1] = -1
    levels[1, 62] = -2047
    levels[1, 63] = 2047
    words = model.level_words(levels)
    assert len(words) == 256
    assert words[0] == 0xFFFF00FF
    assert words[32 + 31] == 0x07FFF801


# BIT COUNTER

def test_vlc_lengths():
    assert vlc_tables.ac_bits(0, 0, 1) == 3
    assert vlc_tables.ac_bits(0, 1, 1) == 4
    assert vlc_tables.ac_bits(0, 0, 2) == 5
    assert vlc_tables.ac_bits(1, 0, 1) == 3
    assert vlc_tables.EOB_BITS == (2, 4)


def test_block_bits_and_escapes():
    def single(scan, index, level, vlc_format=0):
        levels = np.zeros(64, dtype=np.int64)
        levels[scan[index]] = level
        return model.block_ac_bits(levels, scan, vlc_format)

    zigzag, alternate = model.ZIGZAG, model.ALTERNATE
    assert model.block_ac_bits(np.zeros(64), zigzag, 0) == 2
    assert model.block_ac_bits(np.zeros(64), zigzag, 1) == 4
    assert single(zigzag, 1, -1) == 3 + 2
    assert single(zigzag, 2, 1) == 4 + 2
    assert single(alternate, 1, 2, 1) == 4 + 4
    assert single(zigzag, 32, 1) == 17 + 2
    assert single(zigzag, 33, 1) == 24 + 2
    assert single(alternate, 63, 1) == 24 + 2
    assert single(zigzag, 1, 40) == 16 + 2
    assert single(zigzag, 1, 41) == 24 + 2
    assert single(zigzag, 1, -2047) == 24 + 2


def test_dc_costs():
    assert model.dc_bits(0, 0) == 3
    assert model.dc_bits(1, 0) == 2
    assert model.dc_bits(0, -1) == 3
    assert model.dc_bits(2, 1) == 3
    assert model.dc_bits(0, 255) == 7 + 8
    assert model.dc_bits(1, -2047) == 10 + 11


def test_scans_are_permutations():
    for scan in model.SCANS:
        assert sorted(scan) == list(range(64))
    assert model.ALTERNATE[:8] == (0, 8, 16, 24, 1, 9, 2, 10)


# DECISION AND TOTALS

def test_field_wins_on_interlaced_lines():
    block = make_block()
    result = block.push(mb_from(lambda y, x: 40 + 160 * (y % 2) + 0 * x, pic_first=True,
                                slice_first=True))
    assert result.field_cost[0] < result.frame_cost[0]
    assert result.dct_type == 1
    assert result.beats()[0].dct_type == 1


def test_tie_goes_to_frame():
    block = make_block(Settings(alternate_scan=1))
    result = block.push(mb_from(lambda y, x: 30 + 13 * x + 0 * y, pic_first=True,
                                slice_first=True))
    assert result.frame_cost == result.field_cost
    assert result.dct_type == 0


def test_decision_uses_picture_scan():
    rng = np.random.default_rng(11)
    decided = {0: set(), 1: set()}
    for _ in range(40):
        planes = [rng.integers(0, 256, size=(16, w)) for w in (16, 8, 8)]
        words = model.pack_samples(*planes)
        for scan in (0, 1):
            block = make_block(Settings(alternate_scan=scan))
            result = block.push(Macroblock(words, 2, slice_first=True, pic_first=True))
            assert result.dct_type == int(result.field_cost[scan] < result.frame_cost[scan])
            decided[scan].add(result.dct_type)
    assert decided[0] == {0, 1} and decided[1] == {0, 1}


def test_predictors_and_totals():
    rng = np.random.default_rng(5)
    settings = Settings(intra_dc_precision=2)
    block = make_block(settings)
    for index in range(10):
        if index % 3 == 1:
            function = lambda y, x: 60 + 120 * (y % 2) + rng.integers(0, 9, size=y.shape)  # noqa: E731
        else:
            level = rng.integers(20, 230)
            function = lambda y, x: level + 2 * x - y + rng.integers(0, 5, size=y.shape)  # noqa: E731
        block.push(mb_from(function, qscale=3, pic_first=index == 0, slice_first=index in (0, 6),
                           pic_last=index == 9))

    predictors = None
    totals = [0, 0]
    for index, result in enumerate(block.results):
        if index in (0, 6):
            predictors = (512, 512, 512)
        assert result.predictors == predictors
        for path, costs in ((result.frame, result.frame_cost), (result.field, result.field_cost)):
            dc = (model.dc_bits(0, path.dc_first[0] - predictors[0])
                  + model.dc_bits(1, path.dc_first[1] - predictors[1])
                  + model.dc_bits(2, path.dc_first[2] - predictors[2]))
            assert costs == (path.cost[0] + dc, path.cost[1] + dc)
        totals[0] += min(result.frame_cost[0], result.field_cost[0])
        totals[1] += min(result.frame_cost[1], result.field_cost[1])
        predictors = result.chosen.dc_last

    assert {r.dct_type for r in block.results} == {0, 1}
    assert len(block.pictures) == 1
    picture = block.pictures[0]
    assert (picture.mbs, picture.zigzag, picture.alternate) == (10, totals[0], totals[1])


def test_frame_pred_frame_dct():
    rng = np.random.default_rng(13)
    interlaced = lambda y, x: 50 + 150 * (y % 2) + rng.integers(0, 9, size=y.shape)  # noqa: E731
    smooth = lambda y, x: 90 + 3 * x + 2 * y + rng.integers(0, 5, size=y.shape)  # noqa: E731
    stream = [mb_from(interlaced if index % 2 else smooth, qscale=2, pic_first=index == 0,
                      slice_first=index == 0, pic_last=index == 5) for index in range(6)]

    free = make_block(Settings(alternate_scan=1, intra_dc_precision=1))
    forced = make_block(Settings(alternate_scan=1, intra_dc_precision=1, frame_pred_frame_dct=1))
    for mb in stream:
        free.push(mb)
        forced.push(mb)
    assert {r.dct_type for r in free.results} == {0, 1}

    # frame for every macroblock, frame levels out, predictors and totals from the frame path
    predictors = (256, 256, 256)
    totals = [0, 0]
    for result in forced.results:
        assert result.dct_type == 0
        assert all(beat.dct_type == 0 for beat in result.beats())
        assert [beat.data for beat in result.beats()] == result.frame.words
        assert result.predictors == predictors
        assert result.frame_cost == model.full_costs(result.frame, predictors)
        totals[0] += result.frame_cost[0]
        totals[1] += result.frame_cost[1]
        predictors = result.frame.dc_last
    picture = forced.pictures[0]
    assert (picture.zigzag, picture.alternate) == tuple(totals)
    unforced = free.pictures[0]
    assert (picture.zigzag, picture.alternate) != (unforced.zigzag, unforced.alternate)
    assert picture.settings.word == 0x29
    assert Settings.from_word(0x29) == picture.settings

    # a write in mid-picture waits for the next picture start
    block = make_block(unforced.settings)
    for index, mb in enumerate(stream + stream):
        if index == 2:
            block.next_settings = picture.settings
        if index == 8:
            block.next_settings = unforced.settings
        block.push(mb)
    assert [r.dct_type for r in block.results[:6]] == [r.dct_type for r in free.results]
    assert [r.dct_type for r in block.results[6:]] == [0] * 6
    assert block.pictures == [unforced, picture]


def test_in_macroblock_dc_costs():
    block = make_block()
    result = block.push(mb_from(lambda y, x: 16 * (x // 8) + 64 * (y // 8),
                                pic_first=True, slice_first=True))
    frame = result.frame
    dc = [int(level) for level in frame.levels[:, 0]]
    inner = (model.dc_bits(0, dc[1] - dc[0]) + model.dc_bits(0, dc[2] - dc[1])
             + model.dc_bits(0, dc[3] - dc[2]) + model.dc_bits(1, dc[6] - dc[4])
             + model.dc_bits(2, dc[7] - dc[5]))
    assert frame.cost == (inner + 8 * 2, inner + 8 * 2)
    assert frame.dc_first == (dc[0], dc[4], dc[5])
    assert frame.dc_last == (dc[3], dc[6], dc[7])


def test_picture_end_rules():
    block = make_block(Settings(alternate_scan=1))
    flat = lambda y, x: 100 + 0 * x  # noqa: E731

    block.push(mb_from(flat, pic_first=True, slice_first=True))
    block.next_settings = Settings(intra_vlc_format=1)
    block.push(mb_from(flat))
    assert block.results[-1].settings == Settings(alternate_scan=1)
    assert block.pictures == []

    block.push(mb_from(flat, pic_first=True, slice_first=True, pic_last=True))
    assert [p.mbs for p in block.pictures] == [2, 1]
    assert block.pictures[0].settings == Settings(alternate_scan=1)
    assert block.pictures[1].settings == Settings(intra_vlc_format=1)

    block.push(mb_from(flat, pic_first=True, slice_first=True))
    block.push(mb_from(flat))
    block.drain()
    block.drain()
    assert [p.mbs for p in block.pictures] == [2, 1, 2]


def test_output_beats():
    block = make_block()
    result = block.push(mb_from(lambda y, x: 7 * x + 3 * y, qscale=0, pic_first=True,
                                slice_first=True))
    beats = result.beats()
    assert len(beats) == 256
    assert (beats[0].pic_first, beats[0].slice_first, beats[0].mb_first, beats[0].qscale) \
        == (1, 1, 1, 0)
    assert all(b.mb_first == 0 and b.qscale == 0 for b in beats[1:])
    assert [b.data for b in beats] == result.chosen.words


# REGISTERS AND THE TOTALS READ

def one_mb_picture(level):
    return mb_from(lambda y, x: level + 3 * x + (y % 2) * level // 2, qscale=2, pic_first=True,
                   slice_first=True, pic_last=True)


def test_status_after_reset():
    block = make_block()
    assert block.status() == 0x0201
    assert block.read(model.REG_STATUS) == 0x0201
    assert [block.read(address) for address in model.TOTAL_ADDRESSES] == [0] * 5

    block.release()
    block.push(one_mb_picture(40))
    block.write_control(model.CONTROL_TOTALS_ARM)
    assert block.status() == 0x0400
    block.core_reset()
    assert block.status() == 0x0201
    assert block.totals is None and block.next_settings == Settings()


def test_totals_stable_flag():
    block = make_block()
    block.release()
    block.write_control(model.CONTROL_TOTALS_ARM)
    assert block.totals_stable

    # every other CONTROL bit leaves the flag as it is
    for value in (False, True):
        block.totals_stable = value
        block.write_control(0x001F)
        assert block.totals_stable == value

    # a picture end loads the totals and clears the flag
    block.push(one_mb_picture(40))
    assert not block.totals_stable and block.totals.mbs == 1

    # the event wins over TOTALS_ARM in the same cycle
    first = mb_from(lambda y, x: 90 + 0 * x, pic_first=True, slice_first=True)
    block.push(first)
    block.write_control(model.CONTROL_TOTALS_ARM,
                        [lambda b: b.push(mb_from(lambda y, x: 70 + x, pic_last=True))])
    assert not block.totals_stable and block.totals.mbs == 2

    # a stop that completes with a picture open closes it and clears the flag
    block.write_control(model.CONTROL_TOTALS_ARM)
    block.push(first)
    block.drain()
    assert not block.totals_stable and block.totals.mbs == 1

    # it closes the picture in the first drained cycle: a STATUS read in that cycle sees DRAINED
    # with the flag still set, and every later access sees the load
    block.release()
    block.write_control(model.CONTROL_TOTALS_ARM)
    block.push(first)
    block.enter_drained()
    assert block.read(model.REG_STATUS, [model.MaukeDct.close_picture]) == 0x0601
    assert block.status() == 0x0201 and block.totals.mbs == 1

    # no picture is closed in the drained state after that, so the first pass is accepted
    block.drain()
    result, count = model.read_totals(block, [{}])
    assert count == 1 and result.words == block.totals.words


def test_totals_read_placements():
    old, new = one_mb_picture(40), one_mb_picture(120)
    for place in range(-1, model.AFTER_READS + 1):
        block = make_block()
        block.push(old)
        before = block.totals.words
        result = model.totals_pass(block, {place: [lambda b: b.push(new)]})
        after = block.totals.words
        assert before != after

        # rejected from the arm's cycle to the gap before the STATUS read
        assert result.stable == (not 0 <= place <= 2 * model.READ_ACCESSES - 3), place

        # TOTAL_* read i is access i + 1, and a read in the cycle of the load returns the value
        # from before it
        expected = tuple(after[i] if place < 2 * (i + 1) else before[i] for i in range(5))
        assert result.words == expected, place

        # an accepted set is the last picture closed before TOTALS_ARM
        if result.stable:
            assert result.words == (after if place < 0 else before), place
        if result.words not in (before, after):
            assert not result.stable


def test_host_read_repeats():
    block = make_block()
    block.push(one_mb_picture(40))
    new = one_mb_picture(120)
    result, count = model.read_totals(block, [{5: [lambda b: b.push(new)]}, {}])
    assert count == 2 and result.stable
    assert result.words == block.pictures[-1].words

    # a core reset between the reads clears the flag, and the next pass reads the cleared totals,
    # TOTAL_MBS 0 among them
    result, count = model.read_totals(block, [{4: [model.MaukeDct.core_reset]}, {}])
    assert count == 2 and result.words == (0,) * 5
    assert block.status() == 0x0601


# CASE FILES

def read_hex(path):
    values = [int(line, 16) for line in path.read_text().split()]
    assert set(path.read_text().split()[-1]) == {"f"}
    return values[:-1]


def scan_pairs(levels, scan):
    pairs = []
    run = 0
    for position in scan[1:]:
        level = int(levels[position])
        if level == 0:
            run += 1
            continue
        pairs.append((run, abs(level)))
        run = 0
    return pairs


def test_designed_blocks_hit_targets():
    case = gen_cases.extremes_case()
    block = gen_cases.run_case(case)
    first = np.cumsum([0] + [len(pic.macroblocks) for pic in case.pictures])
    seen = {}
    for design in case.designs:
        result = block.results[first[design.picture] + design.index]
        assert result.settings.alternate_scan == design.scan
        path, other = (result.field, result.frame) if design.dct_type else (result.frame, result.field)
        for levels, pairs in zip(path.levels, design.pairs):
            assert scan_pairs(levels, model.SCANS[design.scan]) == pairs
        # the path's costs reach the decision and the totals
        assert model.full_costs(path, result.predictors)[design.scan] \
            < model.full_costs(other, result.predictors)[design.scan]
        assert result.dct_type == design.dct_type
        key = (result.settings.intra_vlc_format, design.dct_type, design.scan)
        seen.setdefault(key, set()).update(pair for pairs in design.pairs for pair in pairs)

    entries = set(gen_cases.table_pairs())
    escapes = set(gen_cases.ESCAPE_PAIRS)
    assert all(vlc_tables.ac_bits(vlc, run, level) == vlc_tables.ESCAPE_BITS
               for vlc in (0, 1) for run, level in escapes if run < 32)
    assert len(seen) == 8
    for pairs in seen.values():
        assert entries | escapes <= pairs


def test_pictures_case_settings():
    case = gen_cases.pictures_case()
    block = gen_cases.run_case(case)
    flags = [pic.settings.frame_pred_frame_dct for pic in case.pictures[:4]]
    assert 0 in flags and 1 in flags
    assert all(a != b for a, b in zip(flags[:-1], flags[1:]))

    first = 0
    for number, (pic, totals) in enumerate(zip(case.pictures, block.pictures)):
        results = block.results[first:first + len(pic.macroblocks)]
        first += len(pic.macroblocks)
        if number == 5:
            continue
        scan = pic.settings.alternate_scan
        field_wins = [r.field_cost[scan] < r.frame_cost[scan] for r in results]
        flag = pic.settings.frame_pred_frame_dct
        flipped = dataclasses.replace(pic.settings, frame_pred_frame_dct=1 - flag)
        other = gen_cases.run_case(gen_cases.Case(case.matrices, [gen_cases.Picture(
            flipped, pic.matrix_set, pic.macroblocks)])).pictures[0]
        if number == 4:
            # the race picture codes the same either way
            assert not any(field_wins)
            assert (other.zigzag, other.alternate) == (totals.zigzag, totals.alternate)
            continue
        # field would win after macroblock 3 of every picture, so a setting applied early is seen
        assert sum(field_wins[4:]) >= 2
        assert other.zigzag != totals.zigzag and other.alternate != totals.alternate
        if pic.settings.frame_pred_frame_dct:
            assert all(r.dct_type == 0 for r in results)
            assert sum(field_wins) >= 4


def test_pictures_case_totals_partners():
    # pictures 4 and 5 alternate at full rate in the totals read sweep, so they need no settings or
    # reciprocal change between them, and a set that mixes them must show in both low words
    case = gen_cases.pictures_case()
    block = gen_cases.run_case(case)
    partners = case.pictures[4:6]
    assert len(case.pictures) == 6
    assert all(len(pic.macroblocks) == 1 for pic in partners)
    assert partners[0].settings == partners[1].settings
    assert partners[0].matrix_set == partners[1].matrix_set
    words = [totals.words for totals in block.pictures[4:6]]
    assert words[0][0] != words[1][0] and words[0][2] != words[1][2]


def test_case_files_round_trip():
    folder = CASES_DIR / "stop_last"
    stim = read_hex(folder / "stim.hex")
    expect = read_hex(folder / "expect.hex")
    pictures = read_hex(folder / "pictures.hex")
    matrix = read_hex(folder / "matrix.hex")
    counts = read_hex(folder / "case.hex")
    assert counts == [len(stim), len(expect), len(pictures), len(matrix) // 128]

    starts = [i for i, value in enumerate(stim) if value >> 37 & 1]
    assert starts == list(range(0, len(stim), 128))
    block = MaukeDct()
    picture_number = -1
    for start in starts:
        head = stim[start]
        mb = Macroblock([value & 0xFFFFFFFF for value in stim[start:start + 128]],
                        head >> 32 & 31, bool(head >> 38 & 1), bool(head >> 39 & 1),
                        bool(head >> 40 & 1))
        if mb.pic_first:
            picture_number += 1
            line = pictures[picture_number]
            matrix_set = line >> 80 & 255
            words = matrix[128 * matrix_set:128 * matrix_set + 128]
            block.load_matrix(words[:64], words[64:], matrix_set)
            block.next_settings = Settings.from_word(line >> 88 & 63)
        block.push(mb)
    block.drain()

    beats = [b for r in block.results for b in r.beats()]
    assert len(beats) == len(expect)
    for beat, value in zip(beats, expect):
        assert value >> 32 & 1 == beat.dct_type and value & 0xFFFFFFFF == beat.data
        assert value >> 38 & 1 == beat.mb_first
        if beat.mb_first:
            assert (value >> 40 & 1, value >> 39 & 1, value >> 33 & 31) \
                == (beat.pic_first, beat.slice_first, beat.qscale)

    assert len(block.pictures) == len(pictures)
    for totals, line in zip(block.pictures, pictures):
        assert line & 0xFFFFFFFF == totals.zigzag
        assert line >> 32 & 0xFFFFFFFF == totals.alternate
        assert line >> 64 & 0xFFFF == totals.mbs


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


def test_reciprocal_words_serve_four_elements():
    words = set()
    for component in (0, 1):
        for group in range(16):
            places = [model.reciprocal_word(component, model.coefficient_position(4 * group + lane)) for lane in range(4)]
            assert len({word for word, _ in places}) == 1
            assert [lane for _, lane in places] == [0, 1, 2, 3]
            words.add(places[0][0])
    assert len(words) == 32
    assert model.memory_accesses()["reciprocal reads"] == 128
    assert model.memory_accesses()["level writes"] == 256


if __name__ == "__main__":
    sys.exit(main())
