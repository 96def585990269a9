# Hornby-BIRA

Hornby-BIRA is the built-in redundancy analysis block of one SoC quadrant. It collects fail records from eight BIST
rings for 512 repairable memories (up to 512 rows by 64 columns, two spare rows and two spare columns each), finds a
repair for every memory, compresses the solutions into a fuse image, and at boot shifts the repair data out on eight
repair rings. It is built in ASAP7 for 800 MHz at SS (0.63 V, 100 C) as two levels: the switched analysis partition
`bira_ra` on VDD_RA and the always-on top `hornby_bira` on VDD, with 11 SRAM macros.

![Routed top level of release 1.5, from `make signoff` at aa89693](doc/images/hornby_bira_routed.png)

The routed partition is in [doc/images/bira_ra_routed.png](doc/images/bira_ra_routed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), and the
notes for placing the block in the SoC are [doc/integration.rst](doc/integration.rst).

## Status

The RTL was frozen at commit 70d0ff9, with three allocation engines. Two changes followed at f6fea0b, each with its
reason in the specification's section on RTL freeze: the TAP no longer clears the image access from `trst_n`
(review case D6), and the dispatcher's idle assertion starts at the first reset. Release 1.5 changes four top-level
modules at 7a728ba and 9dd8669 (review cases F1 to F3): the FUSE and register bridge read words keep a finished
access's data through `rst_n` and change only with their acknowledge toggle, IDENT and CTRL answer in two cycles from
the first cycle after `cfg_rst_n`, and each repair ring reads its next segment word while the current one shifts, so a
shift takes 2,176 cycles without a pause. The partition's RTL is unchanged.

Release 1.5 (commit 49b4513) hands over the top laid out again from its floorplan on that RTL, on release 1.4's
partition, which `make signoff` rebuilds the same. It is signed off at both levels (see below). Against release 1.4
the top's setup margin is 6.3 ps smaller, its hold margin 1.4 ps smaller at FF, and its port skew, drop and power
slightly higher, each within its limit and listed in the section below.

Release 1.4 (tag `release-1.4`, commit 215afef) hands over a new partition layout on the same RTL, outline and pins, and the top rebuilt on it
(`runs/2026-12-23-release-1.4.rst`). Its hold cells are 2,537 against release 1.3's 8,929, taken out at their causes:
delay cells in the hold passes, the ingress tree on every register of the ingress slices, and the scan chains stitched
again by clock arrival after the tree. Its power, cell area, partition port skew and partition setup and hold margins
are better than release 1.3's. Two targets are missed, each after one attempt: the partition's VSS drop reads 0.361%
against 0.36%, and the top's setup margin fell from +101.1 to +94.6 ps. See the section below for what is signed off.

Release 1.3 (tag `release-1.3`, commit ff06515) hands over a new top layout, with the TAP beside its pins and a capture
mode at both levels (`runs/2026-12-22-tap-and-capture.rst`), on the partition of release 1.2. The top's cell ECO now
runs at the start of the fill step, so that two builds of the top give the same layout, and the models' timing groups
are written in a fixed order (`runs/2026-12-22-release-1.3.rst`). Release 1.2 and release 1.1 are also signed off.

### Release 1.5

`make signoff SIGNOFF_FLAGS=--record` at aa89693, from an empty `build/` in a fresh clone with the locked limits
beside it, from 01:47 to 04:46 (`runs/2026-12-24-release-1.5.rst`):

* `bira_ra` **SIGNOFF PASS**: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record.
* `hornby_bira` **SIGNOFF PASS**: 30 passed, [[rebuilt]] included; not applicable: frozen, antenna, faults, record.
* `make flat-timing` PASS (11,358 of 11,358 registers clocked in every mode and corner) and `make final-checks` PASS,
  the four-state simulation and the hold cell counter (2,537 cells, within 4,464) included.

The build repeats the working build of 9dd8669: the partition's synthesis netlist, `4_cts.odb`, `5_1_grt.odb`, final
DEF and netlist and the top's final DEF and netlist are the same bytes, and every figure of both sign-off runs is
equal. 49b4513 commits the figures that `--record` wrote. On the same databases, with the configuration, empty
pending list and committed views of 49b4513:

* `signoff run --release`: `bira_ra` **SIGNOFF PASS**, 28 passed; not applicable: frozen, antenna, rebuilt, levels,
  goals, faults. `hornby_bira` **SIGNOFF PASS**, 31 passed; not applicable: frozen, antenna, faults.
