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

The routed top of release 1.3.1, with the four band abstracts above the bank
row (commit 5e9af52, `make gds-top`, scaled by `make readme-picture`).

<img src="doc/band_layout.png" alt="Routed band: PE columns between the west and east psum banks" width="400">

The routed band of releases 1.3 and 1.3.1, with its mirrored west banks and
its east banks at the edges and the PE columns between them (commit
5e9af52, `make gds-band`, scaled by `make readme-picture`).

## Status

Release 1.4, in preparation, adds CTRL bit 1, WEIGHT_HOLD, which switches
the weight write hold-off of the first revision, as a third ECO on that
revision's routed top in metal only (Block specification, section 12.5;
Interface specification, sections 5.1, 7 and 9.1; `runs/eco3-1.rst`). It
takes 14 spares beside the ingress ready register and routes only the 37
nets whose pins change, on M2 to M4 with every other wire held, so every
cell, fill and tap cell, the clock tree and the masks from V4 up stay as
released. The sign-off configurations `top_eco3` and `top_1150_eco3` passed
in the working build (signoff-13, commit 5b3769d), with the frozen check,
the proof against the revised RTL and every own script on the new folder,
and CI passed at that commit (ci-28, 25 passed, 0 failed, 16 minutes beside
sign-off). Not yet made: the release run of all ten configurations from a
clean clone and `make handoff` on it, so release 1.4 has no commit yet and
release 1.3.1 below is the current release. Open for release 1.4:

- The clean-clone release run and hand-off (`make signoff
  SIGNOFF_FLAGS=--release`, `make handoff`) of all ten configurations.
- The spare flop takes the name of its register in the revised RTL's
  synthesis, `u_apb_regs.weight_hold_q$_SDFFE_PP0P_`, because the proof
  gives no answer under its spare name in 1,172 s. The frozen table lists
  it, and sign-off counts it as one cell added and one removed.
- M1 and M4 change besides M2 and M3: V1 vias on pins add M1 enclosures,
  and the only copy of the command data bit is wired on M4 in the first
  revision.
- The serve net lost 102 ps of setup to its new 68 um load (+25.7 ps left
  at 869 ps in the flow's report).
- The bench cannot tell the bit taking effect one cycle late, a mutant of
  the bench's own that survives.

Release 1.3.1 is commit 5e9af52. It keeps release 1.3's RTL, testbench,
outlines, pins, macro placement, power grid, band layout and ECO patches,
and closes the top and both revisions again so that the hand-off passes its
own checks. The top's layout stages now time the bands through copies of
the band's views held to its port budgets (Block specification, section
8.4), which brought band 0's col_in share from 537 to 338 ps against its
449 ps budget, and hold every band output to its minimum budget, which moves
the top's worst hold paths off the band's output arcs, where the views read
kinder than flat timing (`runs/bundles-1.rst`, `split-1.rst`,
`views-1.rst`). The bundle sessions read the latest and the earliest
arrival of every bundle at both grades and modes, on the base and the
revision, inside `make signoff` and `make handoff`, and the band's shift
scan budgets follow the top's scan port budget and wire.

On a clean clone of that commit, `make signoff SIGNOFF_FLAGS=--release`
rebuilt both levels and both revisions to GDS and gave SIGNOFF PASS under
the release bars for all eight configurations (band, top, band-eco and
top-eco at 943 ps; band_1150, top_1150, band_1150-eco and top_1150-eco at
869 ps), with every own script of `make signoff` passing, bundles included,
in 102 minutes on six threads (release-5 in `runs/`). `make handoff`
followed on the same databases and passed, with the read-back and `make
bundles` on both folders. CI passed at that commit on a clean clone with an
empty HOME (22 passed, 0 failed, in 22 minutes beside the release run). Release 1.3 is
rebuilt from commit 02f3e9b, release 1.2 from 0bcf7df, release 1.1 from
863abb7 and release 1.0 from fb20300, with the same make targets.

Against release 1.3 (release-4), at each grade:

