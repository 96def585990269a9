# Floorplan and scan target check

import argparse
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The top is held to the specification's 53% after routing, with the cells
# and macros of u_ra counted over its core. The partition alone is held
# before routing to the 54.5% that its core was sized for.
UTILIZATION_BAND = (50.0, 56.0)
PARTITION_UTILIZATION_BAND = (51.5, 57.5)
ASPECT_BAND = (1.4, 1.6)
SLVT_LIMIT = 35.0
STREET_BAND = (14.0, 18.0)
COLUMN_BAND = (25.0, 35.0)
STRIP_BAND = (4.0, 8.0)
MAX_SIGNAL_LAYER = "M7"

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")
AND2 = re.compile(r"^AND2x")
CLOCK_GATE = re.compile(r"^ICG")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")

LEVELS = {
    "bira_ra": {
        "macros": {"fakeram7_64x256": 8, "fakeram7_256x34": 2},
        "chains": {index: "clk" for index in range(16)},
        "supplies": {"VDD_RA": {"M7"}, "VSS": {"M7"}},
        "non_scan": [],
    },
    "hornby_bira": {
        "macros": {"fakeram_256x64": 1, "bira_ra": 1},
        "chains": {16: "clk", 17: "clk", 18: "cfg_clk"},
        "partition_chains": 16,
        "supplies": {"VDD": {"M9"}, "VDD_RA": {"M9"}, "VSS": {"M9"}},
        # Flops that the specification keeps out of scan
        "non_scan": [
            ("TAP", re.compile(r"^u_tap/")),
            ("ISO", re.compile(r"^u_cfg/iso_flop")),
            ("RA_RESET", re.compile(r"^u_cfg/ra_reset_flop")),
            ("rst_n sync", re.compile(r"^u_clk_reset/first(\$|$)")),
            ("cfg_rst_n sync", re.compile(r"^u_cfg_reset/first(\$|$)")),
            ("trst_n sync", re.compile(r"^u_tap_clk/u_trst_sync/stage\\?\[[01]\\?\](\$|$)")),
        ],
    },
}


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, figure, limit):
        if ok:
            self.passed += 1
            print(f"PASS {name}: {figure}", flush=True)
        else:
            self.failed += 1
            print(f"FAIL {name}: {figure}, limit {limit}", flush=True)

    def not_applicable(self, name):
        print(f"N/A  {name}: not applicable at this stage", flush=True)

    def info(self, name, figure):
        print(f"INFO {name}: {figure}", flush=True)

    def run(self, name, limit, function, *arguments):
        try:
            ok, figure = function(*arguments)
        except CheckError as error:
            ok, figure = False, f"cannot check ({error})"
        except Exception as error:
            ok, figure = False, f"cannot check ({type(error).__name__}: {error})"
        self.result(name, ok, figure, limit)


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


def listing(items, count=4):
    items = [plain(str(item)) for item in items]
    text = ", ".join(str(item) for item in items[:count])
    if len(items) > count:
        text += f" and {len(items) - count} more"
    return text


def load(path):
    if not os.path.isfile(path):
        raise CheckError(f"no database {os.path.relpath(path, ROOT)}")
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None:
        raise CheckError(f"cannot read {os.path.relpath(path, ROOT)}")
    return database.getChip().getBlock()


# Flow settings

def read_settings(paths):
    values = {}
    assignment = re.compile(r"^(?:override\s+)?(?:export\s+)?([A-Za-z_]\w*)\s*(\?=|:=|\+=|=)\s*(.*)$")
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no settings file {os.path.relpath(path, ROOT)}")
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0].strip()
            match = assignment.match(line)
            if not match:
                continue
            name, operator, value = match.groups()
            if operator == "?=" and name in values:
                continue
            if operator == "+=":
                values[name] = (values.get(name, "") + " " + value).strip()
            else:
                values[name] = value.strip()
    return values


def setting(settings, name, count=None):
    if settings is None:
        raise CheckError("flow settings unreadable")
    if name not in settings:
        raise CheckError(f"{name} not set")
    value = settings[name]
    if "$" in value:
        raise CheckError(f"{name} = {value} is not a plain value")
    if count is None:
        return value
    try:
        numbers = [float(field) for field in value.split()]
    except ValueError:
        raise CheckError(f"{name} = {value} is not numeric")
    if len(numbers) != count:
        raise CheckError(f"{name} = {value} needs {count} numbers")
    return numbers


# Object classes

def is_macro(inst):
    return inst.getMaster().isBlock()


def is_flop(inst):
    return FLOP.match(inst.getMaster().getName()) is not None


def is_logic_cell(inst):
    master = inst.getMaster()
    return master.isCore() and master.getType() == "CORE"


def macros_of(block):
    return [inst for inst in block.getInsts() if is_macro(inst)]


def encloses(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and inner.xMax() <= outer.xMax() and inner.yMax() <= outer.yMax())


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


def box_text(box, block):
    return f"({microns(box.xMin(), block):.3f}, {microns(box.yMin(), block):.3f})"


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def pin_boxes(bterm):
    boxes = []
    for pin in bterm.getBPins():
        if pin.getPlacementStatus() == "NONE":
            continue
        boxes.extend(pin.getBoxes())
    return boxes


