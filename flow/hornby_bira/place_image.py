"""Placement picture of the top level."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Fill colours by kind of instance, drawn in this order
KINDS = [
    ("partition", 0xB8B8B8),
    ("sram", 0x7F7F7F),
    ("tap", 0xC8D6E5),
    ("cell", 0x3A6EA5),
    ("TAP", 0x2CA02C),
    ("port buffer", 0xE08A1E),
    ("clamp", 0xD62728),
    ("tck root", 0x9467BD),
    ("TAP pin", 0x000000),
]

TAP_PINS = ("tck", "trst_n", "tms", "tdi", "tdo", "tdo_en")


def kind_of(name, master):
    if master == "bira_ra":
        return "partition"
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith("TAPCELL"):
        return "tap"
    if "u_clamp" in name:
        return "clamp"
    if name == "tck_root":
        return "tck root"
    if name.startswith("u_tap/"):
        return "TAP"
    if re.match(r"(input|output)\d+$", name) and master.startswith("BUF"):
        return "port buffer"
    return "cell"


def macro_sizes(lef_files):
    """{master: (width, height)} in um."""
    sizes = {}
    for path in lef_files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def placed_components(def_file):
    """The DEF's units, die box and each placed component as (name, master, x, y, orient)."""
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(number) / units for number in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", section):
        components.append((name, master, float(x) / units, float(y) / units, orient))
    pins = {}
    pin_section = text[text.index("\nPINS"):text.index("END PINS")]
    for name, x, y in re.findall(r"- (\S+) \+ NET[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", pin_section):
        pins[name] = (float(x) / units, float(y) / units)
    return die, components, pins


def main(def_file, lef_files, image, window=None):
    # Read the placement and the cell sizes
    sizes = macro_sizes(lef_files)
    die, components, pins = placed_components(def_file)
    print(f"image: {len(components)} placed instances in {def_file}")

    # Draw each instance's box on the layer of its kind
    picture = db.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("hornby_bira")
    layers = {kind: picture.layer(number, 0) for number, (kind, _) in enumerate(KINDS, start=1)}
    outline = picture.layer(100, 0)
    canvas.shapes(outline).insert(db.DBox(*die))
    counts = dict.fromkeys(layers, 0)
    for name, master, x, y, orient in components:
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = kind_of(name, master)
        canvas.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
        counts[kind] += 1
    for name in TAP_PINS:
        if name in pins:
            x, y = pins[name]
            canvas.shapes(layers["TAP pin"]).insert(db.DBox(x, y - 0.1, x + 1.0, y + 0.1))
            counts["TAP pin"] += 1
    print("image: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))

    # Render and save
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(picture)
    view.select_cell(view.cellview(index).layout().cell("hornby_bira").cell_index(), index)
    for number, (kind, colour) in enumerate(KINDS, start=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.name = kind
        view.insert_layer(view.end_layers(), properties)
    frame = lay.LayerPropertiesNode()
    frame.source = f"100/0@{index + 1}"
    frame.frame_color = 0x000000
    frame.dither_pattern = 1
    view.insert_layer(view.end_layers(), frame)
    view.max_hier()
    if window:
        view.zoom_box(db.DBox(*window))
        left, bottom, right, top = window
        height = 1000
        width = max(200, round(height * (right - left) / (top - bottom)))
    else:
        view.zoom_fit()
        width, height = 1500, 1000
    view.save_image(image, width, height)
    print(f"image: wrote {image}")


if __name__ == "__main__":
    # An optional --window LEFT BOTTOM RIGHT TOP in um crops the picture
    arguments = sys.argv[1:]
    window = None
    if arguments and arguments[0] == "--window":
        window = [float(value) for value in arguments[1:5]]
        arguments = arguments[5:]
    main(arguments[0], arguments[1:-1], arguments[-1], window)