| Figure | Release 1.3 at 943 ps | Release 1.3.1 at 943 ps | Release 1.3 at 869 ps | Release 1.3.1 at 869 ps |
|---|---|---|---|---|
| Setup, band / top (sign-off, SS) | +71.3 / +38.3 ps | +71.3 / +55.9 ps | +31.6 / +12.3 ps | +31.6 / +29.9 ps |
| Hold, band / top (sign-off, FF) | +12.2 / +15.0 ps | +12.2 / +15.0 ps | +12.2 / +15.0 ps | +12.2 / +15.0 ps |
| Flat timing, functional setup / hold | +38.3 / +14.1 ps | +55.9 / +14.1 ps | +12.3 / +14.1 ps | +29.9 / +14.1 ps |
| Band 0's col_in share, budget 470 / 449 ps | 537.1 ps | 338.0 ps | 537.1 ps | 338.0 ps |
| Sums at the fast corner, minimum budget 0 ps | -17.6 ps | +27.1 ps | -17.6 ps | +27.1 ps |
| Hand-off read-back, largest difference to sign-off, base and revision | 0.506 / 0.507 ps | under 0.001 ps | 0.506 / 0.507 ps | under 0.001 ps |
| Static drop, band / top | 0.382% / 1.878% | 0.382% / 1.877% | 0.414% / 2.034% | 0.414% / 2.034% |
| Power, band / top | 36.0 / 231.3 mW | 36.0 / 231.2 mW | 39.0 / 250.6 mW | 39.0 / 250.5 mW |
| SLVT share, band / top | 7.7% / 9.2% | 7.7% / 8.4% | the same layout | the same layout |
| Cells placed, band / top | 26,302 / 49,326 | 26,302 / 48,867 | the same layout | the same layout |
| Hold buffers, band / top | 1,575 / 2,068 | 1,575 / 2,808 | the same layout | the same layout |
| Wire length, band / top | 166,849 / 463,267 um | 166,849 / 456,052 um | the same layout | the same layout |

The band's layout and views are release 1.3's, byte for byte. The top
gained 17.6 ps of setup at both grades, because its placement no longer
spends the band's share on long read-register wires. It carries 740 more
hold buffers, which hold the sums and the inputs of the bands to their
minimum budgets, and its hold figure is unchanged.

Closed at release 1.3.1 are the two hand-off checks that failed at release
1.3: `make bundles`, which found band 0's col_in over its budget, and the
read-back of the slow corner's hold, which read 0.506 ps under sign-off.

Open at release 1.3.1, each with its figure and cause:

- The band's timing views read its output arcs up to 1.2 ps kinder than
  flat timing for hold, because a view loads each port with a lumped
  capacitance where flat timing drives the band's and the top's wire
  together. Dense tables remove the model's 0.55 ps writing error and its
  interpolation error on the checks and on loads up to 4 fF, but not this
  error, and miss the 0.1 ps aim above 4 fF (up to 3.4 ps at 83 fF), so the
  flow keeps the layout tool's model. The read-back equals sign-off only
  because the top's worst paths no longer run through band output arcs
  (`runs/views-1.rst`).
- The flow's own final report and worst-path list read the top's op_tready
  at +20.1 ps, 23.5 ps under sign-off's +43.6 ps, because the layout tool
  takes the port's output budget from another reference register than
  sign-off does, with less reconvergence credit. The flow is the
  pessimistic side, and sign-off's worst setup end is op_tdata[40] at
  +29.9 ps (`runs/release-5.rst`, section 3).
- Top survivors 20 and 100 stay survivors, within the sign-off bars. 20
  enables input pair 1 on idle cycles, which changes only the bank's enable
  and operands that reach band 0 with their valid low. 100 drops a term of
  the weight loader's start that is never needed, since read_request is
  never high when a load can start; the equivalence checker gave no answer
  again after the move (6 to 7.5 minutes) (`runs/release-4.rst`, section 5).
- A sender that does not restart after a core reset shifts every later
  segment and stops the ingress until the next core reset, because the block
  does not realign on op_tlast (Interface specification, section 9.1).
- The first ECO's hold-off starts with the load, not up to 16 cycles before
  it as its change request asks, which the DMA neighbour has yet to accept
  (Integration notes, section 8).
- Timing figures of paths through the SRAM macros rest on their typical-only
  views and are estimates.
