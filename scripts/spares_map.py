import re
import sys

from congestion_map import WIDTH, read_def, read_lef_sizes


def main(def_path, spares_path, ppm_path, lefs):
    die, units, macros = read_def(def_path)
    sizes = read_lef_sizes(lefs)
    with open(def_path) as layout:
        text = layout.read()
    cells = [(int(x), int(y)) for x, y in re.findall(r"- \S+ sg13g2_(?!fill|decap)\w+ \+ (?:PLACED|FIRM|FIXED) \( (\d+) (\d+) \)", text)]
    spares = {}
    with open(spares_path) as listing:
        for line in listing:
            name, master, site, x, y = line.split()
            spares[name] = (site, int(x), int(y))
    placed = {name: (int(x), int(y)) for name, x, y in re.findall(r"- (spare_\S+) \S+ \+ (?:PLACED|FIRM|FIXED) \( (\d+) (\d+) \)", text)}
    if set(placed) != set(spares):
        sys.exit("spares map: the layout holds %d spare cells and the list %d" % (len(placed), len(spares)))

    scale = WIDTH / ((die[2] - die[0]) / units)
    height = int((die[3] - die[1]) / units * scale) + 1
    image = [[(255, 255, 255)] * WIDTH for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            line = image[height - 1 - row]
            for column in range(max(0, int(x0 * scale)), min(WIDTH, int(x1 * scale) + 1)):
                line[column] = colour

    # srams grey, other cells light grey, spares at the floor sites red and on the grid blue
    for master, x, y, orientation in macros:
        width, tall = sizes[master]
        fill(x / units, y / units, x / units + width, y / units + tall, (150, 150, 150))
    for x, y in cells:
        fill(x / units, y / units, x / units, y / units, (215, 215, 215))
    for name, (site, x, y) in spares.items():
        colour = (0, 70, 220) if site.startswith("grid") else (220, 0, 0)
        fill(x / units - 2, y / units - 2, x / units + 2, y / units + 2, colour)

    with open(ppm_path, "wb") as picture:
        picture.write(b"P6 %d %d 255\n" % (WIDTH, height))
        for line in image:
            picture.write(bytes(value for pixel in line for value in pixel))
    floor = sum(1 for site, x, y in spares.values() if not site.startswith("grid"))
    print("spares map: %d spare cells, %d at the floor sites" % (len(spares), floor))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
