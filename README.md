# Hornby-BIRA

Hornby-BIRA is the built-in redundancy analysis block of one SoC quadrant. It collects fail records from eight BIST
rings for 512 repairable memories (up to 512 rows by 64 columns, two spare rows and two spare columns each), finds a
repair for every memory, compresses the solutions into a fuse image, and at boot shifts the repair data out on eight
repair rings. It is built in ASAP7 for 800 MHz at SS (0.63 V, 100 C) as two levels: the switched analysis partition
`bira_ra` on VDD_RA and the always-on top `hornby_bira` on VDD, with 11 SRAM macros.

![Routed top level](doc/images/hornby_bira_routed.png)

The routed partition is in [doc/images/bira_ra_routed.png](doc/images/bira_ra_routed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen (commit 70d0ff9, see the specification's section on RTL freeze), with three allocation engines.
Both levels have been taken through scan, clock trees, routing, fill and GDS by `make signoff`'s flow targets, with
the flow files of commit 99aa51b, and `signoff run` has run whole at both levels. The design is **not signed off**:
neither level ends in SIGNOFF PASS. Every check that fails is listed, with its figure and cause, in
[signoff/pending](signoff/pending), and the review case D6 (a `trst_n` hazard in the TAP's image writes) is open.

The top in these figures was placed, repaired and routed against views written from the partition's clock-tree
database, while the partition was still routing, and only its GDS merge and sign-off used the routed partition's views.
`make signoff` from a clean checkout builds the top against the routed partition's views, so it will not repeat the
top's figures exactly.

Sign-off verdicts of the second whole runs: `bira_ra` SIGNOFF FAIL (22 passed; open: ir, slack, clocks, electrical;
failed: rtl, which the run found and which is listed now) and `hornby_bira` SIGNOFF FAIL (21 passed; open: gatesim,
crossings, macros, ir, slack, electrical, levels; failed: drc, 99 markers of rule M6.W.2, listed now). Neither run
ended in SIGNOFF OPEN, because each found one miss that was not yet in `signoff/pending`; no third run was made.

| Target | Limit | Measured | Run |
|---|---|---|---|
| uncontended ingress latency | at most 6 cycles | 5 | bench `workload` in `signoff run` |
| fetch request to solution write | at most 40 cycles | 30 | bench `workload` |
| cycles per memory x engines | at most 40 | 10.83 x 3 = 32.5 | bench `workload` |
| ingress rate while every engine is busy | stated | 39.7% of one record per channel-cycle | bench `workload` |
| bench, both levels | every run passes | 11 of 11 runs at both levels | `signoff run`, both levels |
| mutants caught | 26 of 30, 14 of 20 | bira_ra 28 of 30, 20 of 20; hornby_bira 28 of 30, 15 of 20 | `signoff run`, both levels |
| coverage, in CI | 90% lines and branches | bira_ra 99.2%, 97.6%; hornby_bira 99.0%, 97.6% | `signoff run --only coverage` |
| gate-level simulation | every run passes | bira_ra 22 of 22; hornby_bira 11 of 22 (synthesized netlist, one random start) | `signoff run` |
| cells | about 48,000 | bira_ra 64,576 at synthesis, 73,713 placed with 7,840 hold buffers; top 7,366 at synthesis, 9,188 placed | `signoff run` |
| outline | about 1.5:1 at 53% | 273.834 x 183.33 um (50,202 um2, 1.49:1); cells and macros 51.3% of the top's core after routing; partition 239.058 x 174.15 um, 57.2% | `signoff run` |
| SLVT share | at most 35% | 20.2% in bira_ra (14,843 of 73,417 cells), 20.2% over both levels | `make final-checks` |
| setup, bira_ra | no negative slack | -0.3 ps at SS on one endpoint (func); shift +5.66 ns | `signoff run` |
| hold, bira_ra | no negative slack | -7.2 ps at FF, 47 endpoints | `signoff run` |
| setup and hold, hornby_bira | no negative slack | setup -118.6 ps at SS into `u_ra/in_data` (func and ra_off, 258 endpoints); hold -54.4 ps at FF from `u_ra/img_wdata` into the image SRAM; shift setup met | `signoff run` |
| flat timing across both levels | no negative slack | func: setup -40.1 ps at SS (ingress), hold -75.8 ps at FF (partition to image SRAM); shift: setup met, hold -75.8 ps | `make flat-timing` |
| partition ports against the mean clock arrival | 62.5 ps | 73.7 ps at SS (ingress registers) | `signoff run`, clocks |
| static IR drop at 1.25 x peak (estimate) | bira_ra 0.4%, top 2.0% | bira_ra 2.53%; hornby_bira VDD_RA 12.7%, VSS 11.1% at the partition's supply pins, VDD 2.03% | `signoff run`, ir |
| power in the peak window (estimate) | stated | bira_ra 75.0 mW (SRAMs 41.9 mW at their locked figures); top 82.0 mW with the partition counted | `signoff run`, power |
| unclamped crossings, isolation, UPF | none | 0 of 166; UPF strategies match the clamps | `make final-checks` |
| four-state simulation with VDD_RA off | no unknown | none at any top flop or output, none at a control output after reset | `make final-checks` |
| scan shift through every chain | every chain | 19 of 19 chains (10,820 scan flops) on the final netlists, and a cut chain fails | `make final-checks` |
| DRC, LVS, router | clean | bira_ra DRC 0 in 87 of 432 windows, LVS traced clean, 0 router markers; top DRC 99 markers of M6.W.2 in 107 of 532 windows, LVS traced clean, 0 router markers | `signoff run` |

All figures in the table come from the runs of the sign-off configuration of 6786136 (`make flat-timing` and
`make final-checks` at 9dace35), on the layouts of the flow at 99aa51b.

The main open items, each in `signoff/pending`: `test_mode` has no buffer at either level (slew up to 0.55 ns
against 0.32 ns), the top's three gated scan outputs have no port buffer, the top was routed against the partition's
clock-tree views and misses setup into the partition by 118.6 ps, the partition's south-west corner and the top's image
SRAM exceed their IR drop shares, the ingress registers sit 74 ps after the partition's mean clock arrival, and the
review case D6 needs an RTL change and a new top layout. The partition's `rtl` proof finds 1,999 registers whose next
state differs from the RTL while `equiv` and gate-level simulation pass, which is not investigated yet, and the top's
grid breaks the M6 maximum width where it stacks vias from M5 to M8. The next pass rebuilds the top against the routed partition's
views, buffers `test_mode` and the gated scan outputs, and adds M7 supply pins at the partition's west edge.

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
