# Hornby-BIRA

Hornby-BIRA is the built-in redundancy analysis block of one SoC quadrant. It collects fail records from eight BIST
rings for 512 repairable memories (up to 512 rows by 64 columns, two spare rows and two spare columns each), finds a
repair for every memory, compresses the solutions into a fuse image, and at boot shifts the repair data out on eight
repair rings. It is built in ASAP7 for 800 MHz at SS (0.63 V, 100 C) as two levels: the switched analysis partition
`bira_ra` on VDD_RA and the always-on top `hornby_bira` on VDD, with 11 SRAM macros.

![Routed top level](doc/images/hornby_bira_routed.png)

The routed partition is in [doc/images/bira_ra_routed.png](doc/images/bira_ra_routed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), and the
notes for placing the block in the SoC are [doc/integration.rst](doc/integration.rst).

## Status

The RTL was frozen at commit 70d0ff9, with three allocation engines. Two changes followed at f6fea0b, each with its
reason in the specification's section on RTL freeze: the TAP no longer clears the image access from `trst_n`
(review case D6), and the dispatcher's idle assertion starts at the first reset. The design is **not signed off**:
neither level ends in SIGNOFF PASS. Every item that is still open is listed, with its figure and cause, in
[signoff/pending](signoff/pending).

### Release 1.0

Release 1.0 is the commit that adds this section. It hands over the partition's second layout and the top built on
it, which are the best routed databases so far, and it is **not signed off**:

* `bira_ra`: the second layout, built by the flow at 7cabab3 with the hold margin and ECO of 3e0eacb
  (`runs/2026-12-20-ra-second-layout.rst`).
* `hornby_bira`: built from the floorplan by the flow at 8090e0c on the routed partition's views, with a second M9
  strap of VDD and VSS in the always-on column (`runs/2026-12-21-top-grid.rst`).

`make` at this commit does not rebuild the released partition. Since the second layout, the partition's ECO no longer
takes clock-gate outputs for data (it had moved gated leaf buffers to RVT, which is the likely cause of the setup miss
on `rst_n`), and it adds hold and slew buffers in a session of its own. That flow's detailed route redoes the whole
partition, and it had not finished at this commit (`runs/2026-12-21-partition-eco.rst`).

Verdicts of `signoff run --release` at both levels on these databases (`runs/2026-12-21-release.rst`):

* `bira_ra` SIGNOFF FAIL: 25 passed; failed: ir, slack, electrical. Each failed item is in the pending list: a run of
  those groups and clocks without `--release` leaves ir, slack and electrical open and passes clocks.
