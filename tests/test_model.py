import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import mvr_model as model  # noqa: E402


def config(width=96, height=10, gain=200, shift=12, clamp_x=96, clamp_y=64, pair=0):
    return model.decode_config(model.encode_config(width, height, pair, gain, shift,
                                                   clamp_x, clamp_y))


def texture(width, height, seed):
    reference, _ = model.make_frames(width, height, seed, 0, 0, 0)
    return reference


def noise_frame(width, height, seed):
    rng = random.Random(seed)
    return [[rng.randrange(256) for _ in range(width)] for _ in range(height)]


def all_records(cfg, reference, current):
    records = []
    for stripe in range(cfg.stripes):
        for row in model.refine_stripe(cfg, reference, current, stripe):
            records.extend(row)
    return records


# algorithm properties

def test_identical_frames_give_zero_vectors_and_residual():
    cfg = config(width=520, height=9)
    frame = texture(cfg.width, cfg.height, seed=5)
    records = all_records(cfg, frame, frame)
    assert len(records) == cfg.width * cfg.height
    assert all(record == (0, 0, 0) for record in records)


@pytest.mark.parametrize("fx", range(8))
@pytest.mark.parametrize("fy", range(8))
def test_uniform_cell_has_zero_gradients(fx, fy):
    sample, gradient_x, gradient_y = model.cell_terms(77, 77, 77, 77, fx, fy)
    assert sample == 64 * 77
    assert gradient_x == 0
    assert gradient_y == 0


def test_uniform_reference_leaves_vectors_at_zero():
    cfg = config(width=96, height=8, gain=255, shift=0)
    reference = [[140] * cfg.width for _ in range(cfg.height)]
    current = noise_frame(cfg.width, cfg.height, seed=9)
    for vx, vy, residual in all_records(cfg, reference, current):
        assert (vx, vy) == (0, 0)
        assert residual > 0


def test_cell_terms_against_bilinear_definition():
    p00, p01, p10, p11 = 10, 250, 3, 90
    for fx in range(8):
        for fy in range(8):
            sample, gradient_x, gradient_y = model.cell_terms(p00, p01, p10, p11, fx, fy)
            top = (8 - fx) * p00 + fx * p01
            bottom = (8 - fx) * p10 + fx * p11
            assert sample == (8 - fy) * top + fy * bottom
            assert gradient_x == (8 - fy) * (p01 - p00) + fy * (p11 - p10)
            assert gradient_y == bottom - top


@pytest.mark.parametrize("clamp_x, clamp_y", [(96, 64), (24, 16), (0, 5), (3, 0)])
def test_vectors_stay_within_clamps(clamp_x, clamp_y):
    cfg = config(width=64, height=12, gain=255, shift=8, clamp_x=clamp_x, clamp_y=clamp_y)
    reference = noise_frame(cfg.width, cfg.height, seed=1)
    current = noise_frame(cfg.width, cfg.height, seed=2)
    records = all_records(cfg, reference, current)
    assert all(abs(vx) <= clamp_x and abs(vy) <= clamp_y for vx, vy, _ in records)
    assert any(abs(vx) == clamp_x for vx, _, _ in records)
    assert any(abs(vy) == clamp_y for _, vy, _ in records)


def test_residual_saturates():
    patch = [[255] * 4 for _ in range(4)]
    neighbourhood = [[0] * 3 for _ in range(3)]
    _, _, residual = model.update_vector(patch, neighbourhood, 0, 0, 0, 0, 96, 64)
    assert residual == 65535


@pytest.mark.parametrize("value, shift, expected", [
    (-3, 1, -1),
    (-1, 1, 0),
    (-2, 2, 0),
    (-6, 2, -1),
    (-10, 2, -2),
    (3, 1, 2),
    (5, 0, 5),
    (-5, 0, -5),
    (-(1 << 30), 31, 0),
    (-(1 << 30) - 1, 31, -1),
])
def test_round_shift_takes_halves_towards_plus_infinity(value, shift, expected):
    assert model.round_shift(value, shift) == expected


def test_negative_half_step_in_a_pixel_update():
    # one cell with gradients (-8, -8) and e = 64, so both sums are -512
    patch = [[0, 1, 0, 0], [0] * 4, [0] * 4, [0] * 4]
    neighbourhood = [[0, 2, 0], [0] * 3, [0] * 3]
    assert model.update_vector(patch, neighbourhood, 0, 0, 1, 10, 96, 64) == (0, 0, 64)
    assert model.update_vector(patch, neighbourhood, 0, 0, 3, 10, 96, 64) == (-1, -1, 64)
    assert model.update_vector(patch, neighbourhood, 0, 0, 1, 9, 96, 64) == (-1, -1, 64)
    assert model.update_vector(patch, neighbourhood, 0, 0, 1, 0, 96, 64) == (-96, -64, 64)