- The top's op_tdata ports are the grade's limit: they need hold buffers at
  the fast corner and keep +29.9 ps of setup at 869 ps, because their budget
  counts from the mean clock arrival with no reconvergence credit
  (`runs/grade-1.rst`).

## Targets and results

Each figure names the run that made it and the commit it was made from. The
runs are recorded in `runs/`. release-5 is the clean-clone run at commit
5e9af52, under the release bars, and its hand-off. Its figures equal those
of the working build's run signoff-12 (commit 88586bf), which the bars
compare them with.

The 1.06 GHz part (grade 1060) meets the targets below.

| Target | Limit | Band | Top | Run, commit |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C | 943 ps, 28 ps uncertainty, 5% OCV | +71.3 ps | +55.9 ps | release-5 (5e9af52) |
| core_clk hold, FF | 8 ps uncertainty | +12.2 ps | +15.0 ps | release-5 (5e9af52) |
| Flat timing across the levels | as above | | func: +55.9 ps setup SS, +14.1 ps hold FF; shift: +721.5 ps setup SS, +14.1 ps hold FF | `make flat-timing` in release-5 |
| apb_clk | 10 ns | n/a | met | release-5 |
| Scan shift | 10 ns, both clocks | +4.46 ns setup | +0.72 ns setup (crossing bound) | release-5 |
| Port budgets | op 615 ps, res 425 ps, desc 380 ps, APB 5 ns | derived, Block specification 8.4 | met (sdc, slack) | release-5 |
| Band port bundles | band budgets, 10 ps over the top's share, min budgets at FF | | every bundle fits, col_in 338.0 of 470 ps, least spare 96.1 ps in func and 38.1 ps in shift | `make bundles` in release-5 |
| Static IR drop | band 0.5%, top 2.5% of the 3% | 0.382% | 1.877% | release-5 |
| Power, typical workload | none | 36.0 mW | 231.2 mW | release-5 |
| Outline | die area at most 10,612.4 and 71,259.7 um2 | 10,281.0 um2 | 68,863.9 um2 | sign-off goal die_area_um2, release-5 |
| SLVT share | at most 25% of cells | 7.7% | 8.4% | `checks/slvt.py` on the routed DEFs, release-5 |
| Band utilization | 46% (45.1% to 46.9%) | 45.9% | n/a | `checks/utilization.tcl`, release-5 |
| Aspect | band 2:1 wide, top 1:2.6 tall, within 5% | 2.02:1 | 1:2.49 | `checks/floorplan.tcl`, release-5 |
| Channels | at most 12 um | n/a | 10.66 um | `checks/floorplan.tcl`, release-5 |
| Scan chains | at most about 1,000 flip-flops | 6 of 793 | 12 of 797, APB 110 | `checks/floorplan.tcl`, release-5 |
| Scan shift simulation | every chain shifts | 6 of 6 pass | 37 of 37 pass | `checks/scan_shift.sh`, release-5 |
| Routing layers | band M1 to M6, top M1 to M7 | M2 to M6 | M2 to M7 | sign-off routing, release-5 |
| INT2 MACs per cycle | 1,024 | 1,024 | 1,024 | bench `workload` in sign-off, release-5 |
| INT8 MACs per cycle | 64 | 64 | 64 | bench `workload` in sign-off, release-5 |
| Cells | about 24,000 a band; the top's own logic planned at its first synthesis, 28,777 (mission estimate 14,000) | 22,310 | 29,823 own, 119,008 in all | sign-off figures synth_cells and all_levels_cells, release-5 |

The 1.15 GHz part (grade 1150) is the same layout and meets the targets
below. The targets not listed are those of the 1.06 GHz part, with the same
figures.

