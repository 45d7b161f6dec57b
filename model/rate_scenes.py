#!/usr/bin/env python3
"""Write random four-corner-radar scenes with every bin passing, one testbench case each."""

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dbs_model import SENSORS  # noqa: E402
from gen_cases import Case, corner_scene, fixed, norm, scaled  # noqa: E402

# middle of cell (64, 64), as in the scenes of hotspot
CENTER = (Fraction(129, 2), Fraction(129, 2))

# (D / 2, G) pairs of the required use
SHAPES = [(64, 128), (128, 64)]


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
    sides = "".join(str(side) for _, _, side in poses)
    geometry = (f"seed {seed:3d}  D {2 * half:3d}  G {gates:3d}  length {float(length):4.1f}  "
                f"width {float(width):3.1f}  hc {hc:5d}  hs {hs:5d}  gate {float(norm(hc, hs)) / 4096:.3f}  "
                f"sides {sides}")
    return case, geometry


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="where the case folders go")
    parser.add_argument("--seeds", type=int, default=64, help="scenes 1 to SEEDS")
    args = parser.parse_args()

    lines = []
    for seed in range(1, args.seeds + 1):
        case, geometry = scene(seed)
        folder = args.folder / case.name
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in case.files().items():
            (folder / name).write_text(text)
        lines.append(f"{case.name}  {geometry}\n")
    (args.folder / "scenes.txt").write_text("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
