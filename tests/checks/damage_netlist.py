#!/usr/bin/env python3
# Damaged netlists for the netlist checks' negative tests

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRATCH = os.path.join(ROOT, "build", "netcheck")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import netlist_graph  # noqa: E402
import scan_shift  # noqa: E402


def find_cell(netlist, pattern):
    found = sorted(name for name in netlist.cells if re.search(pattern, name))
    if not found:
        raise netlist_graph.NetlistError(f"no cell matches {pattern}")
    return found[0]


def cell_record(netlist, name):
    return netlist.design["modules"][netlist.top]["cells"][netlist.raw_names[name]]


def damage_clamp(netlist):
    """Bypass the sts_busy clamp and tie the enable of the in_ready[3] clamp high."""
    bypassed = find_cell(netlist, r"(^|\.)u_iso\.g_sts_busy\.u_clamp$")
    record = cell_record(netlist, bypassed)
    record["type"] = "BUFx2_ASAP7_75t_R"
    del record["connections"]["B"]
    record.get("port_directions", {}).pop("B", None)
    print(f"damage: {bypassed} is now a buffer, so sts_busy passes unclamped")

    opened = find_cell(netlist, r"(^|\.)u_iso\.g_ready\[3\]\.u_clamp$")
    cell_record(netlist, opened)["connections"]["B"] = ["1"]
    print(f"damage: {opened} has its enable tied to 1")


def damage_reset(netlist, port):
    """Feed the flop behind an output port from its own QN, so no reset reaches it."""
    if port not in netlist.ports:
        raise netlist_graph.NetlistError(f"no port {port}")
    bit = netlist.ports[port][1][0]
    flops = sorted(flop for flop in fan_in_flops(netlist, bit)
                   if "QN" in netlist.output_pins(flop) and "D" in netlist.cells[flop])
    if not flops:
        raise netlist_graph.NetlistError(f"no flop with QN behind {port}")
    flop = flops[0]
    record = cell_record(netlist, flop)
    record["connections"]["D"] = list(record["connections"]["QN"])
    print(f"damage: {flop} behind {port} now toggles from its own QN, without reset")


def fan_in_flops(netlist, bit):
    """The first flops in the fan-in cone of a bit."""
    flops = set()
    pending = [bit]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen or not isinstance(current, int):
            continue
        seen.add(current)
        driver = netlist.driver(current)
        if driver is None or driver[0] == "port":
            continue
        cell = driver[0]
        if netlist.is_sequential(cell):
            flops.add(cell)
        else:
            for pin in netlist.input_pins(cell):
                pending.extend(netlist.pin_bits(cell, pin))
    return flops


def damage_chain(netlist):
    """Cut one chain at a flop's SI and hold one flop of another chain out of shift."""
    ports = scan_shift.chain_ports(netlist)
    traces = [scan_shift.trace_chain(netlist, chain, *pair) for chain, pair in enumerate(ports)]
    intact = [(chain, flops) for chain, (flops, _, fault) in enumerate(traces) if fault is None and flops]
    if len(intact) < 2:
        raise netlist_graph.NetlistError("fewer than two intact chains to damage")

    cut_chain, cut_flops = intact[len(intact) // 3]
    cut = cut_flops[len(cut_flops) // 2]
    cell_record(netlist, cut)["connections"]["SI"] = ["0"]
    print(f"damage: chain {cut_chain} cut at {cut}, whose SI is tied to 0")

    held_chain, held_flops = intact[2 * len(intact) // 3]
    held = held_flops[len(held_flops) // 3]
    cell_record(netlist, held)["connections"]["SE"] = ["0"]
    print(f"damage: chain {held_chain} held at {held}, whose SE is tied to 0")


def damage_placement(source, output):
    """Move one clamp into the partition's outline and put another on VDD_RA."""
    import odb

    database = odb.read_db(odb.dbDatabase.create(), source)
    block = database.getChip().getBlock()
    partition = block.findInst("u_ra")
    if partition is None:
        raise netlist_graph.NetlistError("no u_ra instance in the database")
    clamps = sorted((inst for inst in block.getInsts() if "u_clamp" in inst.getName()),
                    key=lambda inst: inst.getName())
    if len(clamps) < 2:
        raise netlist_graph.NetlistError("fewer than two clamps in the database")

    moved = clamps[0]
    outline = partition.getBBox()
    status = moved.getPlacementStatus()
    moved.setPlacementStatus("PLACED")
    moved.setLocation((outline.xMin() + outline.xMax()) // 2, (outline.yMin() + outline.yMax()) // 2)
    moved.setPlacementStatus(status)
    print(f"damage: moved {netlist_graph.plain(moved.getName())} into the middle of u_ra")

    switched = clamps[-1]
    supply = block.findNet("VDD_RA")
    if supply is None:
        raise netlist_graph.NetlistError("no VDD_RA net in the database")
    switched.findITerm("VDD").disconnect()
    switched.findITerm("VDD").connect(supply)
    print(f"damage: put {netlist_graph.plain(switched.getName())} on VDD_RA")
    odb.write_db(database, output)


def damage_upf(source, output):
    """Clamp to 1, name a net that enables no clamp, and drop the off state of VDD_RA."""
    with open(source) as handle:
        text = handle.read()
    edits = [("-clamp_value 0", "-clamp_value 1"),
             ("-isolation_signal u_iso/pass", "-isolation_signal iso_sync"),
             (" -state {OFF off}", "")]
    for old, new in edits:
        if old not in text:
            raise netlist_graph.NetlistError(f"no '{old}' in {source}")
        text = text.replace(old, new, 1)
        print(f"damage: '{old}' becomes '{new}'")
    with open(output, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of a netlist into build/netcheck/.")
    parser.add_argument("kind", choices=["clamp", "reset", "chain", "placement", "upf"])
    parser.add_argument("output")
    parser.add_argument("netlists", nargs="+", help="netlists, the database for the placement damage or the UPF")
    parser.add_argument("--top", default="hornby_bira")
    parser.add_argument("--port", default="fuse_ready", help="output port for the reset damage")
    arguments = parser.parse_args()

    output = os.path.abspath(arguments.output)
    if os.path.commonpath([output, SCRATCH]) != SCRATCH:
        print(f"damage: refusing to write {output}, only build/netcheck/ is allowed")
        return 2
    work = os.path.join(SCRATCH, "damage")
    try:
        if arguments.kind in ("placement", "upf"):
            if arguments.kind == "placement":
                damage_placement(arguments.netlists[0], output)
            else:
                damage_upf(arguments.netlists[0], output)
            print(f"damage: wrote {os.path.relpath(output, ROOT)}")
            return 0
        print(f"damage: reading {', '.join(arguments.netlists)}", flush=True)
        netlist = netlist_graph.read(arguments.netlists, arguments.top, work)
        if arguments.kind == "clamp":
            damage_clamp(netlist)
        elif arguments.kind == "reset":
            damage_reset(netlist, arguments.port)
        else:
            damage_chain(netlist)
        netlist_graph.write_verilog(netlist.design, work, output)
    except netlist_graph.NetlistError as error:
        print(f"damage: cannot damage ({error})")
        return 1
    print(f"damage: wrote {os.path.relpath(output, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
