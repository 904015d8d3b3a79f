#!/usr/bin/env python3
import argparse
import json
import os
import struct
import subprocess
import sys
import zlib

# The export step runs in openroad's own Python, which has neither module.
try:
    import numpy
    import pya
except ImportError:
    numpy = pya = None

MONITOR = "thermal_droop_monitor"
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP_PRE", "ENDCAP_POST",
            "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
SUPERSAMPLE = 4
LEGEND_HEIGHT = 22

# COLOURS
BACKGROUND = (14, 17, 28)
TEXT = (215, 215, 210)
CLASSES = {
    "fill": (38, 44, 56),
    "cell": (150, 150, 142),
    "macro": (45, 90, 158),
    "monitor": (235, 130, 30),
}
MACRO_EDGE = (130, 170, 225)
KEEPOUT = (255, 255, 255)

# Dense signal layers are drawn as a stipple along their routing direction, M7 wire by wire.
LAYERS = {
    "M2": ((90, 120, 240), "rows"),
    "M3": ((240, 90, 90), "columns"),
    "M4": ((250, 160, 60), "rows"),
    "M5": ((70, 190, 255), "columns"),
    "M6": ((150, 235, 60), "rows"),
    "M7": ((255, 80, 224), "wires"),
    "M8": ((235, 50, 50), "rows"),
    "M9": ((250, 210, 40), "columns"),
}
STIPPLE = 4
SIGNAL_OPACITY = 0.75
# A wire is far narrower than a pixel, so its coverage is raised before it is drawn.
SIGNAL_GAIN = 2.0
# Straps are drawn as a line along their centre, so that the cells and wires under the mesh stay visible.
STRAP_LINE = 2


# EXPORT
# Runs inside openroad, which alone reads the database. The kit's SRAMs have empty GDS, so the picture is
# drawn from a DEF of the block and the LEF views that the database holds.
def export(database, work):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    os.makedirs(work, exist_ok=True)

    lefs = [os.path.join(work, "tech.lef")]
    odb.write_tech_lef(db.getTech(), lefs[0])
    classes = {}
    for lib in db.getLibs():
        lefs.append(os.path.join(work, f"{lib.getName()}.lef"))
        odb.write_lef(lib, lefs[-1])
        for master in lib.getMasters():
            if master.getName() == MONITOR:
                classes[master.getName()] = "monitor"
            elif master.isBlock():
                classes[master.getName()] = "macro"
            elif master.getType() in PHYSICAL:
                classes[master.getName()] = "fill"
            else:
                classes[master.getName()] = "cell"

    odb.write_def(block, os.path.join(work, "block.def"))

    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    summary = {
        "lefs": lefs,
        "def": os.path.join(work, "block.def"),
        "die_um": [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale],
        "classes": classes,
    }
    with open(os.path.join(work, "export.json"), "w") as handle:
        json.dump(summary, handle)


def run_export(database, work):
    summary_path = os.path.join(work, "export.json")
    if os.path.exists(summary_path):
        os.remove(summary_path)
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-no_init", "-no_splash", "-python", "-exit",
               os.path.abspath(__file__), "--export", database, work]
    try:
        result = subprocess.run(command)
    except FileNotFoundError:
        sys.exit(f"layout_picture: cannot run {command[0]}")
    if result.returncode != 0 or not os.path.exists(summary_path):
        sys.exit(f"layout_picture: openroad could not export {database}")
    with open(summary_path) as handle:
        return json.load(handle)


# LAYOUT
# DEF gives routing and special routing the same layer name, so special routing gets a datatype of its own.
def read_layout(summary):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = summary["lefs"]
    config.read_lef_with_def = False
    config.special_routing_suffix = ".POWER"
    config.special_routing_datatype = 10
    options.lefdef_config = config

    layout = pya.Layout()
    layout.read(summary["def"], options)
    return layout


def corners(box):
    return (box.left, box.bottom, box.right, box.top)


def layer_region(layout, name):
    index = layout.find_layer(name)
    if index is None:
        return pya.Region()
    return pya.Region(layout.top_cell().shapes(index))


