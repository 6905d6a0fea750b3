# lahn-mxu

lahn-mxu is a precision-scalable INT8/INT4/INT2 matrix core for a data-center
inference accelerator, in ASAP7 at 1.06 GHz. An 8x8 weight-stationary array of
PEs, each with sixteen 2-bit bricks and a shift-add fusion tree, retires 1,024
INT2, 256 INT4 or 64 INT8 multiply-accumulates per cycle. The array is cut into
four identical two-row bands. The band (`mxu_band`, four fakeram7_128x64 psum
banks) is a hardened partition placed four times in a vertical stack above the
top level (`lahn_mxu`), which holds six fakeram_256x128 input and weight banks,
the operand ingress, unpackers, weight loader, tile planner, drain, egress and
APB registers. Operands arrive on a 256-bit AXI4-Stream port, results leave on
another, layer descriptors arrive on a 128-bit valid/ready port, and registers
are reached over APB.

<img src="doc/top_layout.png" alt="Routed top: four bands above the six banks" width="160">

The routed top of release 1.4, with the four band abstracts above the bank
row (commit d321ecd, `make gds-top`, scaled by `make readme-picture`).

<img src="doc/band_layout.png" alt="Routed band: PE columns between the west and east psum banks" width="400">

The routed band of release 1.4, with its mirrored west banks and its east
banks at the edges and the PE columns between them (commit d321ecd, `make
gds-band`, scaled by `make readme-picture`).

## Status

The design is not signed off: the band's utilization, 44.3%, misses its 46%
target, and `signoff/pending` lists that miss. Every sign-off configuration
gives SIGNOFF PASS, and every other script of the project passes.

Release 1.4 is commit 8b47110. It changes the RTL once and lays out every
level and revision again from it:

- DONE_COUNT counts a descriptor with LAST = 1 when its last result beat has
  been transferred at the result port, as the Interface specification,
  section 7, states. It used to count when that beat entered the egress
  buffer. The planner's done marks grow from 4 to 32, enough for every
  output tile between its last K tile and the port. The locked testbench
  checks it with res_tready held, and a bench of the project's own,
  `tests/tb_done_count.sv`, keeps some twenty output tiles waiting and fails
  with four marks or the old count (`runs/release-6.rst`, section 1).
- The band and the top are laid out in the outlines fixed at RTL freeze
  again, dies of 144.504 x 73.44 um and 168.642 x 422.55 um, with the pins
  and the ten columns of chip feed connections of that outline. Every pin
  stands where release 1.0 had it (Integration notes, section 1.2).
- The top carries a second cluster of 50 spares beside the register block's
  command synchronizer, and ECO 3, the hold-off enable CTRL.WEIGHT_HOLD, is
  made again on the new first revision in metal only, on those spares
  (Block specification, section 12.5).

On a clean clone of commit d321ecd, whose build inputs 8b47110 keeps, with
an empty build folder and an empty HOME, `make signoff THREADS=8` rebuilt
both levels and all three
revisions to GDS and gave SIGNOFF PASS for all ten configurations (band,
top, band-eco, top-eco and top-eco3 at 943 ps, and the same at 869 ps), with
every own script of `make signoff` passing but the band's utilization, in
137 minutes (release-6 in `runs/`). Its figures are the
record in `runs/signoff.csv`. `make handoff` followed on the same databases
and passed on all three folders in 27 minutes, its read-back equal to
sign-off at every figure and every bundle within its budgets (handoff-15).
On a clean clone of 8b47110 itself, `make signoff SIGNOFF_FLAGS=--release
THREADS=8` gave SIGNOFF PASS under the release bars for all ten
configurations, every figure within 2% of that record, with the same own
scripts passing and the same miss, in 132 minutes (release-7). Its
databases and GDS equal release-6's byte for byte. CI passed on clean clones
with an empty HOME at d321ecd (ci-29), at 26f5ae9 (ci-30) and at 6ba93b0
(ci-32: 24 passed, 0 failed, the utilization step a listed miss of
`signoff/pending`, in 12 minutes).

