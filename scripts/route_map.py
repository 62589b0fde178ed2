"""Horizontal routing demand: a PNG of guides on M2, M4 and M6 against their derated tracks."""

import sys

import numpy

from unit_map import write_png

PITCHES = {"M2": 36, "M4": 48, "M6": 64}
DERATE = 0.85
CUTS = (41040, 80370, 120270, 160170, 200070, 239970, 279300, 319200)
BIN = (4, 8)
SCALE = 4


def demand(path):
    with open(path) as source:
        grid_x = numpy.array([int(value) for value in source.readline().split()[1:]])
        grid_y = numpy.array([int(value) for value in source.readline().split()[1:]])
        count = numpy.zeros((len(grid_y) + 1, len(grid_x) + 1))
        for line in source:
            layer, _, x0, y0, x1, y1 = line.split()
            if layer not in PITCHES:
                continue
            i0 = numpy.searchsorted(grid_x, int(x0), "right") - 1
            i1 = numpy.searchsorted(grid_x, int(x1), "left")
            j0 = numpy.searchsorted(grid_y, int(y0), "right") - 1
            j1 = numpy.searchsorted(grid_y, int(y1), "left")
            count[j0, i0] += 1
            count[j0, i1] -= 1
            count[j1, i0] -= 1
            count[j1, i1] += 1
    count = count.cumsum(0).cumsum(1)[:len(grid_y), :len(grid_x)]
    cell = grid_x[1] - grid_x[0]
    tracks = sum(cell / pitch * DERATE for pitch in PITCHES.values())
    rows, columns = len(grid_y) // BIN[0], len(grid_x) // BIN[1]
    binned = count[:rows * BIN[0], :columns * BIN[1]].reshape(rows, BIN[0], columns, BIN[1]).mean(axis=(1, 3))
    return binned / tracks, cell * BIN[1]


def main(guides_path, png_path):
    use, bin_width = demand(guides_path)
    value = numpy.clip(use, 0, 1)
    colour = numpy.stack([numpy.clip(2 * value - 0.6, 0, 1), numpy.clip(1 - abs(2 * value - 1), 0, 1),
                          numpy.clip(1 - 2.5 * value, 0, 1)], -1)
    image = numpy.kron((colour * 255).astype(numpy.uint8), numpy.ones((SCALE, SCALE, 1), dtype=numpy.uint8))[::-1]

    # Mark the cut lines in white
    for cut in CUTS:
        image[:, int(cut / bin_width * SCALE), :] = 255
    height, width = image.shape[:2]
    write_png(png_path, width, height, bytearray(image.tobytes()))
    profile = use.mean(axis=0)
    peak = int(profile.argmax())
    print(f"route map: peak column at x = {peak * bin_width / 1000:.0f} um, {profile[peak]:.2f} of the tracks")
    print(f"route map: wrote {png_path} ({width} x {height})")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