def collect(layout, summary, signal_layers, power_layers):
    top = layout.top_cell()
    shapes = {"die": tuple(round(value / layout.dbu) for value in summary["die_um"])}

    # Instances by class
    outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
    for kind in CLASSES:
        shapes[kind] = []
    unknown = set()
    for instance in top.each_inst():
        name = instance.cell.name
        kind = summary["classes"].get(name)
        if kind is not None:
            box = instance.bbox_per_layer(outline) if outline is not None else instance.bbox()
            shapes[kind].append(corners(box))
        elif not name.startswith("VIA_"):
            unknown.add(name)
    if unknown:
        sys.exit(f"layout_picture: instances of unknown masters: {', '.join(sorted(unknown)[:5])}")

    # Wires
    shapes["signal"] = {name: [corners(polygon.bbox()) for polygon in layer_region(layout, name).each()]
                        for name in signal_layers}
    shapes["power"] = {name: [corners(polygon.bbox()) for polygon in layer_region(layout, name + ".POWER").each()]
                       for name in power_layers}

    # Monitor keep-out
    # The halo is the placement blockage that encloses the monitor, the routing blockage the area over it that
    # is blocked on every layer from M1 to M4.
    shapes["halo"] = []
    shapes["blocked"] = []
    blockages = layer_region(layout, "PLACEMENT_BLK")
    for monitor in shapes["monitor"]:
        box = pya.Box(*monitor)
        shapes["halo"] += [corners(blockage.bbox()) for blockage in blockages.each() if blockage.bbox() & box == box]
        blocked = pya.Region(box)
        for name in ("M1", "M2", "M3", "M4"):
            blocked &= layer_region(layout, name + ".BLK")
        shapes["blocked"] += [corners(polygon.bbox()) for polygon in blocked.merged().each()]
    if len(shapes["monitor"]) != 1 or not shapes["halo"]:
        print(f"layout_picture: {len(shapes['monitor'])} monitors and {len(shapes['halo'])} halos in the database")
    return shapes


