#!/usr/bin/env python3
# Four-state netlist simulations

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import netlist_graph  # noqa: E402
import scan_shift  # noqa: E402

HERE = os.path.join(ROOT, "tests", "fourstate")
TOP_NETLIST = "build/hornby_bira/results/asap7/hornby_bira/base/1_2_yosys.v"
PARTITION_NETLIST = "build/bira_ra/results/asap7/bira_ra/base/1_2_yosys.v"

STATE_CELL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
IMAGE_MACRO = "fakeram_256x64"


def write_probes(netlist, path):
    """Every flop's output as one vector with its names, and a task for every image word."""
    flops = []
    for name in sorted(netlist.cells):
        if STATE_CELL.match(netlist.types[name]):
            pins = netlist.output_pins(name)
            pin = "QN" if "QN" in pins else "Q"
            flops.append((netlist.raw_names[name], name, pin))
    images = [netlist.raw_names[name] for name in sorted(netlist.cells) if netlist.types[name] == IMAGE_MACRO]

    lines = [f"localparam int FLOP_COUNT = {len(flops)};",
             f"localparam int IMAGE_WORDS = {256 * len(images)};",
             "",
             "wire [FLOP_COUNT-1:0] flop_state = {"]
    for index, (raw, _, pin) in reversed(list(enumerate(flops))):
        lines.append(f"  dut.\\{raw} .{pin}{',' if index else ''}")
    lines += ["};", "",
              "function automatic string flop_name(input int index);",
              "  case (index)"]
    lines += [f"    {index}: return \"{name}\";" for index, (_, name, _) in enumerate(flops)]
    lines += ["  endcase",
              "  return \"\";",
              "endfunction", "",
              "task automatic check_image(output int unknown);",
              "  unknown = 0;"]
    for raw in images:
        lines.append("  for (int i = 0; i < 256; i++) begin")
        lines.append(f"    if ($isunknown(dut.\\{raw} .mem[i])) begin")
        lines.append("      unknown++;")
        lines.append("      if (unknown <= 10) $display(\"  unknown image word %0d\", i);")
        lines.append("    end")
        lines.append("  end")
    lines += ["endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(flops), len(images)


def simulate(name, sources, work, plusargs):
    """Compile and run the bench; return its pass and fail counts."""
    binary = os.path.join(work, f"{name}.vvp")
    log = os.path.join(work, f"{name}.compile.log")
    command = ["iverilog", "-g2012", "-o", binary, "-I", work, "-s", "fourstate_tb",
               os.path.join(HERE, "fourstate_tb.sv")] + sources
    print(f"fourstate: compiling {name}", flush=True)
    with open(log, "w") as handle:
        compiled = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if compiled.returncode != 0:
        print(f"FAIL {name}: iverilog failed, see {os.path.relpath(log, ROOT)}", flush=True)
        with open(log) as handle:
            print(handle.read()[-3000:], flush=True)
        return 0, 1

    print(f"fourstate: running {name}", flush=True)
    passed = failed = 0
    finished = False
    process = subprocess.Popen(["vvp", "-n", binary] + plusargs, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, cwd=ROOT)
    with open(os.path.join(work, f"{name}.log"), "w") as handle:
        for line in process.stdout:
            handle.write(line)
            print(line, end="", flush=True)
            summary = re.match(r"fourstate: (\d+) passed, (\d+) failed", line)
            if summary:
                passed, failed = int(summary.group(1)), int(summary.group(2))
                finished = True
    process.wait()
    if not finished or process.returncode != 0:
        print(f"FAIL {name}: the simulation did not finish", flush=True)
        failed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Four-state simulations of the netlists.")
    parser.add_argument("--top", default=TOP_NETLIST, help="top-level netlist")
    parser.add_argument("--partition", default=PARTITION_NETLIST, help="partition netlist for the reset run")
    parser.add_argument("--only", choices=["isolation", "resets"])
    parser.add_argument("--work", default="build/netcheck/fourstate")
    arguments = parser.parse_args()
    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)
    runs = [arguments.only] if arguments.only else ["isolation", "resets"]

    passed = failed = 0
    try:
        # Flatten the top and write its probes
        print(f"fourstate: reading {arguments.top}", flush=True)
        top, top_verilog = netlist_graph.read_for_simulation([os.path.join(ROOT, arguments.top)], "hornby_bira",
                                                             work, "hornby_bira")
        flops, images = write_probes(top, os.path.join(work, "fourstate_probes.svh"))
        print(f"fourstate: {flops} flops and {images} image SRAM in the top", flush=True)
        common = [top_verilog, os.path.join(ROOT, "rtl", "models", f"{IMAGE_MACRO}.sv")]
        common += scan_shift.delayed_kit_models(work)

        # VDD_RA off: the partition is a stub with unknown outputs
        if "isolation" in runs:
            sources = [os.path.join(HERE, "bira_ra_off.sv")] + common
            result = simulate("isolation", sources, work, ["+test=isolation"])
            passed, failed = passed + result[0], failed + result[1]

        # Resets: the partition's own netlist behind the clamps
        if "resets" in runs:
            print(f"fourstate: reading {arguments.partition}", flush=True)
            _, partition_verilog = netlist_graph.read_for_simulation([os.path.join(ROOT, arguments.partition)],
                                                                     "bira_ra", work, "bira_ra")
            models = [os.path.join(ROOT, "rtl", "models", f"{name}.sv")
                      for name in ("fakeram7_64x256", "fakeram7_256x34")]
            result = simulate("resets", [partition_verilog] + models + common, work, ["+test=resets"])
            passed, failed = passed + result[0], failed + result[1]
    except netlist_graph.NetlistError as error:
        print(f"FAIL netlist: cannot simulate ({error})", flush=True)
        failed += 1

    print(f"fourstate: {passed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
