# Hornby-BIRA

Hornby-BIRA is the built-in redundancy analysis block of one SoC quadrant. It collects fail records from eight BIST
rings for 512 repairable memories (up to 512 rows by 64 columns, two spare rows and two spare columns each), finds a
repair for every memory, compresses the solutions into a fuse image, and at boot shifts the repair data out on eight
repair rings. It is built in ASAP7 for 800 MHz at SS (0.63 V, 100 C) as two levels: the switched analysis partition
`bira_ra` on VDD_RA and the always-on top `hornby_bira` on VDD, with 11 SRAM macros.

![Placed top level](doc/images/hornby_bira_place.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is complete at full size, with three allocation engines. Both levels are placed on the designed floorplan, and
the testbench, coverage and mutant checks pass at both levels. Clock trees, routing, GDS and the whole sign-off run have
not been done yet, so the design is **not signed off**: no `signoff run` has ended in SIGNOFF PASS.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| uncontended ingress latency | at most 6 cycles | 5 | bench `workload`, c6bed53 |
| fetch request to solution write | at most 40 cycles | 30 | bench `workload`, c6bed53 |
| cycles per memory x engines | at most 40 | 10.83 x 3 = 32.5 | bench `workload`, c6bed53 |
| ingress rate while every engine is busy | stated | 39.7% of one record per channel-cycle | bench `workload`, c6bed53 |
| bench, both levels | BENCH PASS | 11 of 11 runs | `make bench`, c6bed53 |
| mutants caught | 26 of 30, 14 of 20 | bira_ra 28, 20; hornby_bira 28, 15 | `make bench`, c6bed53 |
| coverage (not in CI until RTL freeze) | 90% lines and branches | bira_ra 98.9%, 97.1% | `signoff run --only coverage`, c6bed53 |
| cells | about 48,000 | 64,576 in bira_ra, 7,720 at the top | flow synthesis and top placement, 8c405cc |
| placed setup slack, bira_ra, SS, ideal clocks | WNS at least -62 ps | +98.1 ps, TNS 0 | `make ra-place`, 8c405cc |
| placed setup slack, hornby_bira, SS, ideal clocks | WNS at least -62 ps | +150.3 ps, TNS 0 (hold -8.6 ps before the tree) | `make top-place`, ce1b6a8 |
| outline | about 1.5:1 at 53% | 273.8 x 183.3 um (1.49:1); partition core 54.4% | `make top-place`, ce1b6a8 |
| SLVT share | at most 35% | 23.0% in bira_ra | `scripts/check_floorplan.py`, 8c405cc |
| unclamped crossings | 0 | 0 of 166 partition outputs | `scripts/check_isolation.py` on the synthesized top, 70d0ff9 |
| four-state simulation with VDD_RA off | no unknown | none at any top flop or output | `tests/fourstate` on synthesized netlists, 9790066 |
| setup and hold in every mode after routing | no negative slack | not run | |
| static IR drop | 3% per rail at 1.25 x peak | not run | |
| DRC, LVS | clean | not run | |

Open items: clock trees, routing, GDS and the whole `signoff run` at both levels; flat timing across both levels; IR
drop; RTL freeze. The figures above rest on the typical-only SRAM views, so timing around the SRAMs is an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM simulation models |
| `model/` | Python reference model and the vector generator |
| `tb/`, `tests/` | top-level testbench, unit benches, vectors (`tests/cases/`), netlist checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts for both levels |
| `scripts/` | the project's own checks (floorplan and scan targets, isolation, scan shift, UPF) |
| `upf/` | power intent |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | table of flow runs and a record of each run that decided something |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, version 1.6), OpenROAD-flow-scripts with
OpenROAD and Yosys (`FLOW_HOME` and `PDK_ROOT` set), the ASAP7 platform that it ships, Verilator 5, Icarus Verilog 13,
KLayout and Python 3.11. Only `signoff run` ending in SIGNOFF PASS counts as signed off.

## Test

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
partition's flow through global placement with its constraint, macro and supply checks, `signoff run --early` at both
levels, and the floorplan and scan target check with its negative test. The benches of the two levels and the
partition's placement run side by side, five cores each. On a clean clone at commit 25ce885 it took 23.0 minutes on this
15-core machine while two layout runs shared it; the aim is 20 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make unit-test` | unit benches |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make ra-final`, `make top-final` | each level from RTL to GDS; the top takes the partition's views from its newest database |
| `make signoff` | both levels to GDS, `signoff run` at each level, the flat timing and the checks on the final results |
| `make flat-timing` | timing of both final netlists together in OpenSTA, each mode and corner |
| `make final-checks` | floorplan and Vt, isolation, UPF, four-state and scan shift checks on the final results |
