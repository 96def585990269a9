#!/usr/bin/env python3
# Partition output isolation check

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist_graph  # noqa: E402

ROOT = netlist_graph.ROOT
WORK = os.path.join(ROOT, "build", "netcheck")

CLAMP_CELL = re.compile(r"^(AND2|OR2)x\d+_ASAP7_75t_(R|L|SL)$")
SINGLE_INPUT = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
ISO_FLOP = re.compile(r"(^|\.)u_iso\.(g_ready_stage\[\d+\]\.)?u_stage\.")
ISO_SYNC = re.compile(r"(^|\.)u_iso_sync\.")
CLK_RESET = re.compile(r"(^|\.)u_clk_reset\.")
TEST_PORTS = {"test_mode"}
ALWAYS_ON_REGION = re.compile(r"aon|always", re.IGNORECASE)


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)

    def info(self, name, text):
        print(f"INFO {name}: {text}", flush=True)


def group_bits(labels):
    """Group pin labels such as in_ready[3] by their port name."""
    groups = {}
    for label in labels:
        base = re.sub(r"\[\d+\]$", "", label)
        groups.setdefault(base, []).append(label)
    return groups


def partition_outputs(netlist, partition):
    """Return {pin label: bit} for every output of the partition, and its cell set."""
    if partition in netlist.cells:
        cells = {partition}
    else:
        cells = {name for name in netlist.cells if name.startswith(partition + ".")}
    outputs = {}
    for cell in cells:
        for pin in netlist.output_pins(cell):
            bits = netlist.pin_bits(cell, pin)
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if len(cells) == 1:
                    outputs[pin if len(bits) == 1 else f"{pin}[{index}]"] = bit
                    continue

                # A flattened partition's outputs are its nets that leave it
                leaving = [load for load in netlist.loads.get(bit, []) if load[0] not in cells]
                if leaving:
                    name = netlist.net_name(bit)
                    outputs[name[len(partition) + 1:] if name.startswith(partition + ".") else name] = bit
    return outputs, cells


def trace_cone(netlist, bit):
    """Sources of a bit through combinational cells: flops, ports and constants."""
    sources = set()
    gates = set()
    pending = [bit]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver(current)
        if driver is None:
            sources.add(("constant", netlist.net_name(current)))
            continue
        cell, pin = driver
        if cell == "port":
            sources.add(("port", pin))
        elif netlist.is_sequential(cell) or netlist.types[cell].startswith("bira_"):
            sources.add(("cell", cell))
        else:
            gates.add(cell)
            for input_pin in netlist.input_pins(cell):
                pending.extend(netlist.pin_bits(cell, input_pin))
    return sources, gates


def clock_port(netlist, flop):
    """The top port that clocks a flop, through buffers and inverters."""
    bits = netlist.pin_bits(flop, "CLK")
    if not bits:
        return None
    bit = bits[0]
    for _ in range(64):
        driver = netlist.driver(bit)
        if driver is None:
            return None
        cell, pin = driver
        if cell == "port":
            return pin
        if not SINGLE_INPUT.match(netlist.types[cell]):
            return None
        inputs = netlist.input_pins(cell)
        if len(inputs) != 1:
            return None
        bit = netlist.pin_bits(cell, inputs[0])[0]
    return None


def buffer_root(netlist, bit):
    """The net a bit copies through non-inverting buffers, and how many buffers deep."""
    depth = 0
    while depth < 64:
        driver = netlist.driver(bit)
        if driver is None or driver[0] == "port" or not BUFFER.match(netlist.types[driver[0]]):
            return bit, depth
        bit = netlist.pin_bits(driver[0], netlist.input_pins(driver[0])[0])[0]
        depth += 1
    return bit, depth