Not signed off at release 1.4, with the one row of `signoff/pending`:

- The band's utilization is 44.3% routed (44.4% in the revision, 41.2%
  placed), against the 46% target and its window of 45.1% to 46.9% (41.5%
  to 46.9% placed). The outline fixed at RTL freeze was derived for 15%
  growth from the scan netlist, and the cells grow by 11%. The outline is
  kept, because the chip's floorplan, abutment, pins and grid connections
  are planned on it (Block specification, section 8.2).
  `checks/utilization.tcl` fails every band outside its window, and so
  fails this band. `make signoff` and CI report the step as a listed miss
  only because `signoff/pending` names it at that figure
  (`checks/pending.py`); the step fails again if the figure moves.

Open at release 1.4, each with its figure and cause:

- The spare flop of ECO 3 takes the name of its register in the revised
  RTL's synthesis, `u_apb_regs.weight_hold_q$_SDFFE_PP0P_`, because the
  equivalence proof gave no answer under its spare name in 1,172 s
  (`runs/eco3-1.rst`). The frozen table lists it, and sign-off counts it as
  one cell added and one removed.
- ECO 3 changes M1 and M4 besides M2 and M3: V1 vias on pins add M1
  enclosures, and the only copy of the command data bit is wired on M4 in
  the first revision.
- The main bench cannot tell WEIGHT_HOLD taking effect one cycle late, a
  mutant of the bench's own that survives. Nor can it tell a planner with
  four done marks from one with 32; the DONE_COUNT bench does, but it does
  not count under the release bars.
- The band's timing views read its output arcs up to 1.2 ps kinder than
  flat timing for hold, because a view loads each port with a lumped
  capacitance (`runs/views-1.rst`). Flat hold over all paths reads 12.0 ps
  at the fast corner, below the top's 12.8 ps, from a path inside a band
  that the band's own sign-off reads at +11.7 ps.
- Top survivors 20 and 100 stay survivors, within the sign-off bars
  (`runs/release-4.rst`, section 5).
- A sender that does not restart after a core reset shifts every later
  segment and stops the ingress until the next core reset, because the block
  does not realign on op_tlast (Interface specification, section 9.1).
- The first ECO's hold-off starts with the load, not up to 16 cycles before
  it as its change request asks, which the DMA neighbour has yet to accept
  (Integration notes, section 8). ECO 3 lets software turn it off.
- Timing figures of paths through the SRAM macros rest on their typical-only
  views and are estimates.
- The grade's limit at 869 ps is res_tready into the egress occupancy
  register, +15.9 ps, a port path whose budget counts from the mean clock
  arrival, with its register's clock 53 ps ahead of that arrival.

Release 1.3.1 is rebuilt from commit 5e9af52, release 1.3 from 02f3e9b,
release 1.2 from 0bcf7df, release 1.1 from 863abb7 and release 1.0 from
fb20300, with the same make targets. Releases 1.1 to 1.3.1 have the smaller
outlines of release 1.1 and the DONE_COUNT fault. ECO 3's metal-only scripts
first ran at commit 161a271, on release 1.3.1's revision.

Against release 1.3.1 (release-5), at each grade:

| Figure | Release 1.3.1 at 943 ps | Release 1.4 at 943 ps | Release 1.3.1 at 869 ps | Release 1.4 at 869 ps |
|---|---|---|---|---|
| Setup, band / top (sign-off, SS) | +71.3 / +55.9 ps | +87.4 / +45.5 ps | +31.6 / +29.9 ps | +32.5 / +15.9 ps |
| Hold, band / top (sign-off, FF) | +12.2 / +15.0 ps | +11.7 / +12.8 ps | +12.2 / +15.0 ps | +11.7 / +12.8 ps |
| Flat timing, functional setup / hold | +55.9 / +14.1 ps | +45.5 / +12.0 ps | +29.9 / +14.1 ps | +15.9 / +12.0 ps |
| Band 0's col_in share, budget 470 / 449 ps | 338.0 ps | 319.0 ps | 338.0 ps | 319.0 ps |
| Static drop, band / top | 0.382% / 1.877% | 0.408% / 1.635% | 0.414% / 2.034% | 0.442% / 1.770% |
| Power, band / top | 36.0 / 231.2 mW | 36.1 / 232.0 mW | 39.0 / 250.5 mW | 39.1 / 251.3 mW |
| Die, band / top | 144.234 x 71.28 / 166.374 x 413.91 um | 144.504 x 73.44 / 168.642 x 422.55 um | the same layout | the same layout |
| Band utilization | 45.9% | 44.3% | the same layout | the same layout |
| Cells of the top's own logic, synthesized | 29,823 | 30,075 | the same layout | the same layout |
| Wire length, band / top | 166,849 / 456,052 um | 167,748 / 485,282 um | the same layout | the same layout |