def test_negative_vector_addresses_patch_below_and_left():
    cfg = config(width=16, height=16)
    reference = [[16 * y + x for x in range(16)] for y in range(16)]
    patch, _ = model.pixel_inputs(cfg, reference, reference, 8, 8, -9, -1)
    # ix = 8 + (-9 >> 3) = 6, iy = 8 + (-1 >> 3) = 7
    assert patch[0][0] == 16 * 6 + 5
    assert patch[3][3] == 16 * 9 + 8


def test_patch_and_neighbourhood_limited_to_frame():
    cfg = config(width=16, height=4)
    reference = [[16 * y + x for x in range(16)] for y in range(4)]
    patch, neighbourhood = model.pixel_inputs(cfg, reference, reference, 0, 0, -96, -64)
    assert all(value == 0 for line in patch for value in line)
    assert neighbourhood[0] == [0, 0, 1]
    patch, neighbourhood = model.pixel_inputs(cfg, reference, reference, 15, 3, 96, 64)
    assert all(value == 16 * 3 + 15 for line in patch for value in line)
    assert neighbourhood[2] == [16 * 3 + 14, 16 * 3 + 15, 16 * 3 + 15]


# start vectors and beats

def test_row_starts_from_first_vector_of_row_above():
    cfg = config(width=960, height=4, gain=3, shift=19)
    reference, current = model.make_frames(cfg.width, cfg.height, 4, 13, -7, 1)
    for stripe in range(cfg.stripes):
        rows = model.refine_stripe(cfg, reference, current, stripe)
        x0 = 480 * stripe
        assert rows[0][0] == model.refine_pixel(cfg, reference, current, x0, 0, 0, 0)
        for y in range(1, cfg.height):
            vx, vy, _ = rows[y - 1][0]
            assert rows[y][0] == model.refine_pixel(cfg, reference, current, x0, y, vx, vy)
            vx, vy, _ = rows[y][4]
            assert rows[y][5] == model.refine_pixel(cfg, reference, current, x0 + 5, y, vx, vy)


def test_beat_holds_even_column_in_low_half():
    beats = model.stripe_row_beats(1, 7, [(-1, 2, 300), (5, -6, 65535), (0, 0, 0), (1, 1, 1)])
    assert beats[0].data == 0xFFFF_FA05_012C_02FF
    assert beats[0].first and not beats[1].first
    assert beats[0].tag == 1 << 13 | 1 << 11 | 7
    assert beats[1].tag == 1 << 11 | 7


def test_frame_beats_order_and_counts():
    cfg = config(width=1000, height=3)
    frame = texture(cfg.width, cfg.height, seed=2)
    beats = model.frame_beats(cfg, frame, frame)
    assert len(beats) == cfg.width * cfg.height // 2
    keys = [(beat.stripe, beat.row) for beat in beats]
    assert keys == sorted(keys)
    firsts = [(beat.stripe, beat.row) for beat in beats if beat.first]
    assert firsts == [(s, y) for s in range(3) for y in range(3)]
    assert sum(1 for beat in beats if beat.stripe == 2) == 20 * 3


def test_pixel_packing_round_trip():
    frame = noise_frame(24, 2, seed=3)
    beats = model.pack_pixels(frame)
    assert beats[0] & 0xFF == frame[0][0]
    assert beats[0] >> 56 == frame[0][7]
    assert model.unpack_pixels(beats, 24, 2) == frame


# configuration beat

def test_legal_configuration_decodes_unchanged():
    word = model.encode_config(1920, 1080, 3, 255, 31, 96, 64)
    assert model.decode_config(word) == model.Config(1920, 1080, 3, 255, 31, 96, 64)


@pytest.mark.parametrize("raw, expected", [
    (0, 8), (7, 8), (8, 8), (1003, 1000), (1920, 1920), (1921, 1920), (2047, 1920),
])
def test_width_rounded_down_then_limited(raw, expected):
    assert model.decode_config(model.encode_config(raw, 1, 0, 0, 0, 0, 0)).width == expected


@pytest.mark.parametrize("raw, expected", [(0, 1), (1, 1), (1080, 1080), (1081, 1080), (2047, 1080)])
def test_height_limited(raw, expected):
    assert model.decode_config(model.encode_config(8, raw, 0, 0, 0, 0, 0)).height == expected