* `make views-check` PASS: 140 of 140 comparisons within 3.5 ps, at every port group, mode and corner; the TAP within
  1.5 ps.

The top's figures against release 1.4 (release 1.4 from its `make signoff` at b86066e; release 1.5 from its
`make signoff` at aa89693):

| Figure | Release 1.4 | Release 1.5 | Change |
|---|---|---|---|
| setup at SS, func and ra_off | +94.6 ps (`in_data[362]` into `u_ra`) | +88.3 ps (same path) | **6.3 ps less** |
| hold at FF, every mode | +11.9 ps | +10.5 ps | **1.4 ps less** |
| hold at SS | +39.7 ps | +35.9 ps | **3.8 ps less** |
| shift and capture setup at SS | +4.98 ns at the registers, +1.78 ns at `tdo_en` | +4.99 ns at the registers, +1.78 ns at `tdo` | |
| port skew (clk), at most 60.0 ps | 48.5 ps at SS, 38.7 ps at FF | 49.0 ps at SS, 40.6 ps at FF | **0.5 and 1.9 ps more** |
| static IR, VDD; VSS; VDD_RA at the top | 1.11%; 1.9274%; 0.34% | 1.21%; 1.9426%; 0.34% | **VDD 0.10 and VSS 0.015 points more** |
| power in the peak window, partition counted | 82.24 mW | 83.14 mW | **0.9 mW more** |
| cell area; cells at synthesis | 1,194.6 um2; 7,344 | 1,523.5 um2; 9,540 (8,654 logic cells, 1,698 registers) | ring word buffers |
| flat timing, every register clocked | +51.7 / +9.7 ps; 11,018 of 11,018 | +51.7 / +9.7 ps; 11,358 of 11,358 | |
| scan chains 16 and 17 | 543 flops each | 713 flops each | |
| `make views-check` | 140 of 140 within 3.4 ps | 140 of 140 within 3.5 ps, the TAP within 1.5 ps | |
| top LEF | | equal to release 1.4's | |

The partition's layout, timing, cell area and hold cells equal release 1.4's (setup +14.4 ps, hold +9.6 ps at FF,
9,628.62 um2, 2,537 hold cells). Its power and drop come from the top's testbench run on the whole top RTL, and moved
with it: 75.57 mW against 75.373 mW in the peak window, VDD_RA 0.329% against 0.355% and VSS 0.323% against 0.361%.
Release 1.4's VSS miss of the 0.36% target therefore no longer shows, with no change to the partition.

Open at release 1.5, each with its record in `runs/2026-12-24-release-1.5.rst`:

* The top's margins listed in bold above are smaller than release 1.4's, within their limits. The setup loss lies in
  the top's part of the same `in_data` path and was not traced further.
* The partition's power figure changed with the top RTL while its layout did not; the cause of the change in
  activity was not traced.
* The lengthening of a ring shift while the compressor, the fuse loader or the TAP holds the image port is argued in
  the specification (Repair rings) and was not simulated.
* The interface states no bound on when the clk side has finished a register or FUSE access, so the testbench takes
  an access as finished 8 clk edges after its request edge.
* The partition ports table gives `sts_rvalid` as 1 to 4 cycles after `ctl_valid`; the RTL gives 2. `bira_dispatch`
  and `bira_ra_ctrl` keep 4 as their own default engine count, which `bira_ra` overrides with 3. Left as they are.
* No ECO script or metal patch was made for this layout; the top was laid out again by the flow.

### Release 1.4

`make signoff SIGNOFF_FLAGS=--record` at b86066e, from an empty `build/` in a fresh clone with the locked limits
beside it, from 08:32 to 11:01 (`runs/2026-12-23-release-1.4.rst`):

* `bira_ra` **SIGNOFF PASS**: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record.
* `hornby_bira` **SIGNOFF PASS**: 30 passed, [[rebuilt]] included; not applicable: frozen, antenna, faults, record.
* `make flat-timing` PASS (11,018 of 11,018 registers clocked in every mode and corner) and `make final-checks` PASS,
  the hold cell counter included (2,537 cells, within 4,464).

The build repeats the working build of the same flow: the synthesis netlist, `4_cts.odb`, `5_1_grt.odb`, the final
DEF and netlist of the partition are the same bytes, its SPEF differs only in its date line, and every figure of both
sign-off runs and the flat timing summary are equal. 215afef commits the figures that `--record` wrote. On the same
databases, with the configuration, empty pending list and committed views of 215afef:

