import re
import sys

WIDTH = 1000


def read_def(path):
    macros = []
    with open(path) as layout:
        text = layout.read()
    found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = tuple(int(value) for value in found.groups())
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for name, master, x, y, orientation in re.findall(
            r"- (\S+) (RM_IHPSG13_\w+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        macros.append((master, int(x), int(y), orientation))
    return die, units, macros


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_congestion(path):
    cells = []
    overflow = None
    with open(path) as report:
        for line in report:
            found = re.search(r"congestion:(-?\d+)", line)
            if found:
                overflow = int(found.group(1))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and overflow is not None:
                cells.append((tuple(float(value) for value in found.groups()), overflow))
                overflow = None
    return cells


def main(def_path, report_path, ppm_path, lefs):
    die, units, macros = read_def(def_path)
    sizes = read_lef_sizes(lefs)
    cells = read_congestion(report_path)
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    scale = WIDTH / die_width
    height = int(die_height * scale) + 1
    image = [[(255, 255, 255)] * WIDTH for _ in range(height)]

    def fill(x0, y0, x1, y1, colour, blend=False):
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            line = image[height - 1 - row]
            for column in range(max(0, int(x0 * scale)), min(WIDTH, int(x1 * scale) + 1)):
                line[column] = colour

    # srams in grey, congested gcells from yellow to red by their overflow in tracks
    for master, x, y, orientation in macros:
        width, tall = sizes[master]
        if orientation in ("R90", "R270", "MXR90", "MYR90"):
            width, tall = tall, width
        fill(x / units, y / units, x / units + width, y / units + tall, (170, 170, 170))
    worst = max([overflow for box, overflow in cells] + [1])
    for (x0, y0, x1, y1), overflow in sorted(cells, key=lambda cell: cell[1]):
        share = min(1.0, max(0, overflow) / worst)
        fill(x0, y0, x1, y1, (255, int(220 * (1 - share)), 0))

    with open(ppm_path, "wb") as picture:
        picture.write(b"P6 %d %d 255\n" % (WIDTH, height))
        for line in image:
            picture.write(bytes(value for pixel in line for value in pixel))
    print("congestion map: %d congested gcells, worst overflow %d tracks" % (len(cells), worst))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
