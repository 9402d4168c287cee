import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, lef_dir, png_path = sys.argv[1:4]
width_px = int(sys.argv[4]) if len(sys.argv) > 4 else 640

# placed design without wiring: cells, taps, fences, clock trunk, register files, regional gates, pins

# cell sizes from the kit's LEFs
sizes = {}
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_32x46.lef"):
    macro = None
    with open(f"{lef_dir}/{name}") as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# what the picture shows, back to front
kinds = ["core", "cell", "tap", "fence", "eco", "trunk", "macro", "gate", "pin"]
style = {
    "core": (0xffffff, 0x606060, 1),
    "cell": (0xd8d8d8, 0xd8d8d8, 0),
    "tap": (0x9a9a9a, 0x9a9a9a, 0),
    "fence": (0xf2c14e, 0xc08a00, 1),
    "eco": (0xff7f0e, 0xff7f0e, 0),
    "trunk": (0x1f8a3b, 0x1f8a3b, 0),
    "macro": (0x3b6fd0, 0x1d3f80, 0),
    "gate": (0xd62728, 0x7a0000, 0),
    "pin": (0x8e44ad, 0x8e44ad, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dmc_sched_floorplan")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}

units = 1000
section = None
counts = dict.fromkeys(kinds, 0)
component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
region = re.compile(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
placed_pin = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
pin_name = None
pin_special = False


def scaled(value):
    return int(round(int(value) * 1000 / units))


with open(def_path) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [scaled(v) for v in re.findall(r"-?\d+", line)]
            top.shapes(layers["core"]).insert(db.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
        elif words[0] in ("COMPONENTS", "REGIONS", "PINS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "REGIONS":
            match = region.search(line)
            if match:
                x0, y0, x1, y1 = (scaled(v) for v in match.groups()[1:])
                top.shapes(layers["fence"]).insert(db.Box(x0, y0, x1, y1))
                counts["fence"] += 1
        elif section == "COMPONENTS":
            match = component.search(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = scaled(x), scaled(y)
            box = db.Box(x0, y0, x0 + int(width * 1000), y0 + int(height * 1000))
            if master.startswith("fakeregfile"):
                kind = "macro"
            elif master.startswith("TAPCELL"):
                kind = "tap"
            elif name.endswith("_gate.u_icg"):
                # regional gates are drawn large enough to find
                kind = "gate"
                box = box.enlarged(1500, 1500)
            elif name.startswith("eco_"):
                # cells of a functional ECO's netlist patch
                kind = "eco"
                box = box.enlarged(300, 300)
            elif name.startswith("clock_trunk") or name.startswith("scan_feed"):
                kind = "trunk"
                box = box.enlarged(600, 600)
            else:
                kind = "cell"
            top.shapes(layers[kind]).insert(box)
            counts[kind] += 1
        elif section == "PINS":
            if words[0] == "-":
                pin_name = words[1]
                pin_special = "SPECIAL" in words
            match = placed_pin.search(line)
            if match and pin_name and not pin_special:
                x, y = (scaled(v) for v in match.groups())
                top.shapes(layers["pin"]).insert(db.Box(x - 500, y - 500, x + 500, y + 500))
                counts["pin"] += 1
                pin_name = None

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview().cell = top
view.clear_layers()
for number, kind in enumerate(kinds):
    fill, frame, dither = style[kind]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 2 if kind == "fence" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.bbox()
height_px = int(width_px * box.height() / box.width())
view.save_image(png_path, width_px, height_px)
print("floorplan picture: " + ", ".join(f"{counts[kind]} {kind}" for kind in kinds if kind != "core"))
