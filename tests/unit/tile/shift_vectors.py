#!/usr/bin/env python3
"""Write the shift network test vectors from the reference model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import irl_ref  # noqa: E402

FRAMES = 4


def hex_word(value, bits):
    return format(value, "0{}x".format((bits + 3) // 4))


def maps(rng):
    """Dead-track maps: every count up to SPARES at the bottom, the top and at random."""
    tracks = irl_ref.TRACKS
    cases = []
    for count in range(irl_ref.SPARES + 1):
        cases.append(("bottom", list(range(count))))
        cases.append(("top", list(range(tracks - count, tracks))))
        cases.append(("random", rng.sample(range(tracks), count)))
    cases.append(("both ends", [0, 1, 2, 3, 4, 5, 6, 7, 280, 281, 282, 283, 284, 285, 286, 287]))
    cases.append(("alternate", list(range(0, 32, 2))))
    return cases


def main():
    out = Path(sys.argv[1])
    rng = random.Random(2024)
    tracks = irl_ref.TRACKS
    lines = []
    cases = maps(rng)
    lines.append(hex_word(len(cases), 32))
    for name, dead in cases:
        dead_map = irl_ref.map_from_dead(dead)
        irl_ref.check_collisions(dead_map)
        used = irl_ref.used_tracks(dead_map)
        lines.append(hex_word(dead_map, tracks))
        lines.append(hex_word(used, tracks))
        for direction in ("tx", "rx"):
            for select in irl_ref.level_selects(dead_map, direction):
                lines.append(hex_word(select, tracks))
        for _ in range(FRAMES):
            frame = rng.getrandbits(irl_ref.FRAME)
            fill = rng.getrandbits(tracks)
            driven = irl_ref.tx_shift(frame, dead_map, fill=0)
            assert driven == irl_ref.tx_shift_direct(frame, dead_map, fill=0)
            assert irl_ref.rx_unshift(driven | (fill & ~used), dead_map) == frame
            lines.append(hex_word(frame, irl_ref.FRAME))
            lines.append(hex_word(driven, tracks))
            lines.append(hex_word(fill, tracks))
        print(f"shift_vectors: {name:9s} {len(dead):2d} dead tracks")
    out.write_text("\n".join(lines) + "\n")
    print(f"shift_vectors: {len(cases)} maps written to {out}")


if __name__ == "__main__":
    main()