| Target | Limit | Band | Top | Run, commit |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C | 869 ps, 28 ps uncertainty, 5% OCV | +31.6 ps | +29.9 ps | release-5 (5e9af52) |
| core_clk hold, FF | 8 ps uncertainty | +12.2 ps | +15.0 ps | release-5 (5e9af52) |
| Flat timing across the levels | as above | | func: +29.9 ps setup SS, +14.1 ps hold FF; shift: +647.5 ps setup SS, +14.1 ps hold FF | `make flat-timing` in release-5 |
| Scan shift | 10 ns, both clocks | +4.46 ns setup | +0.65 ns setup (crossing bound) | release-5 |
| Port budgets | op 567 ps, res 392 ps, desc 351 ps, APB 5 ns | derived at 869 ps, Block specification 8.4 | met (sdc, slack) | release-5 |
| Band port bundles | band budgets, 10 ps over the top's share, min budgets at FF | | every bundle fits, col_in 338.0 of 449 ps, least spare 96.1 ps in func and 38.1 ps in shift | `make bundles` in release-5 |
| Static IR drop | band 0.55%, top 2.45% of the 3% | 0.414% | 2.034% | release-5 |
| Power, typical workload at 869 ps | none | 39.0 mW | 250.5 mW | release-5 |
| INT2 and INT8 MACs per cycle | 1,024 and 64 | 1,024 and 64 | 1,024 and 64 | bench `workload` at 869 ps, release-5 |

<img src="doc/band_eco.png" alt="Changed band: the ECO cells marked in green along the read register" width="500">

The changed band of releases 1.3 and 1.3.1, with the 76 cells of its
first-tile read change marked (commit 5e9af52, `make eco-band`, marked and
scaled by `make readme-picture`).

<img src="doc/top_eco.png" alt="Changed top, west end of the strip: the ECO cells marked in green" width="500">

The west end of the changed top's strip, between band 0 above and the first
two input banks below, with the 18 cells of its weight write hold-off marked
(commit 5e9af52, `make eco-top`, marked, cut and scaled by `make
readme-picture`).

The revision meets the same targets at both grades, as the table below
gives. The frozen table of each revision's sign-off holds the macros, pins,
outline, clock tree and placement of the frozen design, with the spares and
flag flops that the band's change takes as its only exceptions.

| Target | Limit | Band | Top | Run, commit |
|---|---|---|---|---|
| core_clk setup, SS, 943 ps | as above | +71.6 ps | +56.1 ps | release-5 (5e9af52) |
| core_clk setup, SS, 869 ps | as above | +31.2 ps | +30.1 ps | release-5 (5e9af52) |
| core_clk hold, FF | as above | +12.2 ps | +15.0 ps | release-5 (5e9af52) |
| Flat timing across the levels | as above | | func: +56.1 ps at 943 ps and +30.1 ps at 869 ps setup SS, +14.1 ps hold FF; shift: +721.5 and +647.5 ps, +14.1 ps | `make flat-timing-eco` in release-5 |
| Band port bundles | as above | | every bundle fits, col_in 337.9 ps | `make bundles-revision` in release-5 |
| Static IR drop, 943 / 869 ps | band 0.5% / 0.55%, top 2.5% / 2.45% | 0.382% / 0.414% | 1.879% / 2.035% | release-5 |
| Cells added or moved | at most 300 a level | 76, 16 of them spares | 18 | sign-off figure eco_cells, release-5 |
| Macros, pins, grid, clock tree | frozen | unchanged | unchanged | sign-off check frozen, release-5 |
| Equivalence with the revised RTL | proved | equivalent | equivalent | `make equiv-eco` in release-5 |
| Scan shift simulation | every chain shifts | 6 of 6 pass | 37 of 37 pass | `checks/scan_shift.sh` on `build/eco`, release-5 |
| SLVT share, utilization | 25%, 45.1% to 46.9% | 7.7%, 46.0% | 8.4% | `checks/` rules on `build/eco`, release-5 |
| Revision runs with probes | pass, and fail without the change | stale_bank passes, fails without the band's change | weight_hold passes, fails without the top's change | `checks/eco_probes.sh` in CI at 5e9af52 |
| Power, typical workload, 943 / 869 ps | none | 36.0 / 39.0 mW | 231.3 / 250.6 mW | release-5 |

<img src="doc/top_eco3.png" alt="Revision with the third ECO: the taken spares and the rerouted nets highlighted in the west channel" width="240">

The west channel of the top with the third ECO, from the bank row (bottom)
up past band 0, with its 14 taken spares and its 37 rerouted nets
highlighted (commit 5b3769d, `make eco3-top`, marked and scaled by `make
readme-picture`). The long wires run up to the core-side register decode at
about 190 um.

