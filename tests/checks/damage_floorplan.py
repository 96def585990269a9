# Damaged floorplan for the check's negative test

import math
import os
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build")


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit damage_floorplan.py SOURCE.odb OUTPUT.odb")
        return 2
    source, output = (os.path.abspath(path) for path in sys.argv[1:])
    if (not output.startswith(BUILD + os.sep) or f"{os.sep}results{os.sep}" in output
            or os.path.realpath(output) == os.path.realpath(source)):
        print(f"damage: refusing to write {output}, only a scratch folder under build/ is allowed")
        return 2
    if not os.path.isfile(source):
        print(f"damage: no database {source}")
        return 1

    database = odb.read_db(odb.dbDatabase.create(), source)
    block = database.getChip().getBlock()
    tech = database.getTech()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    srams = sorted((inst for inst in block.getInsts()
                    if inst.getMaster().isBlock() and inst.getMaster().getName().startswith("fakeram")),
                   key=lambda inst: inst.getName())
    if not srams:
        print("damage: no SRAM to move")
        return 1

    # Move one SRAM 5 um sideways and 2 um off its tracks, towards the middle
    moved = srams[1] if len(srams) > 1 else srams[0]
    box = moved.getBBox()
    step_x = 5 if 2 * box.xMin() < die.xMin() + die.xMax() else -5
    step_y = 2 if 2 * box.yMin() < die.yMin() + die.yMax() else -2
    status = moved.getPlacementStatus()
    moved.setPlacementStatus("PLACED")
    x, y = moved.getLocation()
    moved.setLocation(x + step_x * scale, y + step_y * scale)
    moved.setPlacementStatus(status)
    print(f"damage: moved {plain(moved.getName())} by {step_x}, {step_y} um")

    # Mirror the last SRAM about the y axis so that its pins face away
    flipped = srams[-1]
    x, y = flipped.getLocation()
    mirror = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}
    before = flipped.getOrient()
    status = flipped.getPlacementStatus()
    flipped.setPlacementStatus("PLACED")
    flipped.setOrient(mirror[before])
    flipped.setLocation(x, y)
    flipped.setPlacementStatus(status)
    print(f"damage: turned {plain(flipped.getName())} from {before} to {flipped.getOrient()}")

    # Put in_data[0] on the south edge
    bterm = block.findBTerm("in_data[0]")
    if bterm is None:
        print("damage: no port in_data[0]")
        return 1
    pin = bterm.getBPins()[0]
    layer = pin.getBoxes()[0].getTechLayer()
    pin_box = pin.getBBox()
    odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, pin_box.xMin(), die.yMin(), pin_box.xMax(), die.yMin() + pin_box.dy())
    pin.setPlacementStatus("PLACED")
    print(f"damage: moved in_data[0] to the south edge on {layer.getName()}")

    # Route a stretch of the in_data[1] net on M8
    net = block.findBTerm("in_data[1]").getNet()
    wire = net.getWire() or odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("M8"), "ROUTED")
    middle = (die.yMin() + die.yMax()) // 2
    encoder.addPoint(die.xMin() + 10 * scale, middle)
    encoder.addPoint(die.xMin() + 20 * scale, middle)
    encoder.end()
    print(f"damage: routed 10 um of {plain(net.getName())} on M8")

    # Cut a scan chain at the input of one of its flops
    stitched = [inst for inst in block.getInsts()
                if inst.findITerm("SI") is not None and inst.findITerm("SI").getNet() is not None]
    if stitched:
        flop = sorted(stitched, key=lambda inst: inst.getName())[len(stitched) // 2]
        flop.findITerm("SI").disconnect()
        print(f"damage: cut a scan chain at {plain(flop.getName())}/SI")
    else:
        print("damage: no stitched flop, scan chains left alone")

    # Move the TAP's first cell on tms and one TAP register 60 um south
    tms = block.findBTerm("tms")
    tap_cells = sorted((inst for inst in block.getInsts() if inst.getName().startswith("u_tap/state")),
                       key=lambda inst: inst.getName())
    if tms is not None and tms.getNet() is not None and tap_cells:
        for inst in (tms.getNet().getITerms()[0].getInst(), tap_cells[0]):
            status = inst.getPlacementStatus()
            inst.setPlacementStatus("PLACED")
            x, y = inst.getLocation()
            inst.setLocation(x, max(die.yMin(), y - 60 * scale))
            inst.setPlacementStatus(status)
            print(f"damage: moved {plain(inst.getName())} 60 um south")
    else:
        print("damage: no TAP, TAP cells left alone")

    # Gate the last gated scan output with scan_en instead of test_mode
    test_mode = block.findBTerm("test_mode")
    scan_en = block.findBTerm("scan_en")
    gated = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        driver = net.getFirstOutput() if net is not None and bterm.getName().startswith("scan_out") else None
        if driver is None or not driver.getInst().getMaster().getName().startswith("AND2"):
            continue
        for iterm in driver.getInst().getITerms():
            if iterm.isInputSignal() and test_mode is not None and iterm.getNet() == test_mode.getNet():
                gated.append((bterm.getName(), iterm))
    if gated and scan_en is not None:
        port, iterm = sorted(gated, key=lambda item: item[0])[-1]
        iterm.disconnect()
        iterm.connect(scan_en.getNet())
        print(f"damage: the gate before {port} takes scan_en instead of test_mode")
    else:
        print("damage: no scan output gated with test_mode, gates left alone")

    # Add unconnected buffers worth a tenth of the core, as a netlist that grew would
    core = block.getCoreArea()
    buffer = database.findMaster("BUFx24_ASAP7_75t_R")
    if buffer is None:
        print("damage: no BUFx24_ASAP7_75t_R master")
        return 1
    buffer_area = buffer.getWidth() * buffer.getHeight()
    count = math.ceil(core.dx() * core.dy() / (10 * buffer_area))
    for index in range(count):
        inst = odb.dbInst_create(block, buffer, f"damage_extra_{index}")
        inst.setLocation(core.xMin(), core.yMin())
        inst.setPlacementStatus("PLACED")
    added = count * buffer_area / scale ** 2
    print(f"damage: added {count} unconnected {buffer.getName()} cells, {added:.0f} um2")

    odb.write_db(database, output)
    print(f"damage: wrote {os.path.relpath(output, ROOT)}")
    return 0


sys.exit(main())
