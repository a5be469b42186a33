#!/usr/bin/env python3
"""Bit-exact reference model of the mvr motion vector refiner."""

import argparse
import pathlib
import random
import sys
from dataclasses import dataclass

STRIPE_WIDTH = 480
MAX_WIDTH = 1920
MAX_HEIGHT = 1080
MAX_CLAMP_X = 96
MAX_CLAMP_Y = 64
RESIDUAL_LIMIT = 65535
PAIR_COUNT = 4


def limit(value, low, high):
    return min(high, max(low, value))


# configuration beat

@dataclass(frozen=True)
class Config:
    width: int
    height: int
    pair: int
    gain: int
    shift: int
    clamp_x: int
    clamp_y: int

    @property
    def stripes(self):
        return -(-self.width // STRIPE_WIDTH)

    @property
    def beats(self):
        return self.width * self.height // 8


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def decode_config(word):
    return Config(
        width=limit(field(word, 10, 0) & ~7, 8, MAX_WIDTH),
        height=limit(field(word, 26, 16), 1, MAX_HEIGHT),
        pair=field(word, 29, 28),
        gain=field(word, 39, 32),
        shift=field(word, 44, 40),
        clamp_x=min(field(word, 54, 48), MAX_CLAMP_X),
        clamp_y=min(field(word, 62, 56), MAX_CLAMP_Y),
    )


def encode_config(width, height, pair, gain, shift, clamp_x, clamp_y, pass_number=0):
    # raw field values, so out-of-range settings can be encoded too
    return ((width & 0x7FF)
            | (height & 0x7FF) << 16
            | (pair & 0x3) << 28
            | (pass_number & 0x3) << 30
            | (gain & 0xFF) << 32
            | (shift & 0x1F) << 40
            | (clamp_x & 0x7F) << 48
            | (clamp_y & 0x7F) << 56)


# bits 31:30 are read only below four lanes, so the pass is kept out of Config
def config_pass(word):
    return field(word, 31, 30)


def pass_count(cfg, lanes):
    return -(-cfg.stripes // lanes)


def with_pass(word, pair, pass_number):
    """The configuration beat of one copy of a frame pair."""
    word &= ~(0xF << 28)
    return word | (pair & 0x3) << 28 | (pass_number & 0x3) << 30


# vector update

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def cell_terms(p00, p01, p10, p11, fx, fy):
    """Sample times 64 and gradients times 8 of one 2 x 2 cell at phase (fx, fy)."""
    ux = 8 - fx
    uy = 8 - fy
    h0 = ux * p00 + fx * p01
    h1 = ux * p10 + fx * p11
    sample = uy * h0 + fy * h1
    gradient_x = uy * (p01 - p00) + fy * (p11 - p10)
    gradient_y = h1 - h0
    return sample, gradient_x, gradient_y


def update_vector(patch, neighbourhood, vx, vy, gain, shift, clamp_x, clamp_y):
    """Final vector and residual from the 4 x 4 patch and the 3 x 3 current pixels.

    These are the inputs and outputs of one lane's datapath, with the patch
    already read at the limited line and column indices.
    """
    fx = vx & 7
    fy = vy & 7

    # nine neighbours
    sum_x = 0
    sum_y = 0
    sum_abs = 0
    for i in range(3):
        for j in range(3):
            sample, gradient_x, gradient_y = cell_terms(
                patch[i][j], patch[i][j + 1], patch[i + 1][j], patch[i + 1][j + 1], fx, fy)
            error = 64 * neighbourhood[i][j] - sample
            sum_x += error * gradient_x
            sum_y += error * gradient_y
            sum_abs += abs(error)

    # step and clamp
    step_x = round_shift(gain * sum_x, shift)
    step_y = round_shift(gain * sum_y, shift)
    final_x = limit(vx + step_x, -clamp_x, clamp_x)
    final_y = limit(vy + step_y, -clamp_y, clamp_y)
    return final_x, final_y, min(RESIDUAL_LIMIT, sum_abs)


def pixel_inputs(cfg, reference, current, x, y, vx, vy):
    """Patch and current neighbourhood of pixel (x, y) at start vector (vx, vy)."""
    last_line = cfg.height - 1
    last_column = cfg.width - 1
    ix = x + (vx >> 3)
    iy = y + (vy >> 3)
    lines = [limit(iy - 1 + a, 0, last_line) for a in range(4)]
    columns = [limit(ix - 1 + b, 0, last_column) for b in range(4)]
    patch = [[reference[line][column] for column in columns] for line in lines]
    neighbourhood = [[current[limit(y - 1 + i, 0, last_line)][limit(x - 1 + j, 0, last_column)]
                      for j in range(3)] for i in range(3)]
    return patch, neighbourhood


def refine_pixel(cfg, reference, current, x, y, vx, vy):
    patch, neighbourhood = pixel_inputs(cfg, reference, current, x, y, vx, vy)
    return update_vector(patch, neighbourhood, vx, vy, cfg.gain, cfg.shift,
                         cfg.clamp_x, cfg.clamp_y)


def stripe_columns(cfg, stripe):
    first = STRIPE_WIDTH * stripe
    return range(first, min(first + STRIPE_WIDTH, cfg.width))


def refine_stripe(cfg, reference, current, stripe):
    """Records of one stripe as rows[y][k] = (vx, vy, residual), k from column 480s."""
    rows = []
    row_start = (0, 0)
    for y in range(cfg.height):
        vx, vy = row_start
        records = []
        for x in stripe_columns(cfg, stripe):
            vx, vy, residual = refine_pixel(cfg, reference, current, x, y, vx, vy)
            records.append((vx, vy, residual))
        row_start = records[0][:2]
        rows.append(records)
    return rows


# south beats

@dataclass(frozen=True)
class SouthBeat:
    data: int
    first: bool
    stripe: int
    row: int

    @property
    def tag(self):
        return int(self.first) << 13 | self.stripe << 11 | self.row


def record_word(vx, vy, residual):
    return (vx & 0xFF) | (vy & 0xFF) << 8 | residual << 16


def stripe_row_beats(stripe, row, records):
    beats = []
    for k in range(0, len(records), 2):
        data = record_word(*records[k]) | record_word(*records[k + 1]) << 32
        beats.append(SouthBeat(data, k == 0, stripe, row))
    return beats


def frame_beats(cfg, reference, current, stripes=None):
    """South beats of one frame, stripe ascending, then row, then column."""
    if stripes is None:
        stripes = range(cfg.stripes)
    beats = []
    for stripe in stripes:
        rows = refine_stripe(cfg, reference, current, stripe)
        for row, records in enumerate(rows):
            beats.extend(stripe_row_beats(stripe, row, records))
    return beats


# pixel beats

def pack_pixels(frame):
    beats = []
    for line in frame:
        for k in range(0, len(line), 8):
            beats.append(sum(pixel << (8 * i) for i, pixel in enumerate(line[k:k + 8])))
    return beats


def unpack_pixels(beats, width, height):
    per_line = width // 8
    if len(beats) < per_line * height:
        raise ValueError(f"{len(beats)} beats for a {width} x {height} frame")
    frame = []
    for y in range(height):
        line = []
        for beat in beats[y * per_line:(y + 1) * per_line]:
            line.extend((beat >> (8 * i)) & 0xFF for i in range(8))
        frame.append(line)
    return frame


# stream ingest and pairing

@dataclass(frozen=True)
class ReferenceBeat:
    data: int
    first: bool = False
    pair: int = 0


@dataclass(frozen=True)
class CurrentBeat:
    data: int
    cfg: bool = False


@dataclass(frozen=True)
class Frame:
    config: Config
    reference: list
    current: list
    stripes: range


def pair_frames(reference_beats, current_beats, lanes=4):
    """Frames that start, from the beats offered after a reset.

    A frame whose beats run past the end of either list is left out. Below
    four lanes each copy runs the pass that its configuration beat names, and
    a copy whose pass is beyond the last of its width is dropped like a
    current frame out of step.
    """
    frames = []
    ref_index = 0
    cur_index = 0
    while True:
        # discard up to the next frame start on each stream
        while ref_index < len(reference_beats) and not reference_beats[ref_index].first:
            ref_index += 1
        while cur_index < len(current_beats) and not current_beats[cur_index].cfg:
            cur_index += 1
        if ref_index >= len(reference_beats) or cur_index >= len(current_beats):
            return frames

        word = current_beats[cur_index].data
        config = decode_config(word)
        pass_number = config_pass(word) if lanes < 4 else 0
        distance = (reference_beats[ref_index].pair - config.pair) % PAIR_COUNT
        if distance in (1, 2) or (distance == 0 and pass_number >= pass_count(config, lanes)):
            cur_index += 1
            continue
        if distance == 3:
            ref_index += 1
            continue

        ref_end = ref_index + config.beats
        cur_end = cur_index + 1 + config.beats
        if ref_end > len(reference_beats) or cur_end > len(current_beats):
            return frames
        reference = unpack_pixels([beat.data for beat in reference_beats[ref_index:ref_end]],
                                  config.width, config.height)
        current = unpack_pixels([beat.data for beat in current_beats[cur_index + 1:cur_end]],
                                config.width, config.height)
        ref_index = ref_end
        cur_index = cur_end

        first_stripe = pass_number * lanes
        stripes = range(first_stripe, min(first_stripe + lanes, config.stripes))
        frames.append(Frame(config, reference, current, stripes))


# test frames

def value_noise(rng, width, height, spacing, amplitude):
    """Piecewise bilinear noise, sampled at eighth-pixel positions."""
    margin = 4
    columns = width // spacing + 2 * margin + 2
    lines = height // spacing + 2 * margin + 2
    nodes = [[rng.randrange(amplitude + 1) for _ in range(columns)] for _ in range(lines)]
    period = 8 * spacing

    def sample(y8, x8):
        gy, ry = divmod(y8 + margin * period, period)
        gx, rx = divmod(x8 + margin * period, period)
        top = nodes[gy][gx] * (period - rx) + nodes[gy][gx + 1] * rx
        bottom = nodes[gy + 1][gx] * (period - rx) + nodes[gy + 1][gx + 1] * rx
        total = top * (period - ry) + bottom * ry
        return (total + period * period // 2) // (period * period)

    return sample


def make_frames(width, height, seed, move_x, move_y, noise, contrast=1, invert=False):
    """Reference texture and the current frame moved by (move_x, move_y) eighth pixels.

    A contrast above 1 stretches the texture about grey 128 and clips it, and
    invert turns the current frame into its negative.
    """
    rng = random.Random(seed)
    coarse = value_noise(rng, width, height, 11, 150)
    fine = value_noise(rng, width, height, 4, 80)

    def texture(y8, x8):
        value = 12 + coarse(y8, x8) + fine(y8, x8)
        if contrast == 1:
            return value
        return limit(128 + contrast * (value - 128), 0, 255)

    def moved(y, x):
        value = texture(8 * y + move_y, 8 * x + move_x)
        return 255 - value if invert else value

    reference = [[texture(8 * y, 8 * x) for x in range(width)] for y in range(height)]
    current = [[limit(moved(y, x) + rng.randint(-noise, noise), 0, 255)
                for x in range(width)] for y in range(height)]
    return reference, current


@dataclass(frozen=True)
class CaseSettings:
    name: str
    width: int
    height: int
    seed: int
    move_x: int
    move_y: int
    noise: int
    gain: int
    shift: int
    clamp_x: int
    clamp_y: int
    pair: int = 0
    ignored_bits: int = 0
    contrast: int = 1
    invert: bool = False


GOLDEN_CASES = [
    CaseSettings("golden_two_stripes", width=960, height=20, seed=1, move_x=19, move_y=-11,
                 noise=2, gain=3, shift=19, clamp_x=96, clamp_y=64, pair=1),
    CaseSettings("golden_four_stripes", width=1920, height=12, seed=2, move_x=-27, move_y=13,
                 noise=2, gain=3, shift=19, clamp_x=24, clamp_y=16, pair=2),
    CaseSettings("golden_limits", width=1003, height=6, seed=3, move_x=-35, move_y=-30,
                 noise=3, gain=5, shift=17, clamp_x=120, clamp_y=127, pair=3,
                 ignored_bits=0x8080_E000_C800_F800),
]


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def read_hex(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def write_case(directory, name, config_word, reference, current):
    config = decode_config(config_word)
    beats = frame_beats(config, reference, current)
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / f"{name}_cfg.hex", [config_word], 16)
    write_hex(directory / f"{name}_ref.hex", pack_pixels(reference), 16)
    write_hex(directory / f"{name}_cur.hex", pack_pixels(current), 16)
    write_hex(directory / f"{name}_out.hex", [beat.data for beat in beats], 16)
    write_hex(directory / f"{name}_tag.hex", [beat.tag for beat in beats], 4)
    return config, beats


def build_case(settings):
    config_word = encode_config(settings.width, settings.height, settings.pair, settings.gain,
                                settings.shift, settings.clamp_x, settings.clamp_y)
    config_word |= settings.ignored_bits
    config = decode_config(config_word)
    reference, current = make_frames(config.width, config.height, settings.seed,
                                     settings.move_x, settings.move_y, settings.noise,
                                     settings.contrast, settings.invert)
    return config_word, reference, current


def datapath_words(cfg, reference, current, stripes=None):
    """One word per vector of the frame, for a test of one lane's datapath alone.

    Fields from the most significant end: patch (128 bits, P[a][b] at
    8*(4a+b)), current neighbourhood (72 bits, c[i][j] at 8*(3i+j)), start
    vx, start vy, gain, shift, cx, cy, final vx, final vy (8 bits each) and
    the residual (16 bits), 280 bits in all.
    """
    if stripes is None:
        stripes = range(cfg.stripes)
    words = []
    for stripe in stripes:
        row_start = (0, 0)
        for y in range(cfg.height):
            vx, vy = row_start
            for x in stripe_columns(cfg, stripe):
                patch, neighbourhood = pixel_inputs(cfg, reference, current, x, y, vx, vy)
                final_x, final_y, residual = update_vector(patch, neighbourhood, vx, vy, cfg.gain,
                                                           cfg.shift, cfg.clamp_x, cfg.clamp_y)
                patch_bits = sum(patch[a][b] << (8 * (4 * a + b)) for a in range(4) for b in range(4))
                current_bits = sum(neighbourhood[i][j] << (8 * (3 * i + j))
                                   for i in range(3) for j in range(3))
                word = patch_bits
                for value, width in ((current_bits, 72), (vx, 8), (vy, 8), (cfg.gain, 8),
                                     (cfg.shift, 8), (cfg.clamp_x, 8), (cfg.clamp_y, 8),
                                     (final_x, 8), (final_y, 8), (residual, 16)):
                    word = word << width | (value & ((1 << width) - 1))
                words.append(word)
                if x == STRIPE_WIDTH * stripe:
                    row_start = (final_x, final_y)
                vx, vy = final_x, final_y
    return words


# command line

def command_golden(arguments):
    directory = pathlib.Path(arguments.out)
    for settings in GOLDEN_CASES:
        if arguments.case and settings.name not in arguments.case:
            continue
        config_word, reference, current = build_case(settings)
        config, beats = write_case(directory, settings.name, config_word, reference, current)
        print(f"{settings.name}: {config.width} x {config.height}, {config.stripes} stripes, "
              f"{config.beats} input beats, {len(beats)} output beats")


def command_case(arguments):
    settings = CaseSettings(arguments.name, arguments.width, arguments.height, arguments.seed,
                            arguments.move_x, arguments.move_y, arguments.noise, arguments.gain,
                            arguments.shift, arguments.clamp_x, arguments.clamp_y, arguments.pair,
                            contrast=arguments.contrast, invert=arguments.invert)
    config_word, reference, current = build_case(settings)
    config, beats = write_case(pathlib.Path(arguments.out), settings.name, config_word,
                               reference, current)
    print(f"{settings.name}: {config.width} x {config.height}, {config.beats} input beats, "
          f"{len(beats)} output beats")


def command_run(arguments):
    config = decode_config(read_hex(arguments.cfg)[0])
    reference = unpack_pixels(read_hex(arguments.ref), config.width, config.height)
    current = unpack_pixels(read_hex(arguments.cur), config.width, config.height)
    beats = frame_beats(config, reference, current)
    write_hex(pathlib.Path(arguments.out), [beat.data for beat in beats], 16)
    if arguments.tag:
        write_hex(pathlib.Path(arguments.tag), [beat.tag for beat in beats], 4)


def command_datapath(arguments):
    config = decode_config(read_hex(arguments.cfg)[0])
    reference = unpack_pixels(read_hex(arguments.ref), config.width, config.height)
    current = unpack_pixels(read_hex(arguments.cur), config.width, config.height)
    words = datapath_words(config, reference, current)
    if arguments.count:
        words = words[:arguments.count]
    write_hex(pathlib.Path(arguments.out), words, 70)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="mvr_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    golden = commands.add_parser("golden", help="write the golden cases")
    golden.add_argument("--out", required=True, help="output folder")
    golden.add_argument("--case", action="append", help="write only this case (repeatable)")
    golden.set_defaults(handler=command_golden)

    case = commands.add_parser("case", help="write one generated case")
    case.add_argument("--out", required=True, help="output folder")
    case.add_argument("--name", required=True)
    case.add_argument("--width", type=int, required=True)
    case.add_argument("--height", type=int, required=True)
    case.add_argument("--seed", type=int, default=1)
    case.add_argument("--move-x", type=int, default=19, help="eighth pixels")
    case.add_argument("--move-y", type=int, default=-11, help="eighth pixels")
    case.add_argument("--noise", type=int, default=2)
    case.add_argument("--gain", type=int, default=3)
    case.add_argument("--shift", type=int, default=16)
    case.add_argument("--clamp-x", type=int, default=96)
    case.add_argument("--clamp-y", type=int, default=64)
    case.add_argument("--pair", type=int, default=0)
    case.add_argument("--contrast", type=int, default=1, help="texture stretched about grey 128")
    case.add_argument("--invert", action="store_true", help="current frame as a negative")
    case.set_defaults(handler=command_case)

    run = commands.add_parser("run", help="expected south beats of one frame from hex files")
    run.add_argument("--cfg", required=True)
    run.add_argument("--ref", required=True)
    run.add_argument("--cur", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--tag")
    run.set_defaults(handler=command_run)

    datapath = commands.add_parser("datapath",
                                   help="inputs and outputs of every vector update of one frame")
    datapath.add_argument("--cfg", required=True)
    datapath.add_argument("--ref", required=True)
    datapath.add_argument("--cur", required=True)
    datapath.add_argument("--out", required=True)
    datapath.add_argument("--count", type=int, help="write only the first COUNT vectors")
    datapath.set_defaults(handler=command_datapath)

    arguments = parser.parse_args(argv)
    arguments.handler(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
