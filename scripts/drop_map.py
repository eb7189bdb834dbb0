import struct
import sys
import zlib

# Each pixel is a square of the block, coloured by the worst drop of the cell
# supply pins in it, from blue at 0 to red at the 24 mV limit. VDD is drawn
# above VSS, taps white, squares without cells grey.
UM_PER_PIXEL = 8.0
LIMIT_MV = 24.0
GAP = 4


def read_voltages(path, net, scale):
    points = []
    with open(path) as handle:
        next(handle)
        for line in handle:
            instance, terminal, layer, x, y, voltage = line.rstrip("\n").split(",")
            drop = 1.2 - float(voltage) if net == "VDD" else float(voltage)
            points.append((float(x), float(y), 1e3 * scale * drop))
    return points


def read_taps(path):
    with open(path) as handle:
        return [tuple(map(float, line.split(",")[:2])) for line in handle if line.strip()]


def colour(drop):
    share = min(max(drop / LIMIT_MV, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.35, (20, 170, 200)), (0.6, (80, 200, 60)), (0.8, (240, 210, 30)), (1.0, (220, 30, 20))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def panel(points, taps, width, height):
    columns = int(width / UM_PER_PIXEL) + 1
    rows = int(height / UM_PER_PIXEL) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        row = rows - 1 - int(y / UM_PER_PIXEL)
        column = int(x / UM_PER_PIXEL)
        if 0 <= row < rows and 0 <= column < columns and (worst[row][column] is None or drop > worst[row][column]):
            worst[row][column] = drop
    pixels = [[(90, 90, 90) if drop is None else colour(drop) for drop in line] for line in worst]
    for x, y in taps:
        row = rows - 1 - int(y / UM_PER_PIXEL)
        column = int(x / UM_PER_PIXEL)
        for r in range(row - 2, row + 3):
            for c in range(column - 1, column + 2):
                if 0 <= r < rows and 0 <= c < columns:
                    pixels[r][c] = (255, 255, 255)
    return pixels


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    vdd, vss, vdd_taps, vss_taps, scale, output = sys.argv[1:7]
    scale = float(scale)
    supply = read_voltages(vdd, "VDD", scale)
    ground = read_voltages(vss, "VSS", scale)
    width = max(x for x, _, _ in supply + ground)
    height = max(y for _, y, _ in supply + ground)
    top = panel(supply, read_taps(vdd_taps), width, height)
    bottom = panel(ground, read_taps(vss_taps), width, height)
    legend = [[colour(LIMIT_MV * column / (len(top[0]) - 1)) for column in range(len(top[0]))]] * 6
    blank = [[(255, 255, 255)] * len(top[0])] * GAP
    write_png(output, top + blank + bottom + blank + legend)
    worst_supply = max(drop for _, _, drop in supply)
    worst_ground = max(drop for _, _, drop in ground)
    print(f"drop map: {len(top[0])} by {2 * len(top) + 6 + 2 * GAP} pixels, {UM_PER_PIXEL} um a pixel, "
          f"worst VDD {worst_supply:.1f} mV, VSS {worst_ground:.1f} mV at {scale} times")


if __name__ == "__main__":
    main()
