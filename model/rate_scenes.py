#!/usr/bin/env python3
"""Write four-corner-radar scenes with every bin passing, one testbench case each."""

import argparse
import random
import sys
from fractions import Fraction
from itertools import chain
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dbs_model import SENSORS  # noqa: E402
from gen_cases import ONE, Case, corner_scene, fixed, norm, scaled  # noqa: E402

# middle of cell (64, 64), as in the scenes of hotspot
CENTER = (Fraction(129, 2), Fraction(129, 2))

# (D / 2, G) pairs of the required use
SHAPES = [(64, 128), (128, 64)]

# Four of the slowest cars known in the class, run on every call beside the random scenes.
# Each has D = 256 and G = 64 and is given as its magnitude seed, heading (hc, hs) and the four
# poses (pos_x, pos_y in 1/4096 cells, side).
CARS = {
    "car_p": (901, -410, 103, [(229734, 259081, 1), (236241, 284982, 1), (292143, 243402, 0), (298650, 269303, 0)]),
    "car_q": (902, 420, -157, [(292498, 271015, 0), (281082, 240475, 1), (247302, 287909, 0), (235886, 257369, 1)]),
    "car_r": (903, -709, -38, [(230109, 246142, 1), (228375, 278495, 1), (300009, 249889, 0), (298275, 282242, 0)]),
    "car_s": (904, 415, -81, [(302234, 273293, 1), (296020, 241454, 1), (232364, 286930, 0), (226150, 255091, 0)]),
}


def geometry(seed, half, gates, length, width, hc, hs, poses):
    sides = "".join(str(side) for _, _, side in poses)
    return (f"seed {seed:3d}  D {2 * half:3d}  G {gates:3d}  length {float(length):4.1f}  "
            f"width {float(width):3.1f}  hc {hc:5d}  hs {hs:5d}  gate {float(norm(hc, hs)) / ONE:.3f}  "
            f"sides {sides}")


def scene(seed):
    """Case and geometry of one scene. The car's length and width are drawn in tenths of a cell and its
    range gate from 0.10 to 0.20 cells, a heading vector (hc, hs) of length 410 to 819."""
    rng = random.Random(seed)
    length = Fraction(rng.randint(100, 200), 10)
    width = Fraction(rng.randint(60, 90), 10)
    step = rng.randint(410, 819)
    half, gates = rng.choice(SHAPES)
    while True:
        a, b = rng.randint(-64, 64), rng.randint(-64, 64)
        if a or b:
            break
    hc, hs = scaled(a, b, step)
    size = norm(a, b)
    ux, uy = Fraction(a) / size, Fraction(b) / size

    # Sensor i is at the front for odd i and on the left for i < 2. Both side mountings of the
    # right-hand radars occur, so odd seeds turn them the other way.
    poses = []
    for index in range(SENSORS):
        forward = length / 2 if index & 1 else -length / 2
        left = width / 2 if index < 2 else -width / 2
        x = CENTER[0] + forward * ux - left * uy
        y = CENTER[1] + forward * uy + left * ux
        side = int(index >= 2) if seed & 1 else index & 1
        poses.append((fixed(x), fixed(y), side))

    case = Case(f"scene_{seed:03d}", seed=seed)
    corner_scene(case, rng, half, gates, hc, hs, poses)
    return case, geometry(seed, half, gates, length, width, hc, hs, poses)


def car(name):
    """Case and geometry of a fixed car. Its length and width are the spread of the poses along and
    across the heading."""
    seed, hc, hs, poses = CARS[name]
    size = norm(hc, hs)
    along = [(x * hc + y * hs) / size / ONE for x, y, _ in poses]
    across = [(y * hc - x * hs) / size / ONE for x, y, _ in poses]
    length = max(along) - min(along)
    width = max(across) - min(across)

    case = Case(name, seed=seed)
    corner_scene(case, random.Random(seed), 128, 64, hc, hs, poses)
    return case, geometry(seed, 128, 64, length, width, hc, hs, poses)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="where the case folders go")
    parser.add_argument("--seeds", type=int, default=64, help="scenes 1 to SEEDS")
    args = parser.parse_args()

    scenes = chain((car(name) for name in CARS), (scene(seed) for seed in range(1, args.seeds + 1)))
    lines = []
    for case, line in scenes:
        folder = args.folder / case.name
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in case.files().items():
            (folder / name).write_text(text)
        lines.append(f"{case.name}  {line}\n")
    (args.folder / "scenes.txt").write_text("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
