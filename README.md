# Hornby-BIRA

Hornby-BIRA is the built-in redundancy analysis block of one SoC quadrant. It collects fail records from eight BIST
rings for 512 repairable memories (up to 512 rows by 64 columns, two spare rows and two spare columns each), finds a
repair for every memory, compresses the solutions into a fuse image, and at boot shifts the repair data out on eight
repair rings. It is built in ASAP7 for 800 MHz at SS (0.63 V, 100 C) as two levels: the switched analysis partition
`bira_ra` on VDD_RA and the always-on top `hornby_bira` on VDD, with 11 SRAM macros.

![Routed top level of release 1.5, from `make signoff` at aa89693](doc/images/hornby_bira_routed.png)

## Targets and results

The results are those of release 1.5. They come from its `make signoff SIGNOFF_FLAGS=--record` at aa89693, from an
empty `build/`, and from `signoff run --release` at 49b4513 on the databases of that build
(`runs/2026-12-24-release-1.5.rst`). Both sign-off runs of each level give the same figures. The Run column names the
`signoff` check or the `make` target that measured each figure. A limit marked with an earlier release is a figure
of release 1.3 or a target of release 1.4, which later releases keep.

| Target | Limit | Release 1.5 | Met | Run |
|---|---|---|---|---|
| uncontended ingress latency | at most 6 cycles | 5 cycles | yes | bench `workload`, goals |
| fetch request to solution write | at most 40 cycles | 30 cycles | yes | bench `workload`, goals |
| cycles per memory times engines | at most 40 | 10.828 x 3 = 32.5 | yes | bench `workload`, goals |
| ingress rate while every engine is busy | stated | 39.71% of one record per channel and cycle | | bench `workload` |
| testbench on RTL and on the synthesis and final netlists | every run passes | 11 of 11 runs at each level on RTL; 22 of 22 at each level on netlists | yes | bench, gatesim |
| line and branch coverage | at least 90% | `bira_ra` 99.2% (790 of 796), 97.3% (364 of 374); `hornby_bira` 99.0% (1,287 of 1,300), 97.5% (665 of 682) | yes | coverage |
| mutants caught, all and control | at least 85% and 70% | `bira_ra` 30 of 30 and 20 of 20; `hornby_bira` 29 of 30 and 19 of 20, the survivor listed in the specification (Mutants) | yes | mutants |
| equivalence | every register and output | netlist against RTL: `bira_ra` 9,633 registers and 150 outputs, `hornby_bira` 1,676 and 68; final against synthesis netlist: 9,649 and 1,698 registers | yes | rtl, equiv |
| cells | about 48,000 | `bira_ra` 58,325 and `hornby_bira` 8,654 at synthesis, buffers and ties aside (64,130 and 9,540 with them) | above the plan, see the specification (Size and engine count) | size |
| outline | about 1.5:1 at 53% utilization | 273.834 x 183.33 um (50,202 um2, 1.49:1), 50.9% with the partition's contents | yes | `make final-checks` |
| SLVT share | at most 35% of cells | 21.3% over both levels (16,704 of 78,533), 22.0% in `bira_ra` | yes | `make final-checks` |
| `bira_ra` setup at SS | no negative slack; release 1.3: +13.8 ps | +14.4 ps (`in_data[362]`) | yes | slack |
| `bira_ra` hold | no negative slack; release 1.3: +8.4 ps at FF | +9.6 ps at FF, +22.8 ps at SS | yes | slack |
| `bira_ra` shift and capture | no negative slack; release 1.3: setup +5.67 ns, hold +23.0 ps at SS | setup +5.57 ns at SS (`scan_in[15]`); hold +9.6 ps at FF, +22.8 ps at SS | **no** against release 1.3: 0.10 ns and 0.2 ps less | slack |
| `hornby_bira` setup at SS, func and ra_off | no negative slack; release 1.4: +101.1 ps | +88.3 ps (`in_data[362]` into `u_ra`) | **no** against release 1.4: 12.8 ps less | slack |
| `hornby_bira` hold, every mode | no negative slack; release 1.4: +10.1 ps at FF | +10.5 ps at FF, +35.9 ps at SS | yes | slack |
| `hornby_bira` shift and capture | no negative slack; release 1.4: setup +4.97 ns, hold +10.1 ps at FF | setup +4.99 ns into registers (`cfg_addr[8]`), +1.78 ns at `tdo`; hold +10.5 ps at FF, +35.9 ps at SS | yes | slack |
| flat timing of both levels, func and ra_off | no negative slack; release 1.3: +27.9 ps, +8.4 ps | setup +51.7 ps at SS, hold +9.7 ps at FF; across the boundary hold +21.4 ps into and +24.1 ps out of `u_ra` at FF | yes | `make flat-timing` |
| flat timing, shift and capture | no negative slack, every register clocked | setup +1,784.2 ps at SS, hold +9.7 ps at FF; 11,358 of 11,358 registers clocked in every mode and corner | yes | `make flat-timing` |
| port registers against the mean clock arrival | at most 62.5 ps; release 1.4: 60.0 ps | `bira_ra` 34.8 ps at SS, 28.0 ps at FF (0 of 1,974 over); `hornby_bira` clk 49.0 ps at SS, 40.6 ps at FF (0 of 153 over) | yes | clocks |
| clock slew at TT | at most 60 ps | `bira_ra` 54.3 ps, `hornby_bira` 32.7 ps | yes | clocks |
| signal slew at every corner | at most 0.32 ns | `bira_ra` 0.284 ns, `hornby_bira` 0.295 ns | yes | electrical |
| static IR drop at 1.25 times the peak (estimate) | 3% a rail, as 0.4% in `bira_ra` and 2.0% at the top | `bira_ra` VDD_RA 0.329%, VSS 0.323%; `hornby_bira` VDD 1.21%, VSS 1.94% (1.9426%), VDD_RA 0.34% | yes | ir |
| static IR drop, release targets | `bira_ra` 0.36% (release 1.4); top VSS 1.93% (release 1.4) | `bira_ra` 0.329% and 0.323%; top VSS 1.9426% | **no** for the top's VSS: 0.013 points over | ir |
| power in the peak window (estimate) | stated; `bira_ra` below 75.6 mW (release 1.4) | `bira_ra` 75.57 mW; `hornby_bira` 83.14 mW with the partition counted | yes | power |
| `bira_ra` cell area | below 9,997 um2 (release 1.4) | 9,628.62 um2 (`hornby_bira` 1,523.5 um2) | yes | sign-off figures |
| hold cells in `bira_ra` | at most 4,464 | 2,537 | yes | `make final-hold-cells` |
| unclamped crossings, isolation and UPF | none | 0 of 166 crossings unclamped; the UPF strategies match the clamps | yes | `make final-checks` |
| four-state simulation with VDD_RA off | no unknown output | 25 of 25 checks pass | yes | `make final-checks` |
| scan shift through every chain | every chain | 16 chains of 603 to 604 flops in `bira_ra`; top chains 16 and 17 of 713 flops, 18 of 83; a cut chain fails | yes | `make final-checks` |
| TAP beside its pins | first cell within 5 um, every TAP cell within 40 um | `tck` 1.2 um, `tms`, `tdi` and `trst_n` 1.3 um; 774 cells within 38.2 um | yes | `make final-checks` |
| DRC, LVS and router | clean | `bira_ra` deck clean (258 rules, 87 of 432 windows), 0 of 69,964 nets open, 0 router violations; `hornby_bira` deck clean (107 of 532 windows), 0 of 11,914 nets open, 0 router violations | yes | drc, lvs, routing |
| timing models of the top against sign-off | within 5 ps | 140 of 140 comparisons within 3.5 ps at every port group, mode and corner, the TAP within 1.5 ps | yes | `make views-check` |
| committed models and LEF against the build | 0.5 ps or 1% | LEF equal, 0 entries differ in each of the 16 models | yes | rebuilt |