The top's setup falls by 10 to 14 ps. Its worst end is now res_tready into
the egress occupancy register, 13 gates behind the port, whose clock arrives
53 ps ahead of the reference register's from which the port budget counts
(`runs/release-6.rst`, section 4). Its drop falls by a seventh, because the
wider die takes ten columns of feed connections in place of nine. Sign-off
reads its hold 2.2 ps lower than release 1.3.1's, and the band's 0.5 ps
lower, both above the 8 ps uncertainty.

## Targets and results

Each figure names the run that made it and the commit it was made from. The
runs are recorded in `runs/`. release-6 is `make signoff THREADS=8` on a
clean clone of commit d321ecd, whose figures are the record in
`runs/signoff.csv`, and handoff-15 its hand-off. release-7 ran the same
sign-off under the release bars on 8b47110, with the same figures.

The 1.06 GHz part (grade 1060) meets every target below but the band's
utilization, so the design is not signed off.

| Target | Limit | Band | Top | Run, commit |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C | 943 ps, 28 ps uncertainty, 5% OCV | +87.4 ps | +45.5 ps | release-6 (d321ecd) |
| core_clk hold, FF | 8 ps uncertainty | +11.7 ps | +12.8 ps | release-6 (d321ecd) |
| Flat timing across the levels | as above | | func: +45.5 ps setup SS, +12.0 ps hold FF; shift: +712.2 ps setup SS, +12.0 ps hold FF | `make flat-timing` in release-6 |
| apb_clk | 10 ns | n/a | met | release-6 |
| Port budgets | op 615 ps, res 425 ps, desc 380 ps, APB 5 ns | derived, Block specification 8.4 | met (sdc, slack) | release-6 |
| Band port bundles | band budgets, 10 ps over the top's share, min budgets at FF | | every bundle fits, col_in 319.0 of 470 ps, least spare 77.1 ps in func and 19.1 ps in shift | `make bundles-base` in release-6 |
| Static IR drop | band 0.5%, top 2.5% of the 3% | 0.408% | 1.635% | release-6 |
| Power, typical workload | none | 36.1 mW | 232.0 mW | release-6 |
| Outline fixed at RTL freeze | band 144.504 x 73.44 um, top 168.642 x 422.55 um, within 1 nm | 144.504 x 73.44 um | 168.642 x 422.55 um | sign-off goals die_width_um and die_height_um, release-6 |
| SLVT share | at most 25% of cells | 7.6% | 9.0% | `checks/slvt.py` on the routed DEFs, release-6 |
| Band utilization | 46% (45.1% to 46.9%) | 44.3%, missed: not signed off, in `signoff/pending` | n/a | `checks/utilization.tcl`, release-6 |
| Aspect | band 2:1 wide, top 1:2.6 tall, within 5% | 1.97:1 | 1:2.51 | `checks/floorplan.tcl`, release-6 |
| Channels | at most 12 um | n/a | 11.04 um | `checks/floorplan.tcl`, release-6 |
| Scan chains | at most about 1,000 flip-flops | 6 of 793 | 12 of 800, APB 110 | `checks/floorplan.tcl`, release-6 |
| Scan shift simulation | every chain shifts | 6 of 6 pass | 37 of 37 pass | `checks/scan_shift.sh`, release-6 |
| Routing layers | band M1 to M6, top M1 to M7 | M2 to M6 | M2 to M7 | sign-off routing, release-6 |
| INT2 MACs per cycle | 1,024 | 1,024 | 1,024 | bench `workload` in sign-off, release-6 |
| INT8 MACs per cycle | 64 | 64 | 64 | bench `workload` in sign-off, release-6 |
| Cells | about 24,000 a band; the top's own logic planned at its first synthesis, 28,777 (mission estimate 14,000) | 22,310 | 30,075 own, 119,277 in all | sign-off figures synth_cells and all_levels_cells, release-6 |

