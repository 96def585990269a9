#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist_graph  # noqa: E402

ROOT = netlist_graph.ROOT
SCAN_FLOP = re.compile(r"^SDF")
SINGLE_INPUT = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLAMP_CELL = re.compile(r"^(AND2|OR2)x\d+_ASAP7")
BUFFER = re.compile(r"^(BUF|HB)")
SHIFT_PERIOD_PS = 10000
PATTERN_TAIL = 128
FLOP_MODULE = re.compile(r"^module (DFF|SDF)\w* ", re.MULTILINE)
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((Q|QN), ", re.MULTILINE)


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


def delayed_kit_models(work):
    """The kit's cell models with a 10 ps clock to output on every flop."""
    # Delay the flop outputs, because the kit's flops switch in zero time and
    # behind a clock tree a flop two buffers further from the root would take
    # its neighbour's new value at the same edge.
    models = []
    delayed = 0
    for path in netlist_graph.kit_models():
        with open(path) as handle:
            text = handle.read()
        if not FLOP_MODULE.search(text):
            models.append(path)
            continue
        parts = re.split(r"(?=^module )", text, flags=re.MULTILINE)
        for index, part in enumerate(parts):
            if FLOP_MODULE.match(part):
                parts[index], count = FLOP_OUTPUT.subn(r"\1buf #0.01 (\2, ", part)
                delayed += count
        output = os.path.join(work, os.path.basename(path))
        with open(output, "w") as handle:
            handle.write("".join(parts))
        models.append(output)
    if delayed == 0:
        raise netlist_graph.NetlistError("no flop output found in the kit's models")
    return models


def write_stitched_netlist(database, work):
    """Write the netlist of a placed database, where the chains are stitched."""
    stem = os.path.splitext(os.path.basename(database))[0]
    output = os.path.join(work, f"{stem}_stitched.v")
    script = os.path.join(work, f"{stem}_write.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(database)}\n")
        handle.write(f"write_verilog {output}\n")
    result = subprocess.run(["openroad", "-no_splash", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(output):
        raise netlist_graph.NetlistError(f"OpenROAD could not write the netlist of {database}")
    return output


def chain_ports(netlist):
    """Pairs of scan_in and scan_out bits, one pair for each chain."""
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise netlist_graph.NetlistError(f"{netlist.top} has no scan_in and scan_out ports")
    inputs = netlist.ports["scan_in"][1]
    outputs = netlist.ports["scan_out"][1]
    if len(inputs) != len(outputs):
        raise netlist_graph.NetlistError("scan_in and scan_out differ in width")
    return list(zip(inputs, outputs))


def test_mode_gate(netlist, cell):
    """The data pin of an AND2 whose other input is test_mode through buffers, else None."""
    if not netlist.types[cell].startswith("AND2"):
        return None
    pins = netlist.input_pins(cell)
    if len(pins) != 2:
        return None
    for data, enable in (pins, pins[::-1]):
        bits = netlist.pin_bits(cell, enable)
        for _ in range(16):
            driver = netlist.driver(bits[0]) if bits else None
            if driver is None or driver[0] == "port" or not BUFFER.match(netlist.types[driver[0]]):
                break
            bits = netlist.pin_bits(driver[0], netlist.input_pins(driver[0])[0])
        if driver == ("port", "test_mode"):
            return data
    return None


def trace_chain(netlist, chain, scan_in_bit, scan_out_bit):
    """Walk a chain back from its scan_out; return flops, inversions and a fault or None."""
    flops = []
    inversions = 0
    bit = scan_out_bit
    seen = set()
    while True:
        driver = netlist.driver(bit)
        if driver is None:
            where = f" at {flops[-1]}/SI" if flops else ""
            return flops, inversions, f"{netlist.net_name(bit)} drives the chain{where}"
        cell, pin = driver
        if cell == "port":
            if bit == scan_in_bit:
                flops.reverse()
                return flops, inversions, None
            return flops, inversions, f"reaches port {pin}, not scan_in[{chain}]"
        if cell in seen:
            return flops, inversions, f"loops at {cell}"
        seen.add(cell)
        kind = netlist.types[cell]
        if SCAN_FLOP.match(kind):
            flops.append(cell)
            inversions += 1 if pin == "QN" else 0
            bit = netlist.pin_bits(cell, "SI")[0] if netlist.pin_bits(cell, "SI") else "x"
        elif SINGLE_INPUT.match(kind):
            inversions += 1 if INVERTING.match(kind) else 0
            bit = netlist.pin_bits(cell, netlist.input_pins(cell)[0])[0]
        elif CLAMP_CELL.match(kind) and ".u_iso." in f".{cell}":
            # Partition chains cross the output clamps, which test mode holds open
            # with the data on pin A.
            bit = netlist.pin_bits(cell, "A")[0]
        elif data_pin := test_mode_gate(netlist, cell):
            # The top's chains end on an AND with test_mode, which shift holds at 1
            bit = netlist.pin_bits(cell, data_pin)[0]
        elif kind.startswith("bira_"):
            return flops, inversions, f"enters {cell} ({kind}), whose netlist was not given"
        else:
            return flops, inversions, f"reaches {cell} ({kind}), which is no scan path cell"


def clock_root(netlist, flop):
    """The port that clocks a flop, through buffers, inverters and clock gates."""
    bits = netlist.pin_bits(flop, "CLK")
    for _ in range(64):
        if not bits:
            return None
        driver = netlist.driver(bits[0])
        if driver is None:
            return None
        cell, pin = driver
        if cell == "port":
            return pin
        kind = netlist.types[cell]
        if kind.startswith("ICG"):
            bits = netlist.pin_bits(cell, "CLK")
        elif SINGLE_INPUT.match(kind):
            bits = netlist.pin_bits(cell, netlist.input_pins(cell)[0])
        else:
            return None
    return None


def chain_domains(netlist, flops):
    """Clock ports and power domains that a chain's flops belong to."""
    clocks = sorted({clock_root(netlist, flop) or "unknown" for flop in flops})
    domains = sorted({"VDD_RA" if flop.startswith("u_ra.") or netlist.top == "bira_ra" else "VDD"
                      for flop in flops})
    return clocks, domains


def write_bench(netlist, chains, cycles, work):
    """A bench that shifts the pattern file in and prints scan_out every cycle."""
    clocks = [name for name in ("clk", "cfg_clk") if name in netlist.ports]
    lines = ["// Scan shift bench", "", "`timescale 1ps / 1ps", "", "module scan_tb;", ""]
    connections = []
    for name, (direction, bits) in sorted(netlist.ports.items()):
        width = f"[{len(bits) - 1}:0] " if len(bits) > 1 else ""
        lines.append(f"  logic {width}{name};")
        connections.append(f"    .{name}({name})")
    lines += ["", f"  logic [{chains - 1}:0] pattern [{cycles}];", "",
              f"  {netlist.top} dut (", ",\n".join(connections), "  );", ""]

    # Hold every other input, resets inactive, test mode and shift on
    lines.append("  initial begin")
    for name, (direction, bits) in sorted(netlist.ports.items()):
        if direction != "input" or name in clocks or name == "scan_in":
            continue
        value = "'1" if name in ("test_mode", "scan_en") or name.endswith("rst_n") else "'0"
        lines.append(f"    {name} = {value};")
    lines.append("  end")
    lines.append("")
    for clock in clocks:
        lines += ["  initial begin", f"    {clock} = 1'b0;",
                  f"    forever #{SHIFT_PERIOD_PS // 2} {clock} = !{clock};", "  end", ""]

    # Sample before each rising edge, then present the next bit
    lines += ["  initial begin",
              f"    $readmemb(\"{os.path.join(work, 'pattern.txt')}\", pattern);",
              "    scan_in = '0;",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              f"      @(negedge {clocks[0]});",
              "      $display(\"S %b\", scan_out);",
              "      scan_in = pattern[cycle];",
              "    end",
              "    $display(\"scan: bench done\");",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    bench = os.path.join(work, "scan_tb.sv")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines))
    return bench


def simulate(bench, sources, work):
    """Run the bench; return scan_out as one string per cycle, chain 0 last."""
    binary = os.path.join(work, "scan_tb.vvp")
    log = os.path.join(work, "scan_tb.compile.log")
    print("scan: compiling the bench", flush=True)
    with open(log, "w") as handle:
        compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_tb", bench] + sources,
                                  stdout=handle, stderr=subprocess.STDOUT)
    if compiled.returncode != 0:
        raise netlist_graph.NetlistError(f"iverilog failed, see {os.path.relpath(log, ROOT)}")
    print("scan: shifting", flush=True)
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    with open(os.path.join(work, "scan_tb.log"), "w") as handle:
        handle.write(result.stdout)
    if "scan: bench done" not in result.stdout:
        raise netlist_graph.NetlistError("the bench did not finish")
    return [line[2:].strip() for line in result.stdout.splitlines() if line.startswith("S ")]


def match(sent, seen, delay, parity):
    """Whether scan_out repeats scan_in after the delay with the given inversion."""
    if delay >= len(seen):
        return False
    flip = {"0": "1", "1": "0"}
    expected = "".join(flip[bit] if parity else bit for bit in sent[:len(seen) - delay])
    return seen[delay:] == expected


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlists", nargs="*", help="netlists with stitched chains (top module first)")
    parser.add_argument("--odb", help="placed database to take the stitched netlist from")
    parser.add_argument("--top", default="bira_ra")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM and other macro models")
    parser.add_argument("--work", default="build/netcheck/scan")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)
    report = Report()

    try:
        paths = list(arguments.netlists)
        if arguments.odb:
            print(f"scan: writing the stitched netlist of {arguments.odb}", flush=True)
            if not os.path.isfile(arguments.odb):
                raise netlist_graph.NetlistError(f"no database {arguments.odb}")
            paths.insert(0, write_stitched_netlist(arguments.odb, work))
        if not paths:
            raise netlist_graph.NetlistError("no netlist given")
        print(f"scan: reading {', '.join(os.path.relpath(path, ROOT) for path in paths)}", flush=True)
        netlist, verilog = netlist_graph.read_for_simulation(paths, arguments.top, work, f"{arguments.top}_scan")
        models = arguments.models or [os.path.join(ROOT, "rtl", "models", name) for name in
                                      sorted(os.listdir(os.path.join(ROOT, "rtl", "models")))]

        # Trace every chain in the netlist
        ports = chain_ports(netlist)
        traces = []
        for chain, (scan_in_bit, scan_out_bit) in enumerate(ports):
            traces.append(trace_chain(netlist, chain, scan_in_bit, scan_out_bit))
        scan_flops = {name for name, kind in netlist.types.items() if SCAN_FLOP.match(kind)}
        on_chains = [flop for flops, _, fault in traces if fault is None for flop in flops]
        print(f"scan: {len(ports)} chains, {len(scan_flops)} scan flops", flush=True)
        lengths = [len(flops) for flops, _, fault in traces if fault is None]
        longest = max(lengths + [len(scan_flops) // max(len(ports), 1)])
        cycles = longest + PATTERN_TAIL

        # Shift a random pattern through all chains at once
        generator = random.Random(arguments.seed)
        sent = ["".join(generator.choice("01") for _ in range(cycles)) for _ in ports]
        with open(os.path.join(work, "pattern.txt"), "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(sent[chain][cycle] for chain in reversed(range(len(ports)))) + "\n")
        bench = write_bench(netlist, len(ports), cycles, work)
        samples = simulate(bench, [verilog] + models + delayed_kit_models(work), work)

        # Compare each chain against its traced length and inversion
        for chain, (flops, inversions, fault) in enumerate(traces):
            seen = "".join(sample[len(ports) - 1 - chain] for sample in samples)
            if fault is None:
                delay = len(flops)
                parity = inversions % 2
                clocks, domains = chain_domains(netlist, flops)
                ok = match(sent[chain], seen, delay, parity)
                text = (f"{delay} flops on {', '.join(clocks)} and {', '.join(domains)}, "
                        f"{'inverting' if parity else 'not inverting'}, "
                        f"{'pattern out' if ok else 'pattern not seen'} after {delay} cycles")
                report.result(f"chain {chain}", ok and len(clocks) == 1 and len(domains) == 1
                              and clocks[0] != "unknown", text)
                continue
            found = [(delay, parity) for delay in range(cycles - 32) for parity in (0, 1)
                     if match(sent[chain], seen, delay, parity)]
            text = f"broken after {len(flops)} flops from scan_out: {fault}"
            if found:
                text += f"; pattern seen after {found[0][0]} cycles"
            else:
                text += "; pattern never seen at scan_out"
            report.result(f"chain {chain}", False, text)

        # Require every scan flop on exactly one chain
        missing = scan_flops - set(on_chains)
        repeated = len(on_chains) - len(set(on_chains))
        report.result("coverage", not missing and not repeated,
                      f"{len(set(on_chains))} of {len(scan_flops)} scan flops on intact chains, "
                      f"{repeated} on two chains")
        for flop in sorted(missing)[:5]:
            print(f"  off chain {flop}", flush=True)
    except netlist_graph.NetlistError as error:
        report.result("scan", False, f"cannot check ({error})")

    print(f"scan: {report.passed} passed, {report.failed} failed", flush=True)
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