## Status

Release 1.5 is commit 49b4513, and it is signed off at both levels. On the databases of `make signoff` at aa89693,
`signoff run --release` at 49b4513 gave:

* `bira_ra` **SIGNOFF PASS**: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults.
* `hornby_bira` **SIGNOFF PASS**: 31 passed; not applicable: frozen, antenna, faults.

The same `make signoff` passed `make flat-timing` and `make final-checks`, and its build repeats the working build of
9dd8669 byte for byte, from the partition's synthesis netlist to both levels' final DEF and netlists. The commits after
49b4513 change documents only. The RTL was frozen at 70d0ff9, and the specification (RTL freeze) gives each later
change with its reason. The partition's layout is that of release 1.4, and the top was laid out again on it.

Since release 1.5 the top's testbench has a twelfth run, `reload`, which loads fuses while the compressor writes the
image and catches a fuse loader fault that no earlier run could show (`runs/2026-12-25-reload-run.rst`). The RTL,
constraints and flow are those of release 1.5. `make signoff SIGNOFF_FLAGS=--record` at 8033fb3, from an empty
`build/`, gave SIGNOFF PASS at both levels (27 and 30 passed, record not applicable in a recording run), passed
`make flat-timing` and `make final-checks`, and ran `reload` on the top's RTL and on both of its netlists from every
start (12 of 12 runs on RTL, 24 of 24 on netlists). The figures that `--record` keeps, the flat timing and the hold
cell count equal release 1.5's, and `--record` left `runs/signoff.csv` as it was.

Open at release 1.5:

* The three misses marked in the table. The top's setup loss lies in the top's part of an `in_data` path into `u_ra`,
  and the partition's shift setup is limited by `scan_in[15]` into the first flop of chain 15, which the restitch
  chose 142 um from its pin. The top's VSS drop peaks at the image SRAM. None of the causes was traced further.