@pytest.mark.parametrize("raw_x, raw_y, clamp_x, clamp_y", [
    (96, 64, 96, 64), (97, 65, 96, 64), (127, 127, 96, 64), (0, 0, 0, 0), (65, 96, 65, 64),
])
def test_clamps_limited(raw_x, raw_y, clamp_x, clamp_y):
    cfg = model.decode_config(model.encode_config(8, 1, 0, 0, 0, raw_x, raw_y))
    assert (cfg.clamp_x, cfg.clamp_y) == (clamp_x, clamp_y)


def test_ignored_bits_change_nothing():
    word = model.encode_config(1003, 6, 3, 5, 17, 120, 127)
    ignored = 0x8080_E000_C800_F800
    assert model.decode_config(word | ignored) == model.decode_config(word)
    assert model.decode_config(ignored) == model.Config(8, 1, 0, 0, 0, 0, 0)


# pairing of the two north streams

def reference_frame(cfg, pair, fill=1):
    beats = [model.ReferenceBeat(fill, first=False) for _ in range(cfg.beats)]
    beats[0] = model.ReferenceBeat(fill, first=True, pair=pair)
    return beats


def current_frame(cfg, pair, fill=2, pass_number=0):
    word = model.encode_config(cfg.width, cfg.height, pair, cfg.gain, cfg.shift,
                               cfg.clamp_x, cfg.clamp_y, pass_number)
    return [model.CurrentBeat(word, cfg=True)] + [model.CurrentBeat(fill) for _ in range(cfg.beats)]


def test_equal_pairs_start_in_order():
    cfg = config(width=16, height=2)
    reference = reference_frame(cfg, 0) + reference_frame(cfg, 1)
    current = current_frame(cfg, 0) + current_frame(cfg, 1)
    frames = model.pair_frames(reference, current)
    assert [frame.config.pair for frame in frames] == [0, 1]


def test_beats_before_frame_start_are_dropped():
    cfg = config(width=16, height=2)
    reference = [model.ReferenceBeat(9)] * 3 + reference_frame(cfg, 2)
    current = [model.CurrentBeat(9)] * 5 + current_frame(cfg, 2)
    frames = model.pair_frames(reference, current)
    assert len(frames) == 1
    assert frames[0].reference[0][0] == 1


@pytest.mark.parametrize("behind", [1, 2])
def test_current_stream_behind_drops_current_frames(behind):
    cfg = config(width=16, height=2)
    reference = reference_frame(cfg, behind)
    current = []
    for pair in range(behind + 1):
        current += current_frame(cfg, pair, fill=10 + pair)
    frames = model.pair_frames(reference, current)
    assert [frame.config.pair for frame in frames] == [behind]
    assert frames[0].current[0][0] == 10 + behind


def test_reference_stream_behind_drops_reference_frame():
    cfg = config(width=16, height=2)
    reference = reference_frame(cfg, 3, fill=4) + reference_frame(cfg, 0, fill=5)
    current = current_frame(cfg, 0)
    frames = model.pair_frames(reference, current)
    assert len(frames) == 1
    assert frames[0].reference[0][0] == 5


def test_configuration_flag_inside_frame_is_a_pixel_beat():
    cfg = config(width=16, height=2)
    current = current_frame(cfg, 0)
    current[2] = model.CurrentBeat(0x33, cfg=True)
    frames = model.pair_frames(reference_frame(cfg, 0), current)
    assert len(frames) == 1
    assert frames[0].current[0][8] == 0x33


def test_incomplete_frame_is_left_out():
    cfg = config(width=16, height=2)
    frames = model.pair_frames(reference_frame(cfg, 0)[:-1], current_frame(cfg, 0))
    assert frames == []


# passes below four lanes

def copies(widths, lanes=2, first_pair=0):
    """Both streams of frame pairs sent once per pass, each copy with the next pair number."""
    reference = []
    current = []
    pair = first_pair
    for width in widths:
        cfg = config(width=width, height=1)
        for pass_number in range(model.pass_count(cfg, lanes)):
            reference += reference_frame(cfg, pair % 4)
            current += current_frame(cfg, pair % 4, pass_number=pass_number)
            pair += 1
    return reference, current


def stripes_of(frames):
    return [list(frame.stripes) for frame in frames]


@pytest.mark.parametrize("width, passes", [(8, 1), (480, 1), (488, 1), (960, 1), (968, 2),
                                           (1440, 2), (1920, 2)])