The 1.15 GHz part (grade 1150) is the same layout and meets the targets
below. The targets not listed are those of the 1.06 GHz part, with the same
figures, the band's utilization missed as there.

| Target | Limit | Band | Top | Run, commit |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C | 869 ps, 28 ps uncertainty, 5% OCV | +32.5 ps | +15.9 ps | release-6 (d321ecd) |
| core_clk hold, FF | 8 ps uncertainty | +11.7 ps | +12.8 ps | release-6 (d321ecd) |
| Flat timing across the levels | as above | | func: +15.9 ps setup SS, +12.0 ps hold FF; shift: +638.2 ps setup SS, +12.0 ps hold FF | `make flat-timing` in release-6 |
| Port budgets | op 567 ps, res 392 ps, desc 351 ps, APB 5 ns | derived at 869 ps, Block specification 8.4 | met (sdc, slack) | release-6 |
| Band port bundles | band budgets, 10 ps over the top's share, min budgets at FF | | every bundle fits, col_in 319.0 of 449 ps, least spare 77.1 ps in func and 19.1 ps in shift | `make bundles-base` in release-6 |
| Static IR drop | band 0.55%, top 2.45% of the 3% | 0.442% | 1.770% | release-6 |
| Power, typical workload at 869 ps | none | 39.1 mW | 251.3 mW | release-6 |
| INT2 and INT8 MACs per cycle | 1,024 and 64 | 1,024 and 64 | 1,024 and 64 | bench `workload` at 869 ps, release-6 |

The flat hold figure over all paths, 12.0 ps, is a path inside a band that
the band's own sign-off reads at +11.7 ps. Over the top's own paths flat
timing equals the top's sign-off at every grade, mode and corner.

<img src="doc/band_eco.png" alt="Changed band: the ECO cells marked in green along the read register" width="500">

The changed band of release 1.4, with the 76 cells of its first-tile read
change marked (commit d321ecd, `make eco-band`, marked and scaled by `make
readme-picture`).

<img src="doc/top_eco.png" alt="Changed top, west end of the strip: the ECO cells marked in green" width="500">

The west end of the changed top's strip, between band 0 above and the first
two input banks below, with the 18 cells of its weight write hold-off marked
(commit d321ecd, `make eco-top`, marked, cut and scaled by `make
readme-picture`).

The revision meets the same targets at both grades, as the table below
gives. The frozen table of each revision's sign-off holds the macros, pins,
outline, clock tree and placement of the frozen design, with the spares and
flag flops that the band's change takes as its only exceptions.