* The partition's power and drop come from the top's testbench run on the whole top RTL, and they changed with the
  top RTL of release 1.5 while the partition's layout did not. The cause of the change in activity was not traced.
* The lengthening of a ring shift while the compressor, the fuse loader or the TAP holds the image port is argued in
  the specification (Repair rings) and was not simulated.
* The interface states no bound on when the clk side has finished a register or FUSE access, so the testbench takes an
  access as finished 8 clk edges after its request edge.
* The partition ports table gives `sts_rvalid` as 1 to 4 cycles after `ctl_valid`, and the RTL gives 2.
  `bira_dispatch` and `bira_ra_ctrl` keep 4 as their own default engine count, which `bira_ra` overrides with 3.
* In the partition, the global route step's setup pass swapped 83 HB4xp67 hold cells on `in_data` for
  BUFx4_ASAP7_75t_SL, which count as hold cells. The restitched scan chains are 26% longer in wire and need 145 BUFx4
  on hops over 30 um. The partition's route step ECO had the router run over the whole partition again (30 minutes
  in release 1.4's build), and the top's fill step routes the whole top again after its ECO.
* The capture slacks at both levels equal the shift slacks. That they come from the same paths was read from the
  reports, not proven.
* `cts_split_sinks` in `flow/scripts/cts_hooks.tcl` is not called by the flow. `duplicates` over the whole tree lists
  221 pairs of repeated or same-shape lines, most of them in the testbenches, port lists and SRAM models. None was
  merged.

The figures of releases 1.0 to 1.4 and their open items are in their run records in `runs/`, one file a release
(`runs/2026-12-21-release.rst` for release 1.0).

## Documents

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), and the
notes for placing the block in the SoC are [doc/integration.rst](doc/integration.rst). The routed partition is in
[doc/images/bira_ra_routed.png](doc/images/bira_ra_routed.png).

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

The project needs these installed tools: `signoff` (the sign-off command, version 1.6d), OpenROAD-flow-scripts with
OpenROAD and Yosys (`FLOW_HOME` and `PDK_ROOT` set), the ASAP7 platform that it ships, Verilator 5, Icarus Verilog 13,
KLayout and Python 3.11. Only `signoff run` ending in SIGNOFF PASS counts as signed off.

## Test

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
partition's flow through global placement with its constraint, macro and supply checks, `signoff run --early` at both
levels, and the floorplan and scan target check with its negative test. The benches of the two levels and the
partition's placement run side by side, five cores each. On a clean clone at commit 8033fb3, with an empty HOME, it
passed in 1,127 s (18.8 minutes) on this 15-core machine, beside the recording `make signoff` run; alone at 4494dbb it
took 460 s.

Other targets:

| Target | What it does |
|---|---|
| `make unit-test` | unit benches |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make ra-final`, `make top-final` | each level from RTL to GDS; the top takes the partition's views from its newest database, and `top-final` also draws `build/hornby_bira/tap.png`, the west column around the TAP |
| `make signoff` | both levels to GDS, `signoff run` at each level, the flat timing and the checks on the final results: the top's build runs beside the partition's sign-off run, and the flat timing and checks beside the top's (`SIGNOFF_FLAGS=--record` records both runs in `runs/signoff.csv`) |
| `make flat-timing` | timing of both final netlists together in OpenSTA, in func, ra_off, shift and capture at SS and FF; fails on negative slack and on any register that no clock reaches |
| `make final-checks` | floorplan and Vt, TAP placement, isolation, UPF, four-state and scan shift checks, and the partition's hold cells by class against the specification's bound of 4,464 (`make final-hold-cells`, `scripts/count_hold_cells.tcl`) on the final results |
| `make ra-power-groups` | the partition's power by group (SRAMs, inserted hold cells, clock network, registers, other logic) in the workload window of its finished sign-off run in `build/signoff/bira_ra` |
| `scripts/hold_by_stage.tcl`, `scripts/compare_lef.py` | the worst hold slack and the endpoints under 0, 5, 10 and 15 ps of one stage's database at FF (`HOLD_DB`, `HOLD_SDC`, `HOLD_PARASITICS`); the outline and pins of two LEF abstracts of one macro |
| `make views-port-net` | times one port's path on the routed top as sign-off does and as the models are written (default `tck` to `tdo`) |
| `make views` | hand-off views in `build/views/` from the final databases: merged GDS, LEF, netlists, SPEF, SDC, UPF, a Liberty model for each mode (func, ra_off, shift, capture) at SS and FF, IR maps from the sign-off runs and the isolation checks; `make views-update` copies the LEF and models to `views/hornby_bira/`, and `make views-check` compares the models with the top's sign-off timing |
| `make views-abstract` | only the LEF and the models in `build/views/`, which a whole sign-off run of the top compares with the committed ones ([[rebuilt]]); `make signoff-top` builds them first |