def test_passes_at_two_lanes(width, passes):
    assert model.pass_count(config(width=width), 2) == passes
    assert model.pass_count(config(width=width), 4) == 1


def test_two_lanes_take_two_passes():
    reference, current = copies([1920, 1920])
    frames = model.pair_frames(reference, current, lanes=2)
    assert stripes_of(frames) == [[0, 1], [2, 3], [0, 1], [2, 3]]


def test_width_sequence_at_two_lanes():
    reference, current = copies([960, 968, 1920, 960, 1920])
    frames = model.pair_frames(reference, current, lanes=2)
    assert stripes_of(frames) == [[0, 1], [0, 1], [2], [0, 1], [2, 3], [0, 1], [0, 1], [2, 3]]


def test_three_lanes_take_the_fourth_stripe_in_a_second_pass():
    reference, current = copies([1920, 1440], lanes=3)
    frames = model.pair_frames(reference, current, lanes=3)
    assert stripes_of(frames) == [[0, 1, 2], [3], [0, 1, 2]]


def test_pass_comes_from_the_configuration_after_a_reset():
    # the beats offered after a reset between the copies start with the pass-1 copy
    reference, current = copies([1920, 1920])
    cfg = config(width=1920, height=1)
    frames = model.pair_frames(reference[cfg.beats:], current[cfg.beats + 1:], lanes=2)
    assert stripes_of(frames) == [[2, 3], [0, 1], [2, 3]]


def test_dropped_pass_zero_copy_leaves_the_pass_one_copy():
    reference, current = copies([1920, 1920])
    cfg = config(width=1920, height=1)
    frames = model.pair_frames(reference[cfg.beats:], current, lanes=2)
    assert stripes_of(frames) == [[2, 3], [0, 1], [2, 3]]
    assert [frame.config.pair for frame in frames] == [1, 2, 3]


@pytest.mark.parametrize("width, bad_pass", [(960, 1), (960, 3), (1920, 2), (1920, 3)])
def test_copy_beyond_the_last_pass_is_dropped_with_its_reference(width, bad_pass):
    cfg = config(width=width, height=1)
    next_cfg = config(width=1920, height=1)
    reference = reference_frame(cfg, 0, fill=4) + reference_frame(next_cfg, 1, fill=5)
    current = (current_frame(cfg, 0, fill=6, pass_number=bad_pass)
               + current_frame(next_cfg, 1, fill=7))
    frames = model.pair_frames(reference, current, lanes=2)
    assert stripes_of(frames) == [[0, 1]]
    assert frames[0].reference[0][0] == 5
    assert frames[0].current[0][0] == 7


def test_pass_bits_are_ignored_at_four_lanes():
    cfg = config(width=1920, height=1)
    reference = reference_frame(cfg, 0)
    current = current_frame(cfg, 0, pass_number=3)
    assert stripes_of(model.pair_frames(reference, current)) == [[0, 1, 2, 3]]
    assert model.config_pass(current[0].data) == 3
    assert model.decode_config(current[0].data) == cfg


def test_copy_sets_pair_and_pass_only():
    word = model.encode_config(1003, 6, 3, 5, 17, 120, 127) | 0x8080_E000_C800_F800
    copy = model.with_pass(word, 1, 1)
    assert model.config_pass(copy) == 1
    assert model.decode_config(copy).pair == 1
    assert copy ^ word == (0x3 << 28 | 0x3 << 30) & ~(1 << 28 | 1 << 30)


# golden cases

def test_golden_cases_match_the_model(tmp_path):
    assert model.main(["golden", "--out", str(tmp_path)]) == 0
    written = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in (ROOT / "tests" / "cases").glob("golden_*.hex"))
    assert written == committed
    assert len(written) == 5 * len(model.GOLDEN_CASES)
    for name in written:
        assert (tmp_path / name).read_text() == (ROOT / "tests" / "cases" / name).read_text(), name


def test_golden_cases_reach_clamps_and_move():
    for settings in model.GOLDEN_CASES:
        word, reference, current = model.build_case(settings)
        cfg = model.decode_config(word)
        records = all_records(cfg, reference, current)
        assert sum(1 for vx, vy, _ in records if vx or vy) > 0.9 * len(records)
    word, reference, current = model.build_case(model.GOLDEN_CASES[1])
    cfg = model.decode_config(word)
    assert any(abs(vx) == cfg.clamp_x for vx, _, _ in all_records(cfg, reference, current))