The revision with the third ECO (ECO 3, CTRL.WEIGHT_HOLD, release 1.4 in
preparation) is the first revision's top changed in metal only, with the
changed band of the second ECO as its macro. Its figures below come from the
working build's sign-off signoff-13 at commit 5b3769d, against the first
revision of release-5. The release run of all ten configurations from a
clean clone has not been made.

| Target | Limit | First revision (release-5) | With ECO 3 | Run, commit |
|---|---|---|---|---|
| core_clk setup, SS, 943 / 869 ps | as above | +56.1 / +30.1 ps | +56.1 / +30.1 ps | signoff-13 (5b3769d) |
| core_clk hold, FF | as above | +15.0 ps | +15.0 ps | signoff-13 |
| Flat timing, functional setup / hold | as above | +56.1 / +14.1 ps at 943 ps | +56.1 / +14.1 ps at 943 ps3 | `make flat-timing-eco3` in signoff-13 |
| Band port bundles | as above | every bundle fits, col_in 337.9 ps | every bundle fits at both grades, modes and corners, col_in 337.9 ps | `make bundles-revision3` in signoff-13 |
| Base layers, placement, clock tree, pins, V4 to the pad layer | frozen against the first revision | | unchanged, one exception: the spare flop renamed for the proof | sign-off check frozen, signoff-13 |
| Cells added or moved | at most 300, none expected | 18 | 1 (the renamed flop counts as added and removed), 0 moved | sign-off figure eco_cells, signoff-13 |
| Nets routed again | exactly the changed nets | | 37 of 37 | sign-off figure nets_rerouted, signoff-13 |
| Masks changed | as few as the change closes on | | M1 (V1 enclosures), V1, M2, V2, M3, V3, M4 | `runs/eco3-1.rst` |
| Equivalence with the revised RTL | proved | | equivalent (5 s) | `make equiv-eco3` in signoff-13 |
| Scan shift simulation | every chain shifts | 37 of 37 | 37 of 37, the new flop on the chain of u_ingress.ready_q | `checks/scan_shift.sh` on `build/eco3`, signoff-13 |
| Four-state reset simulation | no control output unknown | pass | pass | signoff-13 |
| Static IR drop, 943 / 869 ps | top 2.5% / 2.45% | 1.879% / 2.035% | 1.879% / 2.035% | signoff-13 |
| Power, typical workload, 943 / 869 ps | none | 231.3 / 250.6 mW | 231.3 / 250.6 mW | signoff-13 |
| Revision runs with probes | pass at 1, denied reads at 0, both fail without ECO 3 | | pass | `checks/eco_probes.sh` in CI (ci-28) |

The port budgets, derates, uncertainty, drivers and loads are held to the
specification's limits by sign-off's sdc check. The static drop is analysed
with the chip's feeds on M9 at 35 um per rail, centred on the die of releases
1.1 to 1.3.1, each a 10 um square footprint (`signoff/top_power.toml`, Integration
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
utilization and SLVT rules, and closes with a line 'N passed, N failed'.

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
the eight sign-offs with the release bars instead, under which no item may
be open and every figure must lie within 2% of that record.

The revision with both ECOs is built from the frozen databases:
`make eco-band eco-top` runs each level's change (`flow/band/eco.tcl`,
`flow/top/eco.tcl`) on its routed database into `build/eco/LEVEL/`,
`make equiv-eco` proves each changed netlist equal to the revised RTL, and
`make signoff` goes on after the frozen design with the revision's sign-off
at both grades (`signoff/band_eco.toml`, `top_eco.toml`, `band_1150_eco.toml`,
`top_1150_eco.toml`) and the same own scripts on the changed databases,
`make bundles-revision` included.

`make handoff` writes the block's hand-off views for the frozen design and
for the revision to `build/handoff/base/` and `build/handoff/revision/`: both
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
| `checks/` | the project's own floorplan, utilization and SLVT rules, scan shift and revision probe runs |
| `tests/` | CI's test command, the band-level bench and the mutant proofs' patches and wrappers |
| `eco/` | the two ECOs' RTL and bench changes, as patches to the frozen sources |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, log excerpts and tool versions |