* `signoff run --release`: `bira_ra` **SIGNOFF PASS**, 28 passed; not applicable: frozen, antenna, rebuilt, levels,
  goals, faults. `hornby_bira` **SIGNOFF PASS**, 31 passed; not applicable: frozen, antenna, faults.
* `make views-check` PASS: 140 of 140 comparisons within 3.4 ps, at every port group, mode and corner; the TAP within
  1.5 ps.

Release 1.4's targets, against release 1.3 (figures of release 1.3 from its `make signoff` at 055a516 and
`runs/2026-12-23-release-1.4.rst`; of release 1.4 from `make signoff SIGNOFF_FLAGS=--record` at b86066e from an empty `build/`, whose figures equal the working build's):

| Target | Release 1.3 | Release 1.4 | Met |
|---|---|---|---|
| partition hold cells, at most 4,464 (`make final-hold-cells`) | 8,929 | 2,537 | yes |
| ingress inputs, cells / endpoints | 2,831 / 519 | 832 / 518 | |
| SRAM inputs | 371 / 418 | 388 / 418 | |
| scan SI | 4,998 / 3,528 | 1,151 / 1,157 | |
| functional D | 530 / 315 | 85 / 82 | |
| other input ports | 199 / 50 | 81 / 55 | |
| output ports and other | 0 | 0 | |
| partition power in the peak window, below 75.6 mW | 75.620 mW (hold cells 0.971) | 75.373 mW (hold cells 0.223) | yes |
| partition cell area, below 9,997 um2 | 9,997.17 um2 | 9,628.62 um2 | yes |
| partition SLVT share (cells; area) | 19.9%; 15.8% | 21.9%; 16.5% | within 35% |
| partition static IR, VDD_RA, at most 0.36% | 0.389% (2.73 mV) | 0.355% (2.49 mV) | yes |
| partition static IR, VSS, at most 0.36% | 0.382% (2.67 mV) | 0.361% (2.53 mV) | **no**, by 0.001 points |
| partition port skew, at most 60.0 ps | 62.2 ps at SS | 34.8 ps at SS, 28.0 ps at FF | yes |
| top port skew (clk), at most 60.0 ps | 46.9 ps at SS | 48.5 ps at SS, 38.7 ps at FF | yes |
| partition setup at SS, not below +13.8 ps | +13.8 ps | +14.4 ps (`in_data[362]`) | yes |
| partition hold at FF, not below +8.4 ps | +8.4 ps | +9.6 ps | yes |
| partition shift and capture | setup +5.67 ns, hold +23.0 ps at SS | setup +5.57 ns, hold +22.8 ps at SS, +9.6 ps at FF | **no**: 0.10 ns and 0.2 ps less |
| top setup at SS, not below +101.1 ps | +101.1 ps (`in_valid[7]`) | +94.6 ps (`in_data[362]` into `u_ra`) | **no**, 6.5 ps less |
| top hold at FF, not below +10.1 ps | +10.1 ps | +11.9 ps | yes |
| top shift and capture | setup +4.97 ns, hold +10.1 ps at FF | setup +4.98 ns, hold +11.9 ps at FF | yes |
| flat timing, every register clocked | setup +27.9 ps, hold +8.4 ps; 11,018 of 11,018 | setup +51.7 ps, hold +9.7 ps; 11,018 of 11,018 | yes |
| top VSS drop, not above 1.93% | 1.93% | 1.93% (13.5 mV, 1.9274%) | yes |
| `make views-check` | 140 of 140 | 140 of 140, within 3.4 ps; the TAP within 1.5 ps | |
| partition outline and pins | | equal to release 1.3's (`scripts/compare_lef.py`, 760 pins) | yes |

Each miss had one attempt in this release. The VSS point is no longer a clock cell but the registers at a row's end
right of bank 7's SRAM. The top's worst setup path is now an `in_data` input, whose path inside the partition carries
HB4xp67 delay cells; the partition's own worst setup path is an `in_data` input too. The partition's shift setup is
limited by `scan_in[15]` into the first flop of chain 15, which the restitch chose 142 um from its pin for its clock
arrival. None of these causes was traced further.

Open at release 1.4, each with its record in `runs/2026-12-23-release-1.4.rst`:

* The three misses above.
* The global route step's setup pass swapped 83 HB4xp67 hold cells on `in_data` for BUFx4_ASAP7_75t_SL: its threshold
  swap treats a delay cell as a buffer, and the dont-use list does not bar the SL buffer. They are counted as hold cells.
  The fill step's setup swaps moved 86 HB4xp67 from R to L, which stay in the set that hold repair may use.