* `hornby_bira` SIGNOFF FAIL: 30 passed; failed: levels, which needs the partition's run to pass. Its whole run
  without `--release` (`--record`, which wrote the top's rows of `runs/signoff.csv`) ends in SIGNOFF OPEN: 29 passed;
  open: levels.

Closed at this release: the top's abstract of the partition (macros passes), the top's IR drop on every rail, port
skew at both levels, the rtl proof of the partition, `test_mode` buffering, the floorplan band, and the views with
their [[rebuilt]] check.

Open, each in `signoff/pending`: inside the partition, setup -9.2 ps at SS on `rst_n` into two bank clock-gate
enables, hold -7.9 ps at SS on one scan path and -4.1 ps at FF on ten, slew 0.351 ns against 0.32 ns on four pins of
repair buffers, and static IR 0.56% (VDD_RA) and 0.41% (VSS) against 0.4% at single clock buffers of the bank trees;
at the top, the levels check, which stays open while the partition is open. The flat timing of both levels fails on
the partition's own hold misses (-4.9 ps at SS, -4.2 ps at FF), and the timing models miss their 5 ps tolerance on the
TAP's `tdo_en` at SS (+7.1 ps), a listed miss of `make views-check`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| uncontended ingress latency | at most 6 cycles | 5 | bench `workload`, release runs |
| fetch request to solution write | at most 40 cycles | 30 | bench `workload`, release runs |
| cycles per memory x engines | at most 40 | 10.83 x 3 = 32.5 | bench `workload`, release runs |
| ingress rate while every engine is busy | stated | 39.7% of one record per channel-cycle | bench `workload`, release runs |
| bench, both levels | every run passes | 14 of 14 items (bira_ra), 16 of 16 (hornby_bira) | release runs |
| mutants caught | 26 of 30, 14 of 20 | bira_ra 30 of 30, 20 of 20; hornby_bira 29 of 30, 19 of 20 (the survivor is listed as equivalent in the specification) | release runs |
| coverage, in CI | 90% lines and branches | bira_ra 99.2%, 97.3%; hornby_bira 99.0%, 97.4% | release runs |
| gate-level simulation | every run passes | bira_ra 22 of 22; hornby_bira 22 of 22 | release runs |
| cells | about 48,000 | bira_ra 64,130 at synthesis, 73,685 placed (58,325 without buffers and ties) | release runs, size; `make final-checks` |
| outline | about 1.5:1 at 53% | 273.834 x 183.33 um (50,202 um2, 1.49:1); 50.9% of the top's core with the partition's contents counted (50 to 56% allowed) | `make final-checks` |
| setup, bira_ra | no negative slack | -9.2 ps at SS on 2 endpoints (rst_n to two bank clock-gate enables) | release run, bira_ra |
| hold, bira_ra | no negative slack | -7.9 ps at SS on 3 and -4.1 ps at FF on 10 scan endpoints | release run, bira_ra |
| setup and hold, hornby_bira | no negative slack | setup +68.5 ps at SS (func and ra_off); hold +9.4 ps at FF | release run, hornby_bira |
| flat timing across both levels | no negative slack | setup +25.1 ps at SS; hold -4.9 ps at SS and -4.2 ps at FF inside `u_ra` (the partition's own misses); across the boundary hold +20.8 ps into and +6.3 ps out of `u_ra` | `make flat-timing` |
| ports against the mean clock arrival | 62.5 ps | bira_ra 37.6 ps; hornby_bira 50.0 ps | release runs, clocks |
| rtl proof of the partition | every register | 6 of 6 items | release run, bira_ra |
| static IR drop at 1.25 x peak (estimate) | bira_ra 0.4%, top 2.0% | bira_ra VDD_RA 0.56%, VSS 0.41%; hornby_bira VDD 1.04%, VDD_RA 0.34%, VSS 1.93% | release runs, ir |
| power in the peak window (estimate) | stated | bira_ra 75.1 mW; top 82.0 mW with the partition counted | release runs, power |
| slew | 0.32 ns at SS | bira_ra 0.351 ns on 4 pins; hornby_bira within | release runs, electrical |
| unclamped crossings, isolation, UPF | none | 0 of 166; UPF strategies match the clamps | `make final-checks` |
| four-state simulation with VDD_RA off | no unknown | none | `make final-checks` |
| scan shift through every chain | every chain | every chain on the final netlists, and a cut chain fails | `make final-checks` |
| SLVT share | at most 35% | 20.1% over both levels (16,550 of 82,250 cells) | `make final-checks` |
| DRC, LVS, router | clean | bira_ra deck clean (258 rules), LVS traced clean, 0 router violations; top deck clean on 107 of 532 windows, LVS traced clean, 0 router violations | release runs |
| timing models of the top against sign-off | within 5 ps | within 3.6 ps at every port group, mode and corner except the TAP at SS: output hold on `tdo_en` +7.1 ps and output setup -6.4 ps (6 of 104 comparisons fail) | `make views-check` on the release run |

`make final-checks`, `make flat-timing`, `make views` and `make views-check` ran on the released databases, after the
release runs. CI's figure is under Test.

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
partition's placement run side by side, five cores each. On a clean clone at commit e07979b, with an empty HOME,
it passed in 24.3 minutes on this 15-core machine beside a layout run of the top (15.6 minutes at e255a1d with no
other run beside it, before the bench grew by the new mutant cases).

Other targets:

| Target | What it does |
|---|---|
| `make unit-test` | unit benches |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make ra-final`, `make top-final` | each level from RTL to GDS; the top takes the partition's views from its newest database |
| `make signoff` | both levels to GDS, `signoff run` at each level, the flat timing and the checks on the final results |
| `make flat-timing` | timing of both final netlists together in OpenSTA, each mode and corner |
| `make final-checks` | floorplan and Vt, isolation, UPF, four-state and scan shift checks on the final results |
| `make views` | hand-off views in `build/views/` from the final databases: merged GDS, LEF, netlists, SPEF, SDC, UPF, a Liberty model for each mode at SS and FF, IR maps from the sign-off runs and the isolation checks; `make views-update` copies the LEF and models to `views/hornby_bira/`, and `make views-check` compares the models with the top's sign-off timing |
