#!/usr/bin/env python3
"""Write tests/cases/datapath_vectors.hex from the reference model.

The file holds vector updates of the golden_limits frame, followed by
groups of edge cases. Each group shares one gain, shift and clamp setting.
The word format is the one of ``mvr_model.py datapath``.
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import mvr_model  # noqa: E402

FRAME_VECTORS = 1500
GROUP_VECTORS = 64
HEADER = "// written by tests/datapath/make_vectors.py from the reference model, not to be edited"


def word(patch, neighbourhood, vx, vy, gain, shift, clamp_x, clamp_y):
    final_x, final_y, residual = mvr_model.update_vector(
        patch, neighbourhood, vx, vy, gain, shift, clamp_x, clamp_y)
    value = sum(patch[a][b] << (8 * (4 * a + b)) for a in range(4) for b in range(4))
    current = sum(neighbourhood[i][j] << (8 * (3 * i + j)) for i in range(3) for j in range(3))
    for field, width in ((current, 72), (vx, 8), (vy, 8), (gain, 8), (shift, 8),
                         (clamp_x, 8), (clamp_y, 8), (final_x, 8), (final_y, 8),
                         (residual, 16)):
        value = value << width | (field & ((1 << width) - 1))
    return value


def frame_words(cases):
    name = "golden_limits"
    config = mvr_model.decode_config(mvr_model.read_hex(cases / f"{name}_cfg.hex")[0])
    reference = mvr_model.unpack_pixels(mvr_model.read_hex(cases / f"{name}_ref.hex"),
                                        config.width, config.height)
    current = mvr_model.unpack_pixels(mvr_model.read_hex(cases / f"{name}_cur.hex"),
                                      config.width, config.height)
    return mvr_model.datapath_words(config, reference, current)[:FRAME_VECTORS]


def edge_words(rng):
    words = []

    def group(gain, shift, clamp_x, clamp_y, make):
        for _ in range(GROUP_VECTORS):
            patch, neighbourhood, vx, vy = make()
            words.append(word(patch, neighbourhood, vx, vy, gain, shift, clamp_x, clamp_y))

    def stripes():
        # alternate black and white columns or lines, bright or dark current pixels
        kind = rng.randrange(3)
        patch = [[255 * ((b if kind == 0 else a if kind == 1 else a + b) % 2) for b in range(4)]
                 for a in range(4)]
        level = rng.choice((0, 255))
        neighbourhood = [[level] * 3 for _ in range(3)]
        return patch, neighbourhood, 8 * rng.randrange(-16, 16), 8 * rng.randrange(-16, 16)

    def noise(spread):
        def make():
            base = rng.randrange(256 - spread)
            patch = [[base + rng.randrange(spread + 1) for _ in range(4)] for _ in range(4)]
            neighbourhood = [[base + rng.randrange(spread + 1) for _ in range(3)] for _ in range(3)]
            return patch, neighbourhood, rng.randrange(-128, 128), rng.randrange(-128, 128)
        return make

    def flat():
        patch = [[0] * 4 for _ in range(4)]
        neighbourhood = [[255] * 3 for _ in range(3)]
        return patch, neighbourhood, rng.randrange(-128, 128), rng.randrange(-128, 128)

    group(255, 0, 96, 64, stripes)
    group(255, 31, 96, 64, stripes)
    group(255, 31, 96, 64, noise(255))
    group(1, 31, 96, 64, noise(255))
    group(7, 1, 96, 64, noise(2))
    group(3, 2, 96, 64, noise(3))
    group(13, 5, 0, 0, noise(3))
    group(200, 24, 12, 7, noise(60))
    group(255, 20, 96, 64, noise(30))
    group(0, 9, 96, 64, noise(255))
    group(9, 0, 96, 64, noise(1))
    group(255, 17, 1, 1, flat)
    return words


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "datapath_vectors.hex"))
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args(argv)
    rng = random.Random(arguments.seed)
    words = frame_words(ROOT / "tests" / "cases") + edge_words(rng)
    lines = [HEADER] + [f"{word:070x}" for word in words]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{len(words)} vectors in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