def check_netlist(report, netlist, partition, iso_instance):
    outputs, partition_cells = partition_outputs(netlist, partition)
    if not outputs:
        report.result("partition", False, f"no {partition} instance or cells in {netlist.top}")
        return []
    report.info("partition", f"{partition}: {len(outputs)} output bits")

    # Sort every load of every partition output into clamps and crossings
    clamps = {}
    crossings = []
    unloaded = []
    for label, bit in sorted(outputs.items()):
        drivers = netlist.drivers.get(bit, [])
        if len(drivers) != 1:
            crossings.append((label, f"net {netlist.net_name(bit)} has {len(drivers)} drivers"))
        loads = [load for load in netlist.loads.get(bit, []) if load[0] not in partition_cells]
        if not loads:
            unloaded.append(label)
        for cell, pin in loads:
            if cell == "port":
                crossings.append((label, f"reaches port {pin} directly"))
            elif not cell.startswith(iso_instance + ".") or not CLAMP_CELL.match(netlist.types[cell]):
                crossings.append((label, f"reaches {cell}/{pin} ({netlist.types[cell]})"))
            elif cell in clamps:
                crossings.append((label, f"shares clamp {cell} with {clamps[cell][0]}"))
            else:
                clamps[cell] = (label, pin)

    # Report each partition output port
    bad_labels = {label for label, _ in crossings}
    for port, labels in sorted(group_bits(outputs).items()):
        bad = [label for label in labels if label in bad_labels]
        kinds = sorted({netlist.types[cell] for cell, (label, _) in clamps.items() if label in labels})
        text = f"{len(labels) - len(bad)} of {len(labels)} bits clamped ({', '.join(kinds) or 'no clamp'})"
        report.result(f"crossings {port}", not bad, text)
    for label, reason in crossings:
        print(f"  unclamped {partition}.{label}: {reason}", flush=True)
    if unloaded:
        report.info("unloaded", f"{len(unloaded)} partition outputs drive nothing: {', '.join(unloaded[:8])}")
    report.result("unclamped crossings", not crossings, f"{len(crossings)}")

    # Require AND2 clamps, because every output clamps to 0
    or_clamps = sorted(cell for cell in clamps if netlist.types[cell].startswith("OR2"))
    report.result("clamp value", not or_clamps,
                  f"{len(clamps) - len(or_clamps)} AND2 clamps to 0, {len(or_clamps)} OR2 clamps to 1")

    # Find the other input of every clamp, looking through the enable's buffer tree
    enables = {}
    depth = 0
    for cell, (label, data_pin) in clamps.items():
        others = [pin for pin in netlist.input_pins(cell) if pin != data_pin]
        bits = [bit for pin in others for bit in netlist.pin_bits(cell, pin)]
        if len(bits) != 1:
            report.result(f"enable {cell}", False, f"{len(bits)} enable bits")
            continue
        root, buffers = buffer_root(netlist, bits[0])
        depth = max(depth, buffers)
        enables.setdefault(root, []).append(cell)
    if not enables:
        report.result("clamp enable", False, "no clamp with an enable input")
        return list(clamps)

    # Require each enable net to come from one clamp enable register
    for bit, cells in sorted(enables.items(), key=lambda item: -len(item[1])):
        name = netlist.net_name(bit)
        report.result("clamp enable", len(enables) <= 10,
                      f"net {name} drives {len(cells)} of {len(clamps)} clamps through up to {depth} buffers, "
                      f"one of {len(enables)} enable nets")
        sources, gates = trace_cone(netlist, bit)
        flops = sorted(source for kind, source in sources if kind == "cell")
        ports = sorted(source for kind, source in sources if kind == "port")
        others = sorted(source for kind, source in sources if kind == "constant")
        iso_flops = [flop for flop in flops if ISO_FLOP.search(flop)]
        stray = [flop for flop in flops if flop not in iso_flops] + \
                [port for port in ports if port not in TEST_PORTS] + others
        text = f"{name} from {', '.join(flops) or 'no flop'} through {len(gates)} gates"
        if ports:
            text += f", with port {', '.join(ports)}"
        if stray:
            text += f"; also from {', '.join(stray[:4])}"
        report.result("enable source", len(iso_flops) == 1 and not stray, text)
        for flop in iso_flops:
            clock = clock_port(netlist, flop)
            report.result("enable clock", clock == "clk", f"{flop} is clocked by {clock or 'no port'}")
            data = [bit for bit in netlist.pin_bits(flop, "D")]
            copies = []
            if len(data) == 1:
                copies = sorted(source for kind, source in trace_cone(netlist, data[0])[0] if kind == "cell")
            synced = [copy for copy in copies if ISO_SYNC.search(copy)]
            stray = [copy for copy in copies if copy not in synced and not CLK_RESET.search(copy)]
            report.result("enable register input", len(synced) == 1 and not stray,
                          f"{flop} takes {', '.join(copies) or 'nothing'}")
    return list(clamps)


def check_placement(report, database, clamps, partition, work):
    """Run the placement part in OpenROAD and collect its results."""
    clamp_file = os.path.join(work, "isolation_clamps.json")
    result_file = os.path.join(work, "isolation_placement.json")
    with open(clamp_file, "w") as handle:
        json.dump(clamps, handle)
    if os.path.exists(result_file):
        os.remove(result_file)
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__),
               "--placement", database, "--clamps", clamp_file, "--result", result_file,
               "--partition", partition]
    process = subprocess.run(command, capture_output=True, text=True)
    for line in process.stdout.splitlines():
        if line.startswith(("PASS", "FAIL", "INFO", "  ")):
            print(line, flush=True)
    if process.returncode != 0 or not os.path.isfile(result_file):
        report.result("placement", False, f"OpenROAD could not check {database}")
        print(process.stderr[-2000:], flush=True)
        return
    with open(result_file) as handle:
        counts = json.load(handle)
    report.passed += counts["passed"]
    report.failed += counts["failed"]