| Target | Limit | Band | Top | Run, commit |
|---|---|---|---|---|
| core_clk setup, SS, 943 ps | as above | +87.3 ps | +46.1 ps | release-6 (d321ecd) |
| core_clk setup, SS, 869 ps | as above | +32.5 ps | +16.6 ps | release-6 (d321ecd) |
| core_clk hold, FF | as above | +11.7 ps | +12.8 ps | release-6 (d321ecd) |
| Flat timing across the levels | as above | | func: +46.1 ps at 943 ps and +16.6 ps at 869 ps setup SS, +12.0 ps hold FF | `make flat-timing-eco` in release-6 |
| Band port bundles | as above | | every bundle fits, col_in 318.9 ps | `make bundles-revision` in release-6 |
| Static IR drop, 943 / 869 ps | band 0.5% / 0.55%, top 2.5% / 2.45% | 0.408% / 0.442% | 1.636% / 1.772% | release-6 |
| Cells added or moved | at most 300 a level | 76, 16 of them spares | 18 | sign-off figure eco_cells, release-6 |
| Macros, pins, grid, clock tree | frozen | unchanged | unchanged | sign-off check frozen, release-6 |
| Equivalence with the revised RTL | proved | equivalent (57 s) | equivalent (5 s) | `make equiv-eco` in release-6 |
| Scan shift simulation | every chain shifts | 6 of 6 pass | 37 of 37 pass | `checks/scan_shift.sh` on `build/eco`, release-6 |
| SLVT share, utilization | 25%, 45.1% to 46.9% | 7.6%, 44.4%, missed (`signoff/pending`) | 9.0% | `checks/` rules on `build/eco`, release-6 |
| Revision runs with probes | pass, and fail without the change | stale_bank passes, fails without the band's change | weight_hold passes, fails without the top's change | `checks/eco_probes.sh` in CI (ci-29) |
| Power, typical workload, 943 / 869 ps | none | 36.1 / 39.1 mW | 232.1 / 251.5 mW | release-6 |

<img src="doc/top_eco3.png" alt="Revision with the third ECO: the taken spares and the rerouted nets highlighted in the west channel" width="240">

The west channel of the top with the third ECO, from the bank row (bottom)
up into band 1, with its 15 taken spares and its 37 rerouted nets
highlighted (commit d321ecd, `make eco3-top`, marked and scaled by `make
readme-picture`). The long wire is the enable, from the spares beside the
command synchronizer at about 210 um down to the ingress's spares at 75 um.

The revision with the third ECO (ECO 3, CTRL.WEIGHT_HOLD) is the first
revision's top changed in metal only, with the changed band of the second
ECO as its macro.

| Target | Limit | First revision | With ECO 3 | Run, commit |
|---|---|---|---|---|
| core_clk setup, SS, 943 / 869 ps | as above | +46.1 / +16.6 ps | +45.4 / +15.9 ps | release-6 (d321ecd) |
| core_clk hold, FF | as above | +12.8 ps | +12.8 ps | release-6 |
| Flat timing, functional setup / hold | as above | +46.1 / +12.0 ps at 943 ps | +45.4 / +12.0 ps at 943 ps | `make flat-timing-eco3` in release-6 |
| Band port bundles | as above | every bundle fits, col_in 318.9 ps | every bundle fits at both grades, modes and corners, col_in 318.9 ps | `make bundles-revision3` in release-6 |
| Base layers, placement, clock tree, pins, V4 to the pad layer | frozen against the first revision | | unchanged, one exception: the spare flop renamed for the proof | sign-off check frozen, release-6 |
| Cells added or moved | at most 300, none expected | 18 | 1 (the renamed flop counts as added and removed), 0 moved | sign-off figure eco_cells, release-6 |
| Nets routed again | exactly the changed nets | | 37 of 37 | sign-off figure nets_rerouted, release-6 |
| Masks changed | as few as the change closes on | | M1 (V1 enclosures), V1, M2, V2, M3, V3, M4 | Integration notes, section 1.3 |
| Equivalence with the revised RTL | proved | | equivalent (4 s) | `make equiv-eco3` in release-6 |
| Scan shift simulation | every chain shifts | 37 of 37 | 37 of 37, the new flop on the chain of the command synchronizer | `checks/scan_shift.sh` on `build/eco3`, release-6 |
| Four-state reset simulation | no control output unknown | pass | pass | release-6 |
| Static IR drop, 943 / 869 ps | top 2.5% / 2.45% | 1.636% / 1.772% | 1.636% / 1.772% | release-6 |
| Power, typical workload, 943 / 869 ps | none | 232.1 / 251.5 mW | 232.0 / 251.4 mW | release-6 |
| Revision runs with probes | pass at 1, denied reads at 0, both fail without ECO 3 | | pass | `checks/eco_probes.sh` in CI (ci-29) |

