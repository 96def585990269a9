#!/usr/bin/env python3
"""Timing models against the sign-off timing of the same layout"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

MODES = ["func", "ra_off", "shift", "capture"]
CORNERS = {"slow": "SS", "fast": "FF"}
CHECK_SCRIPT = Path(__file__).with_name("check_model.tcl")

# Port groups of the hand-off, by name prefix
GROUPS = {
    "ingress": ("in_valid", "in_data", "in_ready"),
    "fuse": ("fuse_valid", "fuse_data", "fuse_ready"),
    "ring": ("ring_data", "ring_shift", "ring_update"),
    "register port": ("cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"),
    "TAP": ("tms", "tdi", "tdo", "tdo_en"),
}


def group_of(port):
    base = port.split("[")[0]
    for group, names in GROUPS.items():
        if base in names:
            return group
    return None


def number(text):
    value = float(text)
    return None if abs(value) > 1e20 else value


def write_wrapper(netlist, target):
    """A chip netlist with the block's ports and one instance of it"""
    text = Path(netlist).read_text()
    header = re.search(r"module\s+hornby_bira\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not header:
        raise ValueError(f"no module hornby_bira in {netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([\w$]+)\s*;", header.group(2), re.M)
    if len(declarations) != len(ports):
        raise ValueError(f"{len(ports)} ports but {len(declarations)} declarations in {netlist}")
    lines = [f"module hornby_bira_chip ({', '.join(ports)});"]
    lines += [f" {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(" hornby_bira u_block (" + ", ".join(f".{name}({name})" for name in ports) + ");")
    lines.append("endmodule")
    Path(target).write_text("\n".join(lines) + "\n")
    return len(ports)


def parse_signoff(folder):
    """Worst slack per port and check from the endpoint table, and the reference arrivals"""
    slack = {}
    reference = {}
    for line in (folder / "sta.tsv").read_text().splitlines():
        cells = line.split("\t")
        if cells[0] == "slack":
            check, value, end, start = cells[2], float(cells[4]) * 1000, cells[5], cells[6]
            if check in ("setup", "hold") and group_of(start):
                key = (start, check)
            elif check in ("output setup", "output hold") and group_of(end):
                key = (end, check)
            else:
                continue
            slack[key] = min(value, slack.get(key, value))
        elif cells[0] == "reference":
            reference[cells[1]] = (cells[2], float(cells[3]) * 1000)
    return slack, reference


def parse_table(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        cells = line.split("\t")
        rows.setdefault(cells[0], {})[cells[1]] = cells[2:]
    return rows


def compare(mode, corner, arguments, work):
    """Model slack at each port against sign-off's; returns rows and faults"""
    signoff, signoff_reference = parse_signoff(arguments.timing / mode / CORNERS[corner])
    reference_path = arguments.reference / f"hornby_bira_{mode}_{corner}.tsv"
    reference = parse_table(reference_path)
    faults = []

    # The session that gives the reference arrivals must reproduce sign-off,
    # at the reference registers and at every port that sign-off lists.
    for clock, (pin, mean) in signoff_reference.items():
        own = reference.get("reference", {}).get(clock)
        if not own or own[0] != pin or abs((float(own[1]) + float(own[2])) / 2 - mean) > 0.05:
            faults.append(f"reference register of {clock}: sign-off {pin} at {mean:.2f} ps, session {own}")
    agreed = 0
    for (port, check), value in signoff.items():
        own = number(reference["slack"][port][0 if check in ("setup", "output setup") else 1])
        if own is None or own > value + 0.05:
            faults.append(f"{port} {check}: session slack {own}, sign-off {value:.2f} ps")
        elif abs(own - value) <= 0.05:
            agreed += 1
    print(f"models: session equals sign-off at {agreed} of {len(signoff)} port checks and is never more optimistic")

    # Time the chip of one model with the mode's constraints
    wrapper = work / "hornby_bira_chip.v"
    if not wrapper.exists():
        write_wrapper(arguments.netlist, wrapper)
    out = work / f"check_{mode}_{corner}.tsv"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_MODE=mode, CHECK_LIBERTY=" ".join(arguments.liberty[corner]),
                       CHECK_LATE=str(arguments.libs / f"hornby_bira_{mode}_{corner}.lib"),
                       CHECK_EARLY=str(arguments.libs / f"hornby_bira_{mode}_{corner}_early.lib"),
                       CHECK_WRAPPER=str(wrapper), CHECK_SDC=str(arguments.constraints / f"hornby_bira_{mode}.sdc"),
                       CHECK_REFERENCE=str(reference_path), CHECK_OUT=str(out))
    run = subprocess.run(["sta", "-no_splash", "-exit", str(CHECK_SCRIPT)], env=environment,
                         capture_output=True, text=True, timeout=600)
    (work / f"check_{mode}_{corner}.log").write_text(run.stdout + run.stderr)
    if run.returncode or not out.exists():
        tail = (run.stdout + run.stderr).strip().splitlines()[-3:]
        faults.append(f"the chip timing failed (exit status {run.returncode}): {' | '.join(tail)}")
        return [], faults
    model = parse_table(out)["slack"]

    rows = []
    for port, cells in sorted(reference["slack"].items()):
        group = group_of(port)
        if not group:
            continue
        direction = "input" if port in reference.get("slew", {}) else "output"
        for index, check in enumerate(("setup", "hold")):
            name = check if direction == "input" else f"output {check}"
            own = number(cells[index])
            if own is None:
                continue
            modelled = number(model[port][index]) if port in model else None
            if modelled is None:
                faults.append(f"{port} {name}: sign-off slack {own:.1f} ps, the model leaves it untimed")
                continue
            rows.append((group, name, port, own, modelled, modelled - own))
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--libs", required=True, type=Path)
    parser.add_argument("--timing", required=True, type=Path)
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--liberty-slow", nargs="+", required=True)
    parser.add_argument("--liberty-fast", nargs="+", required=True)
    parser.add_argument("--work", type=Path)
    parser.add_argument("--tolerance", type=float, default=5.0)
    arguments = parser.parse_args()
    arguments.liberty = {"slow": arguments.liberty_slow, "fast": arguments.liberty_fast}
    work = arguments.work or arguments.libs / "check"
    work.mkdir(parents=True, exist_ok=True)

    failed = 0
    for mode in MODES:
        for corner in CORNERS:
            print(f"models: {mode} {corner} against {arguments.timing / mode / CORNERS[corner]}")
            try:
                rows, faults = compare(mode, corner, arguments, work)
            except (OSError, ValueError, KeyError, IndexError, subprocess.SubprocessError) as error:
                print(f"FAIL {mode} {corner}: cannot compare: {error!r}")
                failed += 1
                continue
            for fault in faults:
                print(f"FAIL {mode} {corner}: {fault}")
            failed += len(faults)
            if not rows:
                print(f"FAIL {mode} {corner}: no port to compare")
                failed += 1
                continue
            by_group = {}
            for row in rows:
                by_group.setdefault((row[0], row[1]), []).append(row)
            for (group, check), members in sorted(by_group.items()):
                worst = max(members, key=lambda row: abs(row[5]))
                verdict = "PASS" if abs(worst[5]) <= arguments.tolerance else "FAIL"
                if verdict == "FAIL":
                    failed += 1
                print(f"{verdict} {mode:6} {corner:4} {group:13} {check:12} {len(members):4} ports, worst {worst[2]}: "
                      f"slack sign-off {worst[3]:8.1f} ps, model {worst[4]:8.1f} ps, difference {worst[5]:+6.1f} ps")
    print(f"models: {'FAIL' if failed else 'PASS'} {failed} differences beyond {arguments.tolerance} ps or faults")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