def placement_main(arguments):
    """Clamp locations against the always-on region, inside OpenROAD."""
    import odb

    report = Report()
    with open(arguments.clamps) as handle:
        expected = set(json.load(handle))
    database = odb.read_db(odb.dbDatabase.create(), arguments.placement)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    found = {}
    for inst in block.getInsts():
        name = netlist_graph.plain(inst.getName())
        if name in expected:
            found[name] = inst

    missing = sorted(expected - set(found))
    report.result("placement clamps", not missing,
                  f"{len(found)} of {len(expected)} clamps in {os.path.basename(arguments.placement)}"
                  + (f", missing {', '.join(missing[:4])}" if missing else ""))

    # Take the region from the database, else the partition's outline
    regions = [region for region in block.getRegions() if ALWAYS_ON_REGION.search(region.getName())]
    partition = block.findInst(arguments.partition)
    boxes = []
    if regions:
        for region in regions:
            boxes += [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in region.getBoundaries()]
        report.info("region", f"always-on region {', '.join(region.getName() for region in regions)} "
                    f"with {len(boxes)} boxes")
    elif partition is None:
        report.result("region", False, f"no always-on region and no {arguments.partition} instance")
    else:
        outline = partition.getBBox()
        core = block.getCoreArea()
        report.info("region", f"none in the database, so clamps must lie outside {arguments.partition} "
                    f"({outline.xMin() / scale:.3f} {outline.yMin() / scale:.3f} "
                    f"{outline.xMax() / scale:.3f} {outline.yMax() / scale:.3f}); west column "
                    f"{(outline.xMin() - core.xMin()) / scale:.1f} um wide, north strip "
                    f"{(core.yMax() - outline.yMax()) / scale:.1f} um tall")

    # Check every clamp's box, placement and supply
    outside = []
    unplaced = []
    wrong_supply = []
    column = 0
    strip = 0
    for name, inst in sorted(found.items()):
        if not inst.isPlaced():
            unplaced.append(name)
            continue
        box = inst.getBBox()
        if boxes:
            inside = any(box.xMin() >= left and box.yMin() >= bottom and box.xMax() <= right and box.yMax() <= top
                         for left, bottom, right, top in boxes)
        elif partition is not None:
            outline = partition.getBBox()
            inside = (box.xMax() <= outline.xMin() or box.xMin() >= outline.xMax()
                      or box.yMax() <= outline.yMin() or box.yMin() >= outline.yMax())
            if box.xMax() <= outline.xMin():
                column += 1
            elif box.yMin() >= outline.yMax():
                strip += 1
        else:
            inside = False
        if not inside:
            outside.append(f"{name} at {box.xMin() / scale:.3f} {box.yMin() / scale:.3f}")
        supply = inst.findITerm("VDD")
        net = supply.getNet() if supply is not None else None
        if net is None or net.getName() != "VDD":
            wrong_supply.append(f"{name} on {net.getName() if net is not None else 'nothing'}")

    report.result("placement placed", not unplaced, f"{len(unplaced)} clamps unplaced")
    text = f"{len(found) - len(unplaced) - len(outside)} clamps in the always-on region"
    if column or strip:
        text += f" ({column} in the west column, {strip} in the north strip)"
    report.result("placement region", not outside, text)
    for line in outside[:10]:
        print(f"  outside {line}", flush=True)
    report.result("placement supply", not wrong_supply,
                  f"{len(found) - len(wrong_supply)} clamps on VDD")
    for line in wrong_supply[:10]:
        print(f"  supply {line}", flush=True)

    with open(arguments.result, "w") as handle:
        json.dump({"passed": report.passed, "failed": report.failed}, handle)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check that every partition output passes a clamp.")
    parser.add_argument("netlist", nargs="?", help="top-level netlist")
    parser.add_argument("--db", help="placed or routed top-level database")
    parser.add_argument("--top", default="hornby_bira")
    parser.add_argument("--partition", default="u_ra")
    parser.add_argument("--iso", default="u_iso", help="instance that holds the clamps")
    parser.add_argument("--work", default=os.path.relpath(WORK, ROOT), help="folder for intermediate files")
    parser.add_argument("--placement", help=argparse.SUPPRESS)
    parser.add_argument("--clamps", help=argparse.SUPPRESS)
    parser.add_argument("--result", help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    if arguments.placement:
        return placement_main(arguments)

    report = Report()
    if not arguments.netlist:
        parser.error("a netlist is required")
    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)
    print(f"isolation: reading {arguments.netlist}", flush=True)
    clamps = []
    try:
        netlist = netlist_graph.read([arguments.netlist], arguments.top, work)
        print(f"isolation: {len(netlist.cells)} cells in {arguments.top}", flush=True)
        clamps = check_netlist(report, netlist, arguments.partition, arguments.iso)
    except netlist_graph.NetlistError as error:
        report.result("netlist", False, f"cannot check ({error})")

    if arguments.db:
        print(f"isolation: checking clamp placement in {arguments.db}", flush=True)
        if not os.path.isfile(arguments.db):
            report.result("placement", False, f"no database {arguments.db}")
        elif not clamps:
            report.result("placement", False, "no clamps from the netlist to look for")
        else:
            check_placement(report, arguments.db, clamps, arguments.partition, work)

    print(f"isolation: {report.passed} passed, {report.failed} failed", flush=True)
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