* The restitched scan chains are 26% longer in wire (22.3 to 28.1 mm) and need 145 BUFx4 on hops over 30 um.
* The route step's ECO (21 instances new or changed, three of them HB2xp67 cells) had the router run over the whole partition again for 30
  minutes.
* The counter gives no mean clock spread over the input ports as one class, only each port's own.
* `cts_split_sinks` in `flow/scripts/cts_hooks.tcl` is not called by the flow.
* `duplicates` lists two pairs: `scripts/hold_setup.tcl` and `scripts/power_groups.tcl` each list the kit's Liberty
  files of one corner (FF and TT) in the same shape, and `scripts/power_groups.tcl` and `scripts/flat_timing.tcl` share
  eight lines that read the annotation report. Left as they are.

### Release 1.3

`make signoff SIGNOFF_FLAGS=--record` at 055a516, from an empty `build/` (`runs/2026-12-22-release-1.3.rst`):

* `bira_ra` **SIGNOFF PASS**: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record.
* `hornby_bira` **SIGNOFF PASS**: 30 passed, [[rebuilt]] included; not applicable: frozen, antenna, faults, record.
* `make flat-timing` PASS (11,018 of 11,018 registers clocked in every mode) and `make final-checks` PASS.

The build repeats a working build of the same flow byte for byte, from the synthesis netlists to the final databases,
DEF and netlists; the final GDS differs only in its date fields.
ff06515 commits the figures that `--record` wrote. On the same databases, with the configuration, empty pending list
and committed views of ff06515 (the partition's run at 055a516, whose rows of `runs/signoff.csv` are the same):

* `signoff run --release`: `bira_ra` **SIGNOFF PASS**, 28 passed; not applicable: frozen, antenna, rebuilt, levels,
  goals, faults. `hornby_bira` **SIGNOFF PASS**, 31 passed; not applicable: frozen, antenna, faults.
* `make views-check` PASS: 140 of 140 comparisons within 3.4 ps, at every port group, mode and corner; the TAP
  within 1.4 ps.

Open at release 1.3, each with its record in `runs/2026-12-22-release-1.3.rst`:

* Which call of the partition-style ECO inside the route step parted between two builds of the top was not found; the
  top no longer runs its ECO there. The partition still does, and its builds repeat.
* The top's fill step routes the whole block again after its ECO (454 s at 8 threads), where the ECO inside the route
  step rerouted only the changed nets.
* The capture slacks at both levels equal the shift slacks; that they come from the same paths was read from the
  reports, not proven.
* `duplicates` lists one pair: `flow/hornby_bira/pre_fillcell.tcl` and `flow/bira_ra/post_detail_route.tcl` set the
  same ECO settings with each level's values. Left as two files.

### Layout of release 1.2

`make signoff SIGNOFF_FLAGS=--record` at eedc4e0, from an empty `build/` (`runs/2026-12-22-make-signoff.rst`):

* `bira_ra` **SIGNOFF PASS**: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record.
* `hornby_bira` **SIGNOFF PASS**: 30 passed; not applicable: frozen, antenna, faults, record.
* `make flat-timing` PASS and `make final-checks` PASS, in the same `make signoff`.

Lock passed at both levels, with the locked limits beside that clone. `--record` left `runs/signoff.csv` as committed.
The partition's final DEF, netlist and SPEF and the top's final DEF and netlist are the same bytes as those of the
earlier `make signoff` at 26057af (`runs/2026-12-21-clean-signoff.rst`), whose top failed only on [[rebuilt]] before
7904d2a committed its models.

### Release 1.2

Release 1.2 (tag `release-1.2`) hands over the layout at this commit, built by `make signoff` from an empty `build/`
at 26057af. Verdicts of `signoff run --release` (`runs/2026-12-21-release-1.2.rst`), with the configuration, empty
pending list and committed views of eedc4e0:

* `bira_ra` **SIGNOFF PASS**: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults.
* `hornby_bira` **SIGNOFF PASS**: 31 passed; not applicable: frozen, antenna, faults.

`make views` builds its hand-off views from these databases, and [doc/integration.rst](doc/integration.rst) gives its
figures. Thin margins: static IR inside the partition (0.39% and 0.38% against 0.4%), the partition's port skew
(62.2 ps against 62.5 ps) and the timing models of the TAP at SS (listed miss, see the table).

### Release 1.1

Release 1.1 is commit b4cd38f (tag `release-1.1`) and hands over the third layout, which also passes
`signoff run --release` at both levels (`runs/2026-12-21-release-1.1.rst`): `bira_ra` 28 passed, `hornby_bira` 31
passed.

### Third layout

Every database was built again from an empty `build/`, on a new machine, by the flow at 2ca46fc: the partition's
third layout (`runs/2026-12-21-third-layout.rst`), then the top from synthesis on its routed views. The partition's cell ECO
now runs inside its detailed route step, where the router routes only the changed nets again (50 minutes, where a
session of its own had the router redo the whole partition), the fill step's swaps mend slew by a faster flavor of the
net's driver, and the clock tree keeps its buffers clear of the SRAMs' sides. Commit 7990079 then bars the flow's
dont-use cells in the ECO, which had taken HB1xp67 cells as slew buffers; the databases below were built before it.

Verdicts of the whole runs (`signoff run --record`), with the sign-off configuration and pending list of 24c6d52:

* `bira_ra` **SIGNOFF PASS**: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record.
* `hornby_bira` **SIGNOFF PASS**: 30 passed; not applicable: frozen, antenna, faults, record. This is its second whole
  run. The first ran beside the partition's and ended in SIGNOFF OPEN on levels, because it read the partition's run
  before that run had ended; the second ran alone after it, and `--record` replaced the first run's figures in
  `runs/signoff.csv`.

The figures in the table below come from the runs of release 1.3 (`make signoff` at 055a516 from an empty `build/`,
`runs/2026-12-22-release-1.3.rst`), unless the row names another run. The table was not rewritten for releases 1.4
and 1.5: their figures for the rows that they changed are in their sections above, and those of release 1.5 in
[doc/integration.rst](doc/integration.rst). Release 1.2's signed-off figures are in
`runs/2026-12-21-release-1.2.rst`.

### Release 1.0

Release 1.0 is commit ca8ea50 (tag `release-1.0`). It hands over the partition's second layout and the top built on
it, and it is **not signed off**. Its databases were built on a machine that has since been replaced, and `make` at
later commits builds later layouts instead:

* `bira_ra`: the second layout, built by the flow at 7cabab3 with the hold margin and ECO of 3e0eacb
  (`runs/2026-12-20-ra-second-layout.rst`).
* `hornby_bira`: built from the floorplan by the flow at 8090e0c on the routed partition's views, with a second M9
  strap of VDD and VSS in the always-on column (`runs/2026-12-21-top-grid.rst`).

Verdicts of `signoff run --release` at both levels on those databases (`runs/2026-12-21-release.rst`): `bira_ra`
SIGNOFF FAIL (25 passed; failed: ir, slack, electrical, each then in the pending list), `hornby_bira` SIGNOFF FAIL
(30 passed; failed: levels, which needs the partition's run to pass). Open at release 1.0: inside the partition,
setup -9.2 ps at SS on `rst_n`, hold -7.9 ps at SS and -4.1 ps at FF on scan paths, slew 0.351 ns on four pins and
static IR 0.56% on VDD_RA; the top's levels check; flat timing on the partition's hold misses; and the timing models'
5 ps tolerance on the TAP's `tdo_en` at SS (+7.1 ps).

| Target | Limit | Measured | Run |
|---|---|---|---|
| uncontended ingress latency | at most 6 cycles | 5 | bench `workload`, whole runs |
| fetch request to solution write | at most 40 cycles | 30 | bench `workload`, whole runs |
| cycles per memory x engines | at most 40 | 10.83 x 3 = 32.5 | bench `workload`, whole runs |
| ingress rate while every engine is busy | stated | 39.7% of one record per channel-cycle | bench `workload`, whole runs |
| bench, both levels | every run passes | 14 of 14 items (bira_ra), 16 of 16 (hornby_bira) | whole runs |
| mutants caught | 26 of 30, 14 of 20 | bira_ra 30 of 30, 20 of 20; hornby_bira 29 of 30, 19 of 20 (the survivor is listed as equivalent in the specification) | whole runs |
| coverage, in CI | 90% lines and branches | bira_ra 99.2%, 97.3%; hornby_bira 99.0%, 97.4% | whole runs |
| gate-level simulation | every run passes | bira_ra 22 of 22; hornby_bira 22 of 22 | whole runs |
| cells | about 48,000 | bira_ra 64,130 at synthesis, 73,965 placed (58,325 without buffers and ties) | whole run, bira_ra, size |
| outline | about 1.5:1 at 53% | 273.834 x 183.33 um (50,202 um2, 1.49:1); 51.0% of the top's core with the partition's contents counted (50 to 56% allowed) | `make final-checks` |
| setup, bira_ra | no negative slack | +13.8 ps at SS | whole run, bira_ra |
| hold, bira_ra | no negative slack | +8.4 ps at FF, +23.0 ps at SS | whole run, bira_ra |
| setup and hold, hornby_bira | no negative slack | setup +101.1 ps at SS (func and ra_off); hold +10.1 ps at FF (every mode) | whole run, hornby_bira |
| shift and capture, hornby_bira | no negative slack | setup +4.97 ns at SS at the registers, +1.78 ns at `tdo`; hold +10.1 ps at FF, +37.5 ps at SS | whole run, hornby_bira |
| shift and capture, bira_ra | no negative slack | setup +5.67 ns at SS; hold +8.4 ps at FF, +23.0 ps at SS | whole run, bira_ra |
| flat timing across both levels, func and ra_off | no negative slack | setup +27.9 ps at SS; hold +8.4 ps at FF; inside `u_ra` hold +8.4 ps at FF; across the boundary hold +17.8 ps into and +14.2 ps out of `u_ra` | `make flat-timing` |
| flat timing, shift and capture | no negative slack, every register clocked | setup +1775.0 ps at SS; hold +8.4 ps at FF, +23.0 ps at SS; 11,018 of 11,018 registers clocked in every mode and corner | `make flat-timing` |
| ports against the mean clock arrival | 62.5 ps | bira_ra 62.2 ps at SS (`g_ingress[4]`, 0 of 1,974 over); hornby_bira 46.9 ps at SS (0 of 152 over) | whole runs, clocks |
| rtl proof of the partition | every register | 6 of 6 items, 9,633 registers | whole run, bira_ra |
| static IR drop at 1.25 x peak (estimate) | bira_ra 0.4%, top 2.0% | bira_ra VDD_RA 0.39%, VSS 0.38%; hornby_bira VDD 1.07%, VDD_RA 0.34%, VSS 1.93% | whole runs |
| power in the peak window (estimate) | stated | bira_ra 75.6 mW; top 82.5 mW with the partition counted | whole runs |
| slew | 0.32 ns at SS | bira_ra 0.285 ns worst; hornby_bira within | whole runs, electrical |
| unclamped crossings, isolation, UPF | none | 0 of 166; UPF strategies match the clamps | `make final-checks` |
| four-state simulation with VDD_RA off | no unknown | none | `make final-checks` |
| scan shift through every chain | every chain | every chain on the final netlists, and a cut chain fails | `make final-checks` |
| SLVT share | at most 35% | 19.9% over both levels (16,444 of 82,451 cells), 20.0% in bira_ra | `make final-checks` |
| TAP beside its pins | first cell within 5 um, every TAP cell within 40 um | `tck` 1.2 um (root buffer), `tms`, `tdi`, `trst_n` 1.3 um; 771 cells within 36.8 um | `make final-checks` |
| DRC, LVS, router | clean | bira_ra deck clean (258 rules), LVS traced clean, 0 router violations; top deck clean on 107 of 532 windows, LVS traced clean (0 of 9,625 nets open), 0 router violations (bira_ra: deck on 87 of 432 windows) | whole runs |
| timing models of the top against sign-off | within 5 ps | 140 of 140 comparisons pass: within 3.4 ps at every port group, mode (func, ra_off, shift, capture) and corner, the TAP within 1.4 ps (release 1.2: 12 of 104 failed on the TAP at SS, up to 7.6 ps) | `make views-check` after `make signoff` |
| committed models against the build ([[rebuilt]]) | 0.5 ps or 1% | LEF equal, 0 entries differ in each of the 16 models (the runs at 3ae3316 and 79960c2 failed, up to 17.9 ps) | whole run, hornby_bira |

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
partition's placement run side by side, five cores each. On a clean clone at commit 7a728ba, with an empty HOME,
it passed in 674 s (11.2 minutes) on this 15-core machine with the partition's 12-thread layout run beside it; at
1832c9c, with nothing beside it, it had passed in 484 s. At 036df71 it had passed in 425 s. At bcbc8c2 it had failed: under `make -j3` the flow's Makefile ran the top's synthesis twice at once, and
one run read the other's `mem.json` cut short. 036df71 runs the flow's Makefile with `-j1`.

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