The port budgets, derates, uncertainty, drivers and loads are held to the
specification's limits by sign-off's sdc check. The static drop is analysed
with the chip's feeds on M9 at 35 um per rail, centred on the die, each a
10 um square footprint (`signoff/top_power.toml`, Integration
notes, section 5). Paths that touch the SRAM macros rest on their
typical-only timing views, so those figures are estimates.

The throughput figures are the block's own MACS and CYCLES counters read over
APB: the MACs of each precision's tiles over the cycles from each tile's first
streamed step to its last. They count cycles, so both grades give the same.

Each layer of the `workload` run (commit 40c822f) is listed below with its sustained rate, the
MACs over the cycles from its first operand beat to its last result beat. The
layers overlap, so a layer that waits behind the previous one is limited by
that queue and not by the array.

| Layer | Shape | Rate (MACs/cycle) | Limit |
|---|---|---|---|
| 0 | INT2 M=256 K=256 N=32 | 827 of 1,024 | first fill of the input banks |
| 1 | INT2 M=128 K=512 N=16 | 352 of 1,024 | ingress, inputs streamed again for each output tile |
| 2 | INT8 M=128 K=32 N=32 | 53 of 64 | queued behind layer 1 |
| 3 | INT8 M=128 K=8 N=64 | 20 of 64 | queued, single K tile per output tile |
| 4 | INT4 M=200 K=96 N=16 | 72 of 256 | queued |
| 5 | INT2 M=128 K=128 N=32 | 307 of 1,024 | queued |
| 7 | INT2 M=128 K=256 N=8, split K | 355 of 1,024 | ingress, no input reuse at N = 8 |
| 8 | INT8 M=256 K=16 N=16 | 45 of 64 | queued |

## Building and testing

The test command, which CI runs, is

    bash tests/run.sh

It runs the function checks of both levels (`signoff run --only
lock,design,bench,coverage,mutants`), the same for the revised top after
`make eco-sources` has applied the ECO patches to a copy of the sources, the
1150 grade's lock, design and bench checks at 869 ps with a check that its
design descriptions are current (`designs/grade.py --check`), the revision's
probe runs (`checks/eco_probes.sh`, and `--selftest`, in which each run fails
on a copy that lacks its change), the band through global placement, the
equivalence of that netlist with the RTL, `signoff run --early` at both grades
on the band's placed DEF and the top's netlist, the band's timing views and
the copies held to its port budgets, and the project's own floorplan,
utilization and SLVT rules, and closes with a line 'N passed, N failed'. A
step that fails only on a miss that `signoff/pending` lists under its key,
at the figure that the row gives, shows as MISS with the rule's figure and
the row, and is counted apart from the passed steps; the band's utilization
is the one such step. `make signoff` reports such a step in the same way
and closes with the rows of `signoff/pending`.

One layout of each level serves both speed grades. `FLOW_GRADE` (1150 by
default) is the grade that synthesis and every layout stage close at, and
each stage passes it to the constraints as `GRADE`. The stages (`make
synth-band`, `place-band`, `route-band`, `repair-band`, `gds-band`,
`views-band` and the same for the top) each keep their database in
`build/LEVEL/` and are redone only when the content of their inputs changes.
The repair stage repairs the last setup and hold misses on the routed
database, on parasitics that OpenROAD extracts from the routed DEF as
sign-off does, and routes again the nets that it changed. From global
placement on, the top's stages time the bands through copies of the band's
slow and fast views held to its port budgets
(`build/band/mxu_band_slow_budget.lib`, `_fast_budget.lib`, written by
`flow/lib/budget_view.py`), so that no closure step can take the band's
share of a bundle (Block specification, section 8.4). `make
congestion-LEVEL` draws the first global route's use of each layer from its
guides (`build/LEVEL/congestion.png` and `.rpt`). `make views-band-error`
compares each corner's band view with the band timed alone at points off its
grid and fails above 0.1 ps, and `make views-band-dense` writes the views
again on dense tables for that comparison (`runs/views-1.rst`).