def edge_of(box, die):
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def bus_index(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    if not match:
        return name, None
    return match.group(1), int(match.group(2))


# Outline and utilization

def check_outline_settings(block, settings):
    rows = block.getRows()
    if not rows:
        raise CheckError("no rows")
    site = rows[0].getSite()
    site_width = microns(site.getWidth(), block)
    row_height = microns(site.getHeight(), block)
    mismatches = []
    for name, box in (("DIE_AREA", block.getDieArea()), ("CORE_AREA", block.getCoreArea())):
        wanted = setting(settings, name, 4)
        actual = [microns(value, block) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]

        # Allow the core's north-east corner to shrink onto whole sites and rows
        slack = [0.001, 0.001, 0.001, 0.001]
        if name == "CORE_AREA":
            slack = [0.001, 0.001, site_width, row_height]
        differences = [w - a if index >= 2 else a - w for index, (a, w) in enumerate(zip(actual, wanted))]
        if any(difference < -0.001 or difference > limit for difference, limit in zip(differences, slack)):
            mismatches.append(f"{name} {' '.join(f'{a:g}' for a in actual)} in the database, "
                              f"{' '.join(f'{w:g}' for w in wanted)} in the settings")
    if mismatches:
        return False, "; ".join(mismatches)
    return True, "die as DIE_AREA, core as CORE_AREA within one site and one row"


def check_outline(block):
    die = block.getDieArea()
    width = microns(die.dx(), block)
    height = microns(die.dy(), block)
    aspect = width / height
    return ASPECT_BAND[0] <= aspect <= ASPECT_BAND[1], f"{width:.2f} x {height:.2f} um, aspect {aspect:.2f}"


def check_partition_outline(block, top_settings):
    # The partition fills the top's core but for the always-on column at the
    # west end and the strip under the north-edge pins.
    die = block.getDieArea()
    width = microns(die.dx(), block)
    height = microns(die.dy(), block)
    left, bottom, right, top = setting(top_settings, "CORE_AREA", 4)
    column = right - left - width
    strip = top - bottom - height
    ok = COLUMN_BAND[0] <= column <= COLUMN_BAND[1] and STRIP_BAND[0] <= strip <= STRIP_BAND[1]
    return ok, (f"{width:.2f} x {height:.2f} um, leaving a {column:.1f} um column and a {strip:.1f} um strip "
                f"in the top's core of {right - left:.2f} x {top - bottom:.2f} um")


def area_figures(block):
    # Leave out well taps, end caps, fillers and decaps, which fill rows
    # rather than carry logic
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.isEndCap() or master.getType() == "CORE_WELLTAP":
            continue
        area = microns(master.getWidth(), block) * microns(master.getHeight(), block)
        if master.isBlock():
            macros += area
        else:
            cells += area
    return cells, macros


def is_routed(block):
    # Ask for most nets, because one stray wire does not make a routed design
    nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    return 2 * sum(1 for net in nets if net.getWire() is not None) > len(nets)


def utilization_figure(block, level, partition):
    core = block.getCoreArea()
    core_area = microns(core.dx(), block) * microns(core.dy(), block)
    cells, macros = area_figures(block)
    if level == "hornby_bira":
        # Count the partition's contents in place of its outline
        if partition is None:
            raise CheckError("no partition database for the contents of u_ra")
        outline = 0.0
        for inst in macros_of(block):
            if inst.getMaster().getName() == "bira_ra":
                outline += microns(inst.getMaster().getWidth(), block) * microns(inst.getMaster().getHeight(), block)
        inner_cells, inner_macros = area_figures(partition)
        cells += inner_cells
        macros += inner_macros - outline
    utilization = 100.0 * (cells + macros) / core_area
    figure = (f"{utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, "
              f"core {core_area:.0f} um2)")
    return utilization, figure


def check_utilization(block, level, partition, band):
    if level == "hornby_bira" and partition is not None and not is_routed(partition):
        raise CheckError("the partition database is not routed")
    utilization, figure = utilization_figure(block, level, partition)
    return band[0] <= utilization <= band[1], figure


def check_partition_view(block, partition):
    if partition is None:
        raise CheckError("no partition database")
    partitions = [inst for inst in macros_of(block) if inst.getMaster().getName() == "bira_ra"]
    if len(partitions) != 1:
        raise CheckError(f"{len(partitions)} bira_ra instances")
    master = partitions[0].getMaster()
    view = (microns(master.getWidth(), block), microns(master.getHeight(), block))
    die = partition.getDieArea()
    built = (microns(die.dx(), partition), microns(die.dy(), partition))
    figure = f"u_ra view {view[0]:.2f} x {view[1]:.2f} um, partition database {built[0]:.2f} x {built[1]:.2f} um"
    return all(abs(a - b) < 0.001 for a, b in zip(view, built)), figure


def check_always_on(block):
    partitions = [inst for inst in macros_of(block) if inst.getMaster().getName() == "bira_ra"]
    if len(partitions) != 1:
        raise CheckError(f"{len(partitions)} bira_ra instances")
    core = block.getCoreArea()
    box = partitions[0].getBBox()
    column = microns(box.xMin() - core.xMin(), block)
    strip = microns(core.yMax() - box.yMax(), block)
    east = microns(core.xMax() - box.xMax(), block)
    ok = COLUMN_BAND[0] <= column <= COLUMN_BAND[1] and STRIP_BAND[0] <= strip <= STRIP_BAND[1] and east < 1.0
    return ok, f"west column {column:.1f} um, north strip {strip:.1f} um, u_ra {east:.2f} um from the east edge"


# Macros

def check_macro_count(block, level):
    wanted = LEVELS[level]["macros"]
    found = {}
    for inst in macros_of(block):
        name = inst.getMaster().getName()
        found[name] = found.get(name, 0) + 1
    figure = ", ".join(f"{found.get(name, 0)} {name}" for name in wanted)
    extra = sorted(set(found) - set(wanted))
    if extra:
        figure += f", unexpected {listing(extra)}"
    return found == wanted, figure


def check_macro_fixed(block):
    loose = [f"{inst.getName()} {inst.getPlacementStatus()}" for inst in macros_of(block)
             if not (inst.isPlaced() and inst.isFixed())]
    if loose:
        return False, f"not fixed: {listing(loose)}"
    statuses = sorted({inst.getPlacementStatus() for inst in macros_of(block)})
    return True, f"{len(macros_of(block))} macros placed, status {'/'.join(statuses)}"


def check_macro_in_core(block):
    core = block.getCoreArea()
    outside = [inst.getName() for inst in macros_of(block) if not encloses(core, inst.getBBox())]
    if outside:
        return False, f"outside the core: {listing(outside)}"
    return True, f"{len(macros_of(block))} macros inside the core"


def check_macro_grid(block):
    tech = block.getDataBase().getTech()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    off = []
    for inst in macros_of(block):
        x, y = inst.getLocation()
        if x % grid or y % grid:
            off.append(f"{inst.getName()} at {box_text(inst.getBBox(), block)}")
    if off:
        return False, f"off the {grid} dbu grid: {listing(off)}"
    return True, f"every macro origin on the {microns(grid, block):.3f} um manufacturing grid"


def check_macro_pins_on_tracks(block):
    tracks = {}
    for grid in block.getTrackGrids():
        tracks[grid.getTechLayer().getName()] = (set(grid.getGridX()), set(grid.getGridY()))
    off = []
    count = 0
    for inst in macros_of(block):
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for layer, box in iterm.getGeometries():
                if layer.getName() not in tracks:
                    off.append(f"{iterm.getName()} on {layer.getName()} without tracks")
                    continue
                vertical_tracks, horizontal_tracks = tracks[layer.getName()]
                count += 1
                if layer.getDirection() == "HORIZONTAL":
                    if (box.yMin() + box.yMax()) // 2 not in horizontal_tracks:
                        off.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                elif (box.xMin() + box.xMax()) // 2 not in vertical_tracks:
                    off.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    if off:
        return False, f"{len(off)} of {count} pin shapes off their tracks: {listing(off, 3)}"
    return True, f"{count} macro signal pin shapes centred on their layer's tracks"


def pin_sides(inst):
    """Return the edge that the signal pins face and the half that holds the read data."""
    box = inst.getBBox()
    centres = []
    read_centres = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for _, shape in iterm.getGeometries():
            centres.append((shape.xMin() + shape.xMax()) / 2)
            if iterm.getMTerm().getName().startswith("rd_out"):
                read_centres.append((shape.yMin() + shape.yMax()) / 2)
    if not centres or not read_centres:
        raise CheckError(f"{inst.getName()} has no signal or read data pins")
    face = "east" if sum(centres) / len(centres) > (box.xMin() + box.xMax()) / 2 else "west"
    read = "north" if sum(read_centres) / len(read_centres) > (box.yMin() + box.yMax()) / 2 else "south"
    return face, read


def west_edge(inst):
    return inst.getBBox().xMin()


def bank_rows(block):
    banks = [inst for inst in macros_of(block) if inst.getMaster().getName() == "fakeram7_64x256"]
    middle = (block.getCoreArea().yMin() + block.getCoreArea().yMax()) / 2
    north = [inst for inst in banks if inst.getBBox().yMin() > middle]
    south = [inst for inst in banks if inst.getBBox().yMin() <= middle]
    if len(north) != 4 or len(south) != 4:
        raise CheckError(f"{len(north)} banks in the north row and {len(south)} in the south row, 4 each wanted")
    return sorted(north, key=west_edge), sorted(south, key=west_edge)


def check_macro_orientation(block, level):
    # Rule of the macro placement script. The pins of the two banks of each
    # pair face the street between them, so from the west each row has its
    # pins east, west, east and west. Every bank's read data faces the engine
    # band, so the north row is unflipped (R0, MY) and the south row flipped
    # (MX, R180). The two solution SRAMs face each other across their own
    # street with their read data south (MY, R0). At the top the image SRAM
    # faces east (MY) and u_ra is unrotated (R0).
    wanted = {}
    if level == "bira_ra":
        north, south = bank_rows(block)
        for row, read in ((north, "south"), (south, "north")):
            for position, inst in enumerate(row):
                wanted[inst.getName()] = ("east" if position % 2 == 0 else "west", read)
        solutions = [inst for inst in macros_of(block) if inst.getMaster().getName() == "fakeram7_256x34"]
        solutions.sort(key=west_edge)
        if len(solutions) != 2:
            raise CheckError(f"{len(solutions)} solution SRAMs")
        wanted[solutions[0].getName()] = ("east", "south")
        wanted[solutions[1].getName()] = ("west", "south")
    wrong = []
    for inst in macros_of(block):
        name = inst.getName()
        if inst.getMaster().getName() == "bira_ra":
            if inst.getOrient() != "R0":
                wrong.append(f"{name} {inst.getOrient()} (R0 wanted)")
            continue
        if inst.getMaster().getName() == "fakeram_256x64":
            wanted[name] = ("east", "south")
        if name not in wanted:
            raise CheckError(f"no rule for {name}")
        actual = pin_sides(inst)
        if actual != wanted[name]:
            wrong.append(f"{name} {inst.getOrient()} (pins {actual[0]}, read data {actual[1]}; "
                         f"pins {wanted[name][0]}, read data {wanted[name][1]} wanted)")
    if wrong:
        return False, f"{len(wrong)} wrong: {listing(wrong, 3)}"
    orients = ", ".join(f"{plain(inst.getName())} {inst.getOrient()}"
                        for inst in sorted(macros_of(block), key=lambda inst: inst.getName()))
    return True, orients


def check_bank_streets(block):
    north, south = bank_rows(block)
    streets = []
    misaligned = []
    for row in (north, south):
        for first in (0, 2):
            streets.append(microns(row[first + 1].getBBox().xMin() - row[first].getBBox().xMax(), block))
    for upper, lower in zip(north, south):
        if upper.getBBox().xMin() != lower.getBBox().xMin():
            misaligned.append(f"{upper.getName()} over {lower.getName()}")
    ok = all(STREET_BAND[0] <= street <= STREET_BAND[1] for street in streets) and not misaligned
    figure = "streets " + ", ".join(f"{street:.2f}" for street in streets) + " um"
    figure += f", rows {'misaligned at ' + listing(misaligned) if misaligned else 'aligned'}"
    return ok, figure


def check_macro_keepout(block, settings):
    halo_x = setting(settings, "MACRO_ROWS_HALO_X", 1)[0]
    halo_y = setting(settings, "MACRO_ROWS_HALO_Y", 1)[0]
    if halo_x <= 0 or halo_y <= 0:
        return False, f"MACRO_ROWS_HALO {halo_x:g} x {halo_y:g} um"
    grow_x = int(round(halo_x * block.getDbUnitsPerMicron())) - 1
    grow_y = int(round(halo_y * block.getDbUnitsPerMicron())) - 1

    # Count fixed cells only. Global placement lets movable cells overlap
    # macros until legalization, and before placement tie cells sit at the
    # core origin, so their place says nothing about the keep-out.
    cells = [corners(inst.getBBox()) for inst in block.getInsts()
             if not is_macro(inst) and inst.isPlaced() and inst.isFixed()]
    rows = [corners(row.getBBox()) for row in block.getRows()]

    macros = [(inst.getId(), corners(inst.getBBox())) for inst in macros_of(block)]

    intruders = []
    for inst in macros_of(block):
        box = inst.getBBox()
        zone = (box.xMin() - grow_x, box.yMin() - grow_y, box.xMax() + grow_x, box.yMax() + grow_y)
        row_count = sum(1 for row in rows if overlap(zone, row))
        cell_count = sum(1 for cell in cells if overlap(zone, cell))
        macro_count = sum(1 for other, outline in macros if other != inst.getId() and overlap(corners(box), outline))
        if row_count or cell_count or macro_count:
            intruders.append(f"{inst.getName()} ({row_count} rows, {cell_count} cells, {macro_count} macros)")
    figure = f"rows and fixed cells kept {halo_x:g} um east and west, {halo_y:g} um north and south of each macro"
    if intruders:
        return False, f"{len(intruders)} macros without keep-out: {listing(intruders, 3)}"
    return True, figure


# Pins

def check_pins_placed(block):
    missing = [bterm.getName() for bterm in signal_bterms(block) if not pin_boxes(bterm)]
    if missing:
        return False, f"{len(missing)} unplaced: {listing(missing)}"
    return True, f"{len(signal_bterms(block))} signal pins placed"


def ingress_bterms(block):
    return [bterm for bterm in signal_bterms(block) if bterm.getName().startswith("in_")]


def ingress_channel(name):
    bus, index = bus_index(name)
    if index is None:
        raise CheckError(f"ingress pin {name} has no index")
    return index // 64 if bus == "in_data" else index


def check_ingress_north(block):
    die = block.getDieArea()
    pins = ingress_bterms(block)
    if len(pins) != 8 + 512 + 8:
        raise CheckError(f"{len(pins)} in_ pins, 528 wanted")
    wrong = [f"{bterm.getName()} {edge_of(box, die)}" for bterm in pins for box in pin_boxes(bterm)
             if edge_of(box, die) != "north"]
    if wrong:
        return False, f"{len(wrong)} off the north edge: {listing(wrong)}"
    return True, f"{len(pins)} in_ pins on the north edge"


TAP_INPUT_REACH = 5.0
TAP_CELL_REACH = 40.0

# Buffers that the flow's repair and tree steps add, which go along the TAP's
# nets and not beside its logic
REPEATER_NAME = re.compile(r"^(wire|hold|rebuffer|split|max_cap|max_length|clkbuf|clkload|eco_hold)\w*$")


def pin_centre(bterm):
    boxes = pin_boxes(bterm)
    if not boxes:
        raise CheckError(f"{bterm.getName()} has no placed pin")
    return ((boxes[0].xMin() + boxes[0].xMax()) / 2, (boxes[0].yMin() + boxes[0].yMax()) / 2)


def reach(block, point, inst):
    box = inst.getBBox()
    x = min(max(point[0], box.xMin()), box.xMax())
    y = min(max(point[1], box.yMin()), box.yMax())
    return microns(abs(x - point[0]) + abs(y - point[1]), block)


def check_tap_inputs(block):
    reaches = []
    for name in ("tck", "tms", "tdi", "trst_n"):
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise CheckError(f"no port {name}")
        loads = [iterm for iterm in bterm.getNet().getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("BUF"):
            return False, f"{name} drives {len(loads)} pins, not a single buffer"
        reaches.append((reach(block, pin_centre(bterm), loads[0].getInst()), name, loads[0].getInst().getName()))
    worst = max(reaches)
    text = ", ".join(f"{name} {distance:.1f} um" for distance, name, _ in reaches)
    if worst[0] > TAP_INPUT_REACH:
        return False, f"{worst[1]} first cell {plain(worst[2])} {worst[0]:.1f} um from its pin ({text})"
    return True, f"first cells {text} from their pins"


def check_tap_cells(block):
    points = [pin_centre(block.findBTerm(name)) for name in ("tck", "trst_n", "tms", "tdi", "tdo", "tdo_en")]
    centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    cells = [inst for inst in block.getInsts() if inst.getName().startswith("u_tap/")
             and not REPEATER_NAME.match(inst.getName().rsplit("/", 1)[-1])]
    if len(cells) < 100:
        raise CheckError(f"{len(cells)} TAP cells found")
    worst = max((reach(block, centre, inst), inst.getName()) for inst in cells)
    if worst[0] > TAP_CELL_REACH:
        return False, f"{plain(worst[1])} {worst[0]:.1f} um from the TAP's pins, of {len(cells)} cells"
    return True, f"{len(cells)} cells within {worst[0]:.1f} um of the TAP's pins, repeaters aside"


def check_ingress_order(block):
    spans = {}
    for bterm in ingress_bterms(block):
        channel = ingress_channel(bterm.getName())
        for box in pin_boxes(bterm):
            low, high = spans.get(channel, (box.xMin(), box.xMax()))
            spans[channel] = (min(low, box.xMin()), max(high, box.xMax()))
    if sorted(spans) != list(range(8)):
        raise CheckError(f"channels {sorted(spans)} found")
    overlaps = [f"channel {channel} ends at {microns(spans[channel][1], block):.3f}, "
                f"channel {channel + 1} starts at {microns(spans[channel + 1][0], block):.3f}"
                for channel in range(7) if spans[channel][1] >= spans[channel + 1][0]]
    if overlaps:
        return False, listing(overlaps, 2)
    figure = "channels 0 to 7 west to east, starting at " + ", ".join(
        f"{microns(spans[channel][0], block):.1f}" for channel in range(8)) + " um"
    return True, figure


def check_ingress_aligned(block):
    partitions = [inst for inst in macros_of(block) if inst.getMaster().getName() == "bira_ra"]
    if len(partitions) != 1:
        raise CheckError(f"{len(partitions)} bira_ra instances")
    partition = partitions[0]
    worst = 0
    worst_name = ""
    for bterm in ingress_bterms(block):
        iterm = partition.findITerm(bterm.getName())
        if iterm is None:
            raise CheckError(f"u_ra has no pin {bterm.getName()}")
        boxes = pin_boxes(bterm)
        if not boxes:
            raise CheckError(f"{bterm.getName()} unplaced")
        inner = iterm.getBBox()
        offset = abs((boxes[0].xMin() + boxes[0].xMax()) - (inner.xMin() + inner.xMax())) // 2
        if offset > worst:
            worst, worst_name = offset, bterm.getName()
    figure = f"largest offset from the u_ra pin below {microns(worst, block):.3f} um"
    if worst_name:
        figure += f" ({worst_name})"
    return worst == 0, figure


def check_other_pins(block, level):
    die = block.getDieArea()
    core = block.getCoreArea()
    column_right = None
    if level == "hornby_bira":
        partitions = [inst for inst in macros_of(block) if inst.getMaster().getName() == "bira_ra"]
        if len(partitions) != 1:
            raise CheckError(f"{len(partitions)} bira_ra instances")
        column_right = partitions[0].getBBox().xMin()
    wrong = []
    west = 0
    south = 0
    for bterm in signal_bterms(block):
        name = bterm.getName()
        if name.startswith("in_"):
            continue
        for box in pin_boxes(bterm):
            edge = edge_of(box, die)
            if level == "hornby_bira" and name.startswith("ring_"):
                if edge != "south" or box.xMin() < core.xMin() or box.xMax() > column_right:
                    wrong.append(f"{name} {edge} at {box_text(box, block)}")
                else:
                    south += 1
            elif edge != "west":
                wrong.append(f"{name} {edge}")
            else:
                west += 1
    if wrong:
        return False, f"{len(wrong)} misplaced: {listing(wrong)}"
    figure = f"{west} pins on the west edge"
    if level == "hornby_bira":
        figure += f", {south} ring pins on the south edge west of u_ra"
    return True, figure


def check_signal_pin_layers(block):
    top = block.getDataBase().getTech().findLayer(MAX_SIGNAL_LAYER).getRoutingLevel()
    high = []
    used = set()
    for bterm in signal_bterms(block):
        for box in pin_boxes(bterm):
            layer = box.getTechLayer()
            used.add(layer.getName())
            if layer.getRoutingLevel() == 0 or layer.getRoutingLevel() > top:
                high.append(f"{bterm.getName()} on {layer.getName()}")
    if high:
        return False, f"{len(high)} pins above {MAX_SIGNAL_LAYER}: {listing(high)}"
    return True, f"signal pins on {', '.join(sorted(used))}"


def check_supply_pins(block, level):
    wanted = LEVELS[level]["supplies"]
    found = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = {box.getTechLayer().getName() for box in pin_boxes(bterm)}
        found[bterm.getName()] = layers
    wrong = []
    for name, layers in sorted(wanted.items()):
        if not found.get(name):
            wrong.append(f"{name} has no pin")
        elif found[name] != layers:
            wrong.append(f"{name} on {'/'.join(sorted(found[name]))}")
    extra = sorted(set(found) - set(wanted))
    if extra:
        wrong.append(f"unexpected supply {listing(extra)}")
    figure = ", ".join(f"{name} on {'/'.join(sorted(found[name]))}" for name in sorted(found) if found[name])
    wanted_text = ", ".join(f"{name} on {'/'.join(sorted(layers))}" for name, layers in sorted(wanted.items()))
    if wrong:
        return False, f"{listing(wrong)} ({wanted_text} wanted)"
    return True, figure


# Routing layers

def check_routing_setting(settings):
    value = setting(settings, "MAX_ROUTING_LAYER")
    return value == MAX_SIGNAL_LAYER, f"MAX_ROUTING_LAYER = {value}"


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer)
        operation = decoder.next()
    return layers


def check_wire_layers(block):
    top = block.getDataBase().getTech().findLayer(MAX_SIGNAL_LAYER).getRoutingLevel()
    high = []
    routed = 0
    for net in block.getNets():
        power = net.getSigType() in ("POWER", "GROUND")
        wire = net.getWire()
        if wire is not None and not power:
            routed += 1
            for layer in wire_layers(wire):
                if layer.getRoutingLevel() > top:
                    high.append(f"{net.getName()} on {layer.getName()}")
        if power:
            continue
        for special in net.getSWires():
            for box in special.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    high.append(f"{net.getName()} special wire on {layer.getName()}")
    if high:
        return False, f"{len(high)} signal wires above {MAX_SIGNAL_LAYER}: {listing(high)}"
    return True, f"{routed} routed signal nets, none above {MAX_SIGNAL_LAYER}"


# Scan chains

def from_test_mode(net):
    """Whether a net is the test_mode input, directly or through buffers."""
    for _ in range(32):
        if net is None:
            return False
        if any(bterm.getName() == "test_mode" and bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return True
        driver = net.getFirstOutput()
        if driver is None or not BUFFER.match(driver.getInst().getMaster().getName()):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


def is_test_gate(iterm):
    """Whether a pin is the data input of an AND2 whose other input is test_mode."""
    inst = iterm.getInst()
    if not AND2.match(inst.getMaster().getName()):
        return False
    others = [other for other in inst.getITerms()
              if other.isInputSignal() and other.getMTerm().getName() != iterm.getMTerm().getName()]
    return len(others) == 1 and not from_test_mode(iterm.getNet()) and from_test_mode(others[0].getNet())


def loads_through_repeaters(net, clamps=False, test_gates=False):
    """Return the flop SI pins, block pins and output ports that a net reaches through repeaters.

    With test_gates the search also crosses an AND2 with test_mode, and what
    lies behind one is returned with its kind marked as gated.
    """
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, gated = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        prefix = "gated " if gated else ""
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if is_flop(inst):
                if pin == "SI":
                    found.append((prefix + "flop", inst))
            elif inst.getMaster().isBlock():
                found.append((prefix + "block", iterm))
            elif REPEATER.match(master) or (clamps and inst.getName().startswith("u_iso/")):
                output = inst.getFirstOutput()
                if output is not None:
                    pending.append((output.getNet(), gated))
            elif test_gates and not gated and is_test_gate(iterm):
                output = inst.getFirstOutput()
                if output is not None:
                    pending.append((output.getNet(), True))
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append((prefix + "port", bterm))
    return found


def clock_port(inst):
    clock = inst.findITerm("CLK")
    if clock is None:
        return None
    net = clock.getNet()
    for _ in range(32):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        driver = net.getFirstOutput()
        if driver is None:
            return None
        source = driver.getInst()
        master = source.getMaster().getName()
        if CLOCK_GATE.match(master):
            net = source.findITerm("CLK").getNet()
        elif REPEATER.match(master):
            net = source.findITerm("A").getNet()
        else:
            return None
    return None


def chains_stitched(block, level):
    for index in LEVELS[level]["chains"]:
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is not None and bterm.getNet() is not None:
            if any(kind == "flop" for kind, _ in loads_through_repeaters(bterm.getNet())):
                return True
    return False


def trace_chains(block, level):
    chains = {}
    problems = []
    owner = {}
    for index in sorted(LEVELS[level]["chains"]):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None or scan_in.getNet() is None:
            problems.append((index, f"chain {index} has no scan_in[{index}] net"))
            continue
        members = []
        net = scan_in.getNet()
        while True:
            # The top's chains end on an AND with test_mode, which is crossed
            # only on the way to a scan_out port
            targets = [(kind, item) for kind, item in loads_through_repeaters(net, test_gates=level == "hornby_bira")
                       if kind in ("flop", "gated flop")
                       or (kind in ("port", "gated port") and item.getName().startswith("scan_out"))]
            if len(targets) != 1:
                place = members[-1].getName() if members else f"scan_in[{index}]"
                problems.append((index, f"chain {index} splits or stops after {place} "
                                        f"({len(targets)} next elements)"))
                break
            kind, item = targets[0]
            if kind == "gated flop":
                problems.append((index, f"chain {index} reaches {item.getName()} through a test_mode gate"))
                break
            if kind in ("port", "gated port"):
                if item.getName() != f"scan_out[{index}]":
                    problems.append((index, f"chain {index} ends at {item.getName()}"))
                break
            if item.getId() in owner:
                problems.append((index, f"chain {index} reaches {item.getName()} of chain {owner[item.getId()]}"))
                break
            owner[item.getId()] = index
            members.append(item)
            output = item.findITerm("QN") or item.findITerm("Q")
            net = output.getNet() if output is not None else None
            if net is None:
                problems.append((index, f"chain {index} stops at {item.getName()} with no output net"))
                break
        chains[index] = members
    return chains, problems


def check_chains(chains, problems, level):
    wanted = len(LEVELS[level]["chains"])
    broken = {index for index, _ in problems}
    complete = [index for index in chains if chains[index] and index not in broken]
    lengths = [len(chains[index]) for index in complete]
    problems = [text for _, text in problems]
    if problems or len(complete) != wanted:
        return False, f"{len(complete)} of {wanted} chains complete: {listing(problems, 3)}"
    first, last = min(LEVELS[level]["chains"]), max(LEVELS[level]["chains"])
    return True, (f"{wanted} chains scan_in[{first}..{last}] to scan_out[{first}..{last}], "
                  f"{min(lengths)} to {max(lengths)} flops")


def check_scan_coverage(block, chains, level):
    on_chain = {inst.getId() for members in chains.values() for inst in members}
    excluded = {}
    missing = []
    flops = 0
    for inst in block.getInsts():
        if not is_flop(inst):
            continue
        flops += 1
        if inst.getId() in on_chain:
            continue
        kinds = [kind for kind, pattern in LEVELS[level]["non_scan"] if pattern.match(inst.getName())]
        if kinds:
            excluded[kinds[0]] = excluded.get(kinds[0], 0) + 1
        else:
            missing.append(f"{inst.getName()} ({inst.getMaster().getName()})")
    figure = f"{len(on_chain)} of {flops} flops on chains"
    if excluded:
        figure += ", non-scan " + ", ".join(f"{kind} {count}" for kind, count in sorted(excluded.items()))
    if missing:
        return False, f"{figure}, {len(missing)} others off every chain: {listing(missing, 3)}"
    return True, figure


def check_scan_domains(chains, level):
    wrong = []
    for index, members in sorted(chains.items()):
        clocks = {clock_port(inst) for inst in members}
        wanted = LEVELS[level]["chains"][index]
        if clocks != {wanted}:
            names = ", ".join(sorted(str(clock) for clock in clocks))
            wrong.append(f"chain {index} on {names} ({wanted} wanted)")
    if wrong:
        return False, listing(wrong, 3)
    domains = sorted(set(LEVELS[level]["chains"].values()))
    return True, f"every chain within one domain ({', '.join(domains)})"


def check_partition_chains(block, level):
    partitions = [inst for inst in macros_of(block) if inst.getMaster().getName() == "bira_ra"]
    if len(partitions) != 1:
        raise CheckError(f"{len(partitions)} bira_ra instances")
    partition = partitions[0]
    broken = []
    for index in range(LEVELS[level]["partition_chains"]):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        inner_in = partition.findITerm(f"scan_in[{index}]")
        inner_out = partition.findITerm(f"scan_out[{index}]")
        if scan_in is None or inner_in is None or inner_out is None:
            broken.append(f"chain {index} has no ports")
            continue
        reached = [item for kind, item in loads_through_repeaters(scan_in.getNet())
                   if kind == "block"]
        if [iterm.getMTerm().getName() for iterm in reached] != [f"scan_in[{index}]"]:
            broken.append(f"scan_in[{index}] does not reach u_ra alone")
        ports = [item.getName() for kind, item in loads_through_repeaters(inner_out.getNet(), clamps=True)
                 if kind == "port"]
        if ports != [f"scan_out[{index}]"]:
            broken.append(f"u_ra scan_out[{index}] reaches {listing(ports) or 'no port'}")
    if broken:
        return False, listing(broken, 3)
    return True, f"scan_in[0..15] into u_ra and its scan_out[0..15] through clamps to the pins"


# Cells and Vt

def vt_counts(block):
    counts = {"SL": 0, "L": 0, "R": 0, "other": 0}
    for inst in block.getInsts():
        if not is_logic_cell(inst):
            continue
        match = VT_SUFFIX.search(inst.getMaster().getName())
        counts[match.group(1) if match else "other"] += 1
    return counts


def check_slvt(block, level, partition):
    counts = vt_counts(block)
    if level == "hornby_bira":
        if partition is None:
            raise CheckError("no partition database for the cells of u_ra")
        for key, value in vt_counts(partition).items():
            counts[key] += value
    total = sum(counts.values())
    if total == 0:
        raise CheckError("no standard cells")
    share = 100.0 * counts["SL"] / total
    figure = f"{share:.1f}% ({counts['SL']} of {total} cells)"
    return share <= SLVT_LIMIT, figure


def cell_figures(block):
    counts = vt_counts(block)
    taps = sum(1 for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP")
    total = sum(counts.values())
    return (f"{total} standard cells (SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}, "
            f"other {counts['other']}), {taps} well taps, {len(macros_of(block))} macros")


# Main

def main():
    parser = argparse.ArgumentParser(description="Check a placed database against the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--db", help="database (default build/LEVEL/placed.odb)")
    parser.add_argument("--partition-db", help="bira_ra database for the top's totals "
                        "(default build/bira_ra/placed.odb)")
    parser.add_argument("--stage", choices=("floorplan", "place", "route"), default="place")
    arguments = parser.parse_args(sys.argv[1:])

    level = arguments.level
    path = arguments.db or os.path.join(ROOT, "build", level, "placed.odb")
    report = Report()
    print(f"check_floorplan: {level} from {os.path.relpath(os.path.abspath(path), ROOT)}, stage {arguments.stage}",
          flush=True)

    # Read the database and the settings
    try:
        block = load(path)
    except CheckError as error:
        report.result("database", False, str(error), "a readable database")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    try:
        settings = read_settings([os.path.join(ROOT, "flow", "common.mk"),
                                  os.path.join(ROOT, "flow", level, "config.mk")])
    except CheckError as error:
        report.result("settings", False, str(error), "flow/common.mk and the level's config.mk")
        settings = None
    partition = None
    partition_error = None
    if level == "hornby_bira":
        partition_path = arguments.partition_db or os.path.join(ROOT, "build", "bira_ra", "placed.odb")
        try:
            partition = load(partition_path)
        except CheckError as error:
            partition_error = error
            report.result("partition_database", False, str(error), "a readable bira_ra database")

    # Check the outline
    report.run("outline_settings", "DIE_AREA and CORE_AREA of the flow settings",
               check_outline_settings, block, settings)
    column = f"column {COLUMN_BAND[0]:g} to {COLUMN_BAND[1]:g} um, strip {STRIP_BAND[0]:g} to {STRIP_BAND[1]:g} um"
    if level == "hornby_bira":
        report.run("outline", f"aspect {ASPECT_BAND[0]:g} to {ASPECT_BAND[1]:g}", check_outline, block)
        report.run("always_on_region", f"{column}, u_ra at the east edge", check_always_on, block)
        report.run("partition_view", "u_ra view as large as the partition database",
                   check_partition_view, block, partition)
    else:
        try:
            top_settings = read_settings([os.path.join(ROOT, "flow", "common.mk"),
                                          os.path.join(ROOT, "flow", "hornby_bira", "config.mk")])
        except CheckError:
            top_settings = None
        report.run("outline", f"{column} left in the top's core", check_partition_outline, block, top_settings)

    # Check the utilization, the top's after routing and the partition's before
    band = UTILIZATION_BAND if level == "hornby_bira" else PARTITION_UTILIZATION_BAND
    routed = is_routed(block)
    if arguments.stage == "route" and not routed:
        report.result("utilization", False, "the database is not routed", "a routed database at stage route")
    elif (level == "hornby_bira") == routed:
        report.run("utilization", f"{band[0]:g} to {band[1]:g}%", check_utilization, block, level, partition, band)
    else:
        try:
            figure = utilization_figure(block, level, partition)[1]
        except CheckError as error:
            figure = f"not measured ({error})"
        if level == "hornby_bira":
            report.info("utilization", f"{figure}, held to {band[0]:g} to {band[1]:g}% after routing")
        else:
            report.info("utilization", f"{figure}, held before routing and counted in the top's figure after it")

    # Check the macros
    report.run("macro_count", ", ".join(f"{count} {name}" for name, count in LEVELS[level]["macros"].items()),
               check_macro_count, block, level)
    report.run("macro_fixed", "placed and FIRM or LOCKED", check_macro_fixed, block)
    report.run("macro_in_core", "inside the core", check_macro_in_core, block)
    report.run("macro_grid", "origin on the manufacturing grid", check_macro_grid, block)
    report.run("macro_pins_on_tracks", "every signal pin centred on a track", check_macro_pins_on_tracks, block)
    report.run("macro_orientation", "orientation rule of the macro placement script",
               check_macro_orientation, block, level)
    if level == "bira_ra":
        report.run("bank_streets", f"streets {STREET_BAND[0]:g} to {STREET_BAND[1]:g} um, rows aligned",
                   check_bank_streets, block)
    report.run("macro_keepout", "no row or fixed cell within MACRO_ROWS_HALO_X/Y of a macro, no macro overlap",
               check_macro_keepout, block, settings)

    # Check the pins
    report.run("pins_placed", "every signal pin placed", check_pins_placed, block)
    report.run("ingress_north", "every in_ pin on the north edge", check_ingress_north, block)
    report.run("ingress_order", "channel c west of channel c+1", check_ingress_order, block)
    if level == "hornby_bira":
        report.run("ingress_aligned", "each in_ pin right over its u_ra pin", check_ingress_aligned, block)
        report.run("other_pins", "ring_ on the south edge west of u_ra, the rest on the west edge",
                   check_other_pins, block, level)
        if arguments.stage == "route":
            report.run("tap_inputs", f"first cell of tck, tms, tdi and trst_n within {TAP_INPUT_REACH:g} um of its pin",
                       check_tap_inputs, block)
            report.run("tap_cells", f"every TAP cell within {TAP_CELL_REACH:g} um of the TAP's pins",
                       check_tap_cells, block)
        else:
            report.not_applicable("tap_inputs")
            report.not_applicable("tap_cells")
    else:
        report.run("other_pins", "every other pin on the west edge", check_other_pins, block, level)
    report.run("signal_pin_layers", f"{MAX_SIGNAL_LAYER} or lower", check_signal_pin_layers, block)
    report.run("supply_pins", "supply pins as specified", check_supply_pins, block, level)

    # Check the routing layers
    report.run("routing_layer_setting", f"MAX_ROUTING_LAYER = {MAX_SIGNAL_LAYER}", check_routing_setting, settings)
    report.run("signal_wire_layers", f"no signal wire above {MAX_SIGNAL_LAYER}", check_wire_layers, block)

    # Check the scan chains
    scan_checks = ["scan_chains", "scan_coverage", "scan_domains"]
    if level == "hornby_bira":
        scan_checks.append("scan_partition_chains")
    if arguments.stage == "floorplan":
        for name in scan_checks:
            report.not_applicable(name)
    else:
        try:
            stitched = chains_stitched(block, level)
            chains, problems = trace_chains(block, level) if stitched else ({}, [])
        except Exception as error:
            stitched = False
            reason = f"cannot trace the chains ({type(error).__name__}: {error})"
        else:
            reason = "chains not stitched"
        if not stitched:
            for name in scan_checks:
                report.result(name, False, reason, "stitched after global placement")
        else:
            wanted = len(LEVELS[level]["chains"])
            report.run("scan_chains", f"{wanted} complete chains", check_chains, chains, problems, level)
            report.run("scan_coverage", "every flop but the non-scan ones on exactly one chain",
                       check_scan_coverage, block, chains, level)
            report.run("scan_domains", "one clock domain per chain", check_scan_domains, chains, level)
            if level == "hornby_bira":
                report.run("scan_partition_chains", "partition chains joined to the pins",
                           check_partition_chains, block, level)

    # Report the cells and the Vt mix
    report.run("slvt_share", f"at most {SLVT_LIMIT:g}%", check_slvt, block, level, partition)
    report.info("cells", cell_figures(block))
    if partition is not None:
        report.info("cells_u_ra", cell_figures(partition))
    elif partition_error is not None:
        report.info("cells_u_ra", f"not counted ({partition_error})")

    print(f"{report.passed} passed, {report.failed} failed", flush=True)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