# RASTER
class Raster:
    def __init__(self, die, width):
        self.x0, self.y0, x1, y1 = die
        self.width = width
        self.height = max(1, round(width * (y1 - self.y0) / (x1 - self.x0)))
        self.scale = self.width * SUPERSAMPLE / (x1 - self.x0)
        self.pixel = (x1 - self.x0) / self.width

    # Share of each pixel that the boxes cover, with each box at least one subpixel wide and high.
    def coverage(self, boxes):
        columns, rows = self.width * SUPERSAMPLE, self.height * SUPERSAMPLE
        if len(boxes) == 0:
            return numpy.zeros((self.height, self.width))
        array = numpy.array(boxes, dtype=float)
        # The tolerance keeps a box that ends on a subpixel boundary from spilling into the next subpixel.
        left = numpy.clip(numpy.floor((array[:, 0] - self.x0) * self.scale + 1e-6), 0, columns - 1).astype(int)
        right = numpy.clip(numpy.ceil((array[:, 2] - self.x0) * self.scale - 1e-6), left + 1, columns).astype(int)
        bottom = numpy.clip(numpy.floor((array[:, 1] - self.y0) * self.scale + 1e-6), 0, rows - 1).astype(int)
        top = numpy.clip(numpy.ceil((array[:, 3] - self.y0) * self.scale - 1e-6), bottom + 1, rows).astype(int)

        steps = numpy.zeros((rows + 1, columns + 1), dtype=numpy.int32)
        numpy.add.at(steps, (bottom, left), 1)
        numpy.add.at(steps, (bottom, right), -1)
        numpy.add.at(steps, (top, left), -1)
        numpy.add.at(steps, (top, right), 1)
        covered = steps.cumsum(axis=0).cumsum(axis=1)[:rows, :columns] > 0
        fraction = covered.reshape(self.height, SUPERSAMPLE, self.width, SUPERSAMPLE).mean(axis=(1, 3))
        return fraction[::-1]

    # Lines are laid on whole pixels, so that they keep their own colour and add no blends to the palette.
    def snap(self, box):
        left, bottom, right, top = box
        return (self.x0 + round((left - self.x0) / self.pixel) * self.pixel,
                self.y0 + round((bottom - self.y0) / self.pixel) * self.pixel,
                self.x0 + round((right - self.x0) / self.pixel) * self.pixel,
                self.y0 + round((top - self.y0) / self.pixel) * self.pixel)

    def edges(self, boxes, pixels, outside=0):
        line = pixels * self.pixel
        frames = []
        for left, bottom, right, top in map(self.snap, boxes):
            left, bottom = left - outside * line, bottom - outside * line
            right, top = right + outside * line, top + outside * line
            frames += [(left, bottom, right, bottom + line), (left, top - line, right, top),
                       (left, bottom, left + line, top), (right - line, bottom, right, top)]
        return self.coverage(frames)

    def centre_lines(self, boxes, pixels):
        half = pixels * self.pixel / 2
        lines = []
        for left, bottom, right, top in boxes:
            if right - left < top - bottom:
                lines.append(((left + right) / 2 - half, bottom, (left + right) / 2 + half, top))
            else:
                lines.append((left, (bottom + top) / 2 - half, right, (bottom + top) / 2 + half))
        return self.coverage([self.snap(line) for line in lines])

    def stipple(self, direction):
        rows, columns = numpy.indices((self.height, self.width))
        return (columns % STIPPLE == 0) if direction == "columns" else (rows % STIPPLE == STIPPLE // 2)


def smooth(values, radius):
    padded = numpy.pad(values, radius, mode="edge")
    size = 2 * radius + 1
    total = numpy.zeros_like(values)
    for dy in range(size):
        for dx in range(size):
            total += padded[dy:dy + values.shape[0], dx:dx + values.shape[1]]
    return total / size ** 2


def levels(values, count):
    return numpy.round(numpy.clip(values, 0.0, 1.0) * count) / count


# DRAWING
# Cell and wire densities are smoothed and cut to a few levels, which keeps the PNG small.
def render(shapes):
    raster = shapes["raster"]
    image = numpy.empty((raster.height, raster.width, 3))
    image[:] = BACKGROUND

    def paint(colour, alpha):
        alpha = numpy.clip(alpha, 0.0, 1.0)[..., None]
        image[:] = image * (1.0 - alpha) + numpy.array(colour, dtype=float) * alpha

    macros = raster.coverage(shapes["macro"])
    monitor = raster.coverage(shapes["monitor"])
    paint(CLASSES["fill"], raster.coverage(shapes["fill"]))
    paint(CLASSES["cell"], levels(smooth(raster.coverage(shapes["cell"]), 2), 3))
    paint(CLASSES["macro"], macros)
    paint(MACRO_EDGE, raster.edges(shapes["macro"], 1))
    paint(CLASSES["monitor"], monitor)

    for name, boxes in shapes["signal"].items():
        colour, style = LAYERS[name]
        density = SIGNAL_GAIN * raster.coverage(boxes)
        if style == "wires":
            paint(colour, numpy.minimum(density, SIGNAL_OPACITY))
        else:
            paint(colour, SIGNAL_OPACITY * levels(smooth(density, 2), 2) * raster.stipple(style))
    for name, boxes in shapes["power"].items():
        paint(LAYERS[name][0], raster.centre_lines(boxes, STRAP_LINE))

    paint(KEEPOUT, raster.edges(shapes["blocked"], 1))
    paint(KEEPOUT, raster.edges(shapes["halo"], 2, outside=1))

    # The colours of the macros and the monitor may only stand where those are.
    owners = {CLASSES["macro"]: macros > 0, MACRO_EDGE: macros > 0, CLASSES["monitor"]: monitor > 0}
    return image, owners


# LEGEND
# A strip under the layout with a swatch and a name for each class and layer drawn. Text comes from
# KLayout's own font, one stroke to the pixel.
def legend(shapes, width):
    entries = [("cells", CLASSES["cell"], shapes["cell"]), ("SRAM", CLASSES["macro"], shapes["macro"]),
               ("monitor", CLASSES["monitor"], shapes["monitor"]), ("keep-out", KEEPOUT, shapes["halo"])]
    entries += [(f"{name} signal", LAYERS[name][0], boxes) for name, boxes in shapes["signal"].items()]
    entries += [(f"{name} power", LAYERS[name][0], boxes) for name, boxes in shapes["power"].items()]
    entries = [(label, colour) for label, colour, drawn in entries if drawn]

    strip = numpy.empty((LEGEND_HEIGHT, width, 3))
    strip[:] = BACKGROUND
    font = pya.TextGenerator.default_generator()
    step = width // max(1, len(entries))
    for index, (label, colour) in enumerate(entries):
        x = index * step + 6
        strip[6:16, x:x + 10] = colour
        if label == "keep-out":
            strip[8:14, x + 2:x + 8] = BACKGROUND

        # At a database unit of 0.05 um a stroke of the font is two units wide, and each pixel takes two.
        text = font.text(label, 0.05)
        box = text.bbox()
        area = text.rasterize(box.p1, pya.Vector(2, 2), pya.Vector(2, 2), (box.width() + 1) // 2,
                              (box.height() + 1) // 2)
        glyphs = numpy.array(area, dtype=float)[::-1] >= 2
        top = 11 - glyphs.shape[0] // 2
        region = strip[top:top + glyphs.shape[0], x + 14:x + 14 + glyphs.shape[1]]
        region[glyphs[:region.shape[0], :region.shape[1]]] = TEXT
    return strip


# PALETTE
# The drawing colours stay in the palette, and k-means finds the blends that fill the rest of it.
def quantize(image, fixed, size, owners):
    pixels = image.reshape(-1, 3)
    colours, counts = numpy.unique(numpy.round(pixels / 4) * 4, axis=0, return_counts=True)
    centres = [numpy.array(colour, dtype=float) for colour in fixed]
    for colour in colours[numpy.argsort(-counts)]:
        if len(centres) >= size:
            break
        if min(numpy.abs(colour - centre).sum() for centre in centres) > 24:
            centres.append(colour)
    centres = numpy.array(centres)

    for _ in range(12):
        nearest = ((colours[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2).argmin(axis=1)
        for index in range(len(fixed), len(centres)):
            members = nearest == index
            if members.any():
                centres[index] = (colours[members] * counts[members, None]).sum(axis=0) / counts[members].sum()

    palette = numpy.clip(numpy.round(centres), 0, 255).astype(numpy.uint8)
    owned = [(fixed.index(colour), mask.reshape(-1)) for colour, mask in owners.items()]
    indices = numpy.empty(len(pixels), dtype=numpy.uint8)
    for start in range(0, len(pixels), 65536):
        chunk = pixels[start:start + 65536]
        distance = ((chunk[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
        for index, mask in owned:
            distance[~mask[start:start + 65536], index] = numpy.inf
        indices[start:start + 65536] = distance.argmin(axis=1)
    return palette, indices.reshape(image.shape[:2])


def write_png(path, palette, indices, note):
    height, width = indices.shape
    depth = 4 if len(palette) <= 16 else 8
    if depth == 4:
        padded = numpy.zeros((height, width + width % 2), dtype=numpy.uint8)
        padded[:, :width] = indices
        rows = (padded[:, 0::2] << 4) | padded[:, 1::2]
    else:
        rows = indices
    raw = b"".join(b"\x00" + row.tobytes() for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, depth, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette.tobytes()))
        handle.write(chunk(b"tEXt", b"Comment\x00" + note.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--export":
        export(sys.argv[2], sys.argv[3])
        return

    parser = argparse.ArgumentParser(description="Draws a placed or routed database as a small PNG.")
    parser.add_argument("database", help="the .odb to draw")
    parser.add_argument("output", help="the PNG to write")
    parser.add_argument("--work", default="build/layout_picture", help="folder for the DEF and LEF views")
    parser.add_argument("--width", type=int, default=800, help="width in pixels")
    parser.add_argument("--colours", type=int, default=24, help="palette size")
    parser.add_argument("--max-bytes", type=int, default=150000, help="size above which 16 colours are used")
    parser.add_argument("--signal-layers", nargs="+", default=["M5", "M6", "M7"], choices=sorted(LAYERS))
    parser.add_argument("--power-layers", nargs="+", default=["M8", "M9"], choices=sorted(LAYERS))
    arguments = parser.parse_args()
    if numpy is None or pya is None:
        sys.exit("layout_picture: needs numpy and the klayout module")
    if not os.path.isfile(arguments.database):
        sys.exit(f"layout_picture: no database at {arguments.database}")

    summary = run_export(os.path.abspath(arguments.database), os.path.abspath(arguments.work))
    layout = read_layout(summary)
    shapes = collect(layout, summary, arguments.signal_layers, arguments.power_layers)
    shapes["raster"] = Raster(shapes["die"], arguments.width)
    image, owners = render(shapes)
    strip = legend(shapes, arguments.width)
    image = numpy.concatenate([image, strip])
    owners = {colour: numpy.concatenate([mask, numpy.ones(strip.shape[:2], dtype=bool)])
              for colour, mask in owners.items()}

    fixed = [BACKGROUND, TEXT, KEEPOUT, MACRO_EDGE, *CLASSES.values()]
    fixed += [LAYERS[name][0] for name in arguments.signal_layers + arguments.power_layers]
    # A denser layout than expected is drawn again with 16 colours, at 4 bits a pixel.
    for colours in dict.fromkeys([arguments.colours, min(arguments.colours, 16)]):
        palette, indices = quantize(image, list(dict.fromkeys(fixed)), colours, owners)
        write_png(arguments.output, palette, indices, f"Drawn by flow/layout_picture.py from {arguments.database}")
        if os.path.getsize(arguments.output) <= arguments.max_bytes:
            break
    print(f"layout_picture: {arguments.output}, {image.shape[1]} x {image.shape[0]} px, {len(palette)} colours, "
          f"{os.path.getsize(arguments.output)} bytes")


if __name__ == "__main__":
    main()