`make signoff` rebuilds both levels from the RTL to GDS, runs the full
sign-off of the band at both grades (`signoff/band.toml` at 943 ps,
`signoff/band_1150.toml` at 869 ps), checks that the top's drop analysis is
fed at the routed top's own connection points (`make check-feeds`), runs the
full sign-off of the top at both grades, then flat timing across the levels
at both grades in OpenSTA, which fails if it reads kinder than the top's
sign-off, the top's share of every band port bundle (`make bundles-base`,
below), the five worst setup and hold paths of each level at 869 ps (`make
worst-paths`) and the own rules on the routed DEFs, then two more own
scripts: `checks/scan_shift.sh`, which shifts a pattern through every chain
of the routed netlists (it passes on the band's 6 chains and the top's 37,
and fails on a chain broken with `--break N`), and `tools/four_state.sh`, a
four-state simulation that checks no control output is unknown after either
reset (it passes, and fails with `--break`). Each sign-off run writes its
figures to `runs/signoff.csv`. `make signoff SIGNOFF_FLAGS=--release` runs
the ten sign-offs with the release bars instead, under which no item may
be open and every figure must lie within 2% of that record.

The revision with both ECOs is built from the frozen databases:
`make eco-band eco-top` runs each level's change (`flow/band/eco.tcl`,
`flow/top/eco.tcl`) on its routed database into `build/eco/LEVEL/`,
`make equiv-eco` proves each changed netlist equal to the revised RTL, and
`make signoff` goes on after the frozen design with the revision's sign-off
at both grades (`signoff/band_eco.toml`, `top_eco.toml`, `band_1150_eco.toml`,
`top_1150_eco.toml`) and the same own scripts on the changed databases,
`make bundles-revision` included. The revision with the third ECO is the
first revision's top changed in metal only: `make eco3-top` runs
`flow/top/eco3.tcl` on the spares of `build/eco/top` into `build/eco3/top`,
routes only the changed nets with every other wire held, and `make signoff`
ends with its sign-off at both grades (`signoff/top_eco3.toml`,
`top_1150_eco3.toml`), its proof (`make equiv-eco3`) and the same own
scripts on `build/eco3`.

`make handoff` writes the block's hand-off views for the frozen design and
for both revisions to `build/handoff/base/`, `build/handoff/revision/` and
`build/handoff/revision3/`: both
levels' GDS, abstract LEF, netlists, parasitics and routed databases, a
Liberty model of the top for each corner (each written in a session of its
own, from constraints without port drivers), the constraints of each grade,
mode and corner as written by the timer with the port delays resolved, the
summary of each ECO's equivalence proof, a flat read-back of the folder's
timing in OpenSTA, whose figure over the top's own paths must equal the
top's sign-off of that grade within 0.5 ps at each mode and corner, and a
manifest (Integration notes, section 1.1). It ends with `make bundles`, which
times both folders flat at both grades and modes and fails where a band
bundle's latest arrival at the slow corner stands less than 10 ps under its
max budget, or its earliest arrival at the fast corner under its min budget
(Block specification, section 8.4). `make bundles-base` and `make
bundles-revision` run the same sessions on the routed build. `tools/mutant_proof.sh NAME` proves a mutant of
`tests/mutants/` equal to the RTL from reset, or fails.

The project needs the sign-off command `signoff`, which judges every level,
and the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in `tools/README.rst`. OpenROAD, OpenSTA, KLayout, Verilator
and the ASAP7 platform of OpenROAD-flow-scripts are used where they stand on the
machine.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `sim/` | SystemVerilog RTL, one module per file, and the macro simulation models |
| `model/`, `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | SDC by level and mode, each with the settings of both speed grades |
| `flow/` | Tcl layout flow: `lib/` by stage, `band/` and `top/` by block |
| `checks/` | the project's own floorplan, utilization and SLVT rules, the reader of the pending list, scan shift and revision probe runs |
| `tests/` | CI's test command, the band-level and DONE_COUNT benches, the rules' bad inputs and the mutant proofs' patches |
| `eco/` | the three ECOs' RTL and bench changes, as patches to the frozen sources |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, the pending list and design descriptions |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, log excerpts and tool versions |
