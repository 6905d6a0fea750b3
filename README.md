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

The routed top of release 1.1, with the four band abstracts above the bank
row (commit 8dc439e, `make gds-top`, scaled by `make readme-picture`).

<img src="doc/band_layout.png" alt="Routed band: PE columns between the west and east psum banks" width="400">

The routed band of release 1.1, with its mirrored west banks and its east
banks at the edges and the PE columns between them (commit 8dc439e, `make
gds-band`, scaled by `make readme-picture`).

## Status

Release 1.2 is in preparation and not yet released: no clean-clone run
under the release bars has been made of its sources. The working build of
commit 964ab95 (signoff-9 in `runs/`, `make signoff`, 39 minutes on six
threads) gave SIGNOFF PASS for band, top, band-eco and top-eco with every
own script passing. Against release 1.1 (release-2):

| Figure | Release 1.1 (release-2) | 1.2 sources (signoff-9, 964ab95) |
|---|---|---|
| Setup, band / top (sign-off, SS) | +52.3 / +16.0 ps | +52.3 / +34.8 ps |
| Hold, band / top (sign-off, FF) | +11.9 / +13.4 ps | +11.9 / +8.9 ps |
| Flat timing, functional setup / hold | +12.9 / +12.8 ps | +34.6 / +8.9 ps |
| Flat timing, shift setup / hold | +711.0 / +12.8 ps | +710.4 / +8.9 ps |
| Top hold buffers | 3,460 | 1,985 (`runs/top-10.rst`) |
| Top wire length | 471,647 um | 469,954 um |
| Hand-off read-back against sign-off | up to 6.0 ps setup, 3.8 ps hold | within 0.25 ps except typical hold, 0.707 ps |
| Mutants, band / top | 30 of 30, 18 of 20 / 28 of 30, 18 of 20 | 30 of 30, 20 of 20 with the band bench (18 of 20 at a release, where it does not count) / 28 of 30, 18 of 20 |
| Random bench seeds passing | 194 of 200 (simulator), 187 of 200 (Verilator) | 200 of 200 and the 46 failed seeds, both simulators |

Changed for release 1.2, each in the records named:

- The bench's `random` run checks the access window after a final core
  reset (pslverr inside it, the count after it) and runs the seeds that
  failed before as fixed runs (`doc/design_review.rst`, finding 21).
- A band-level bench (`tests/tb_mxu_band.sv`) checks every band output each
  cycle and cuts a start tag or row-1 weight word with a one-edge core
  reset; it catches band survivors 90 and 94 (finding 22).
- Hand-off constraints are written per mode and corner from sign-off's
  references and parasitics, and flat timing reads them (findings 24 and
  25, Integration notes, section 1.1).
- The top's route stage repairs hold without padding ends that meet the
  margin; top setup is back to +34.8 ps from +16.0 ps, above release 1.0's
  +26.1 ps (finding 26, `runs/top-10.rst`).

Open for release 1.2:

- The release run (`make signoff SIGNOFF_FLAGS=--release` on a clean clone,
  then `make handoff`) has not been made.
- `make handoff` fails on typical-corner hold, which reads 0.707 ps worse in
  the read-back and flat timing than in the top's sign-off, in both modes
  (`runs/signoff-9.rst`, section 2). Not traced.
- The top's survivors 13, 20, 98 and 100 stay survivors: each was simulated
  in all bench runs with no failure, and no equivalence proof was run
  (`runs/signoff-9.rst`, section 3).
- The remaining items of release 1.1 below (op_tlast realignment, the first
  ECO's hold-off start, typical-only SRAM views) are unchanged.

The tables below still give release 1.1's figures.

Release 1.1 is commit 863abb7. It recovers the band's area: the band core is
derived again from release 1.0's routed cell area for the specified 46%
utilization (Block specification, section 8.2), and the top follows it
(section 8.3). The RTL, the testbench and the ECO patches are those of
release 1.0. On a clean clone of 863abb7, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both levels and both revisions to GDS and
gave SIGNOFF PASS under the release bars for band, top, band-eco and
top-eco, with every own script passing (release-2 in `runs/`). Nothing stands on a pending list. CI passed at that
commit, on a clean clone with an empty HOME (16 passed, 0 failed).

Release 1.1 against release 1.0 (runs/release-2.rst gives the full table):

| Figure | Release 1.0 (release-1) | Release 1.1 (release-2) |
|---|---|---|
| Band die | 144.504 x 73.44 um, 10,612.4 um2 | 144.234 x 71.28 um, 10,281.0 um2 |
| Top die | 168.642 x 422.55 um, 71,259.7 um2 | 166.374 x 413.91 um, 68,863.9 um2 |
| Band utilization | 44.3% | 45.9% |
| Setup, band / top (sign-off) | +44.5 / +26.1 ps | +52.3 / +16.0 ps |
| Hold, band / top (sign-off) | +12.9 / +11.8 ps | +11.9 / +13.4 ps |
| Flat timing, functional setup / hold | +37.3 / +12.0 ps | +12.9 / +12.8 ps |
| Static drop, band / top | 0.48% / 1.79% | 0.485% / 1.88% |
| Power, band / top | 36.0 / 231.2 mW | 36.0 / 231.3 mW |

Release 1.0 is rebuilt from commit fb20300 with the same make targets
(`make signoff SIGNOFF_FLAGS=--release` on a clean clone of that commit,
then `make handoff`).

Closed in release 1.1:

- The band is at 45.9% of its free core against 46%, inside a window derived
  from the measured growth (45.1% to 46.9%), which release 1.0's band (44.3%)
  fails. Its drop stays under its 0.5% share, so the grid is unchanged.
- The top is one band wide plus an 8 um west and a 12 um east channel, 1:2.49,
  with the chip's feed pattern derived again for the new die (Integration
  notes, sections 1.2 and 5).
- Both ECOs were made again on the new databases. The band's script ran
  unchanged; the top's takes the ingress's stalled net, since the
  resynthesized top has no net for blocked alone (`runs/eco-2.rst`).
- The floorplan and utilization rules run with the flow's layout tool
  (`tools/README.rst`).
- The top's own logic is planned at the size of its first synthesis, 28,777
  cells (29,542 in release 1.1), which corrected the mission's estimate of
  14,000 because the 16-entry egress buffer (4,128 flip-flops), the port
  registers and the banks' read registers were not in it (Block
  specification, section 8.3, `runs/synthesis-1.rst`). It is no longer
  counted as a miss.

Open at release 1.1, each with its figure and cause:

- A sender that does not restart after a core reset shifts every later
  segment and stops the ingress until the next core reset, because the block
  does not realign on op_tlast (Interface specification, section 9.1).
- The first ECO's hold-off starts with the load, not up to 16 cycles before
  it as its change request asks, which the DMA neighbour has yet to accept
  (Integration notes, section 8).
- Six mutants survive the bench, within the bars: 13, 20, 98 and 100 of the
  top's draw (28 of 30, 18 of 20) and 90 and 94 of the band's (30 of 30, 18
  of 20). Three of the top's sit behind conditions that the reset already
  clears, and one adds an idle SRAM read whose data no output uses. The
  band's two take the reset away from one PE's wt_here_q (90) or
  act_start_q (94), which then differ only after a core reset one edge long
  that finds a weight word or start tag in the PE ahead of it. Each of
  the six was simulated beside the design in every bench run and eight more
  random seeds with no difference at any output port, in a scratch build
  that is not part of the repository. The band's two were also run with
  one-cycle core resets timed on their inputs and from random two-state
  starts: the mutated register then differs, but no output does, because a
  stray shadow weight is overwritten by the full weight load that every tile
  after a reset waits for, and a stray start tag climbs a column with valid
  low. A band-level bench with a one-cycle reset while a row-1 weight word
  is in flight would catch both; the testbench is locked for this release,
  so that is later work.
- The bench's `random` run fails for about 3% to 6% of seeds (6 of 200 in
  the simulator, 13 of 200 in Verilator, none at seed 1, which sign-off
  runs): when its last loop pass draws a core reset, it reads DONE_COUNT
  35 to 48 core cycles after the release, inside the window in which
  core-side accesses end with apb_pslverr as specified (Interface
  specification, section 9.1). The block behaves as specified. A bench that
  waits for the release and retries the read passes at every failing seed
  in a scratch copy. The testbench is locked for this release, so the fix
  is later work.
- The hand-off constraints count every core_clk port delay from one
  reference register picked at the slow corner on the flow's extraction, so
  their read-back gives port setup up to 6.0 ps better and port hold up to
  3.8 ps worse than sign-off, which picks again at each corner on its own
  extraction (Integration notes, section 1.1).
- Flat timing's worst setup path (+12.9 ps, 24.4 ps less than in release
  1.0) is the core reset synchronizer to op_tready, whose output budget flat
  timing counts from a band register that shares only the clock port with
  the launching register (`runs/release-2.rst`, section 3.3).
- Timing figures of paths through the SRAM macros rest on their typical-only
  views and are estimates.

## Targets and results

Each figure names the run that made it and the commit it was made from. The
runs are recorded in `runs/`. release-2 is the clean-clone run at commit
863abb7, under the release bars, and its figures equal those of the working
build's runs band-signoff-8 to top-eco-signoff-3 (commit 8dc439e, the same
layout sources), which the bars compare them with.

| Target | Limit | Band | Top | Run, commit |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C | 943 ps, 28 ps uncertainty, 5% OCV | +52.3 ps | +16.0 ps | release-2 (863abb7) |
| core_clk hold, FF | 8 ps uncertainty | +11.9 ps | +13.4 ps | release-2 (863abb7) |
| Flat timing across the levels | as above | | func: +12.9 ps setup SS, +12.8 ps hold FF; shift: +711.0 ps setup SS, +12.8 ps hold FF | `make flat-timing` in release-2 |
| apb_clk | 10 ns | n/a | met | release-2 |
| Scan shift | 10 ns, both clocks | +4.68 ns setup | +0.71 ns setup | release-2 |
| Port budgets | op 615 ps, res 425 ps, desc 380 ps, APB 5 ns | derived, Block specification 8.4 | met (sdc, slack) | release-2 |
| Static IR drop | band 0.5%, top 2.5% of the 3% | 0.485% | 1.88% | release-2 |
| Outline | die area at most 10,612.4 and 71,259.7 um2 | 10,281.0 um2 | 68,863.9 um2 | sign-off goal die_area_um2, release-2 |
| SLVT share | at most 25% of cells | 9.4% | 7.4% | `checks/slvt.py` on the routed DEFs, release-2 |
| Band utilization | 46% (45.1% to 46.9%) | 45.9% | n/a | `checks/utilization.tcl`, release-2 |
| Aspect | band 2:1 wide, top 1:2.6 tall, within 5% | 2.02:1 | 1:2.49 | `checks/floorplan.tcl`, release-2 |
| Channels | at most 12 um | n/a | 10.66 um | `checks/floorplan.tcl`, release-2 |
| Scan chains | at most about 1,000 flip-flops | 6 of 793 | 12 of 797, APB 110 | `checks/floorplan.tcl`, release-2 |
| Scan shift simulation | every chain shifts | 6 of 6 pass | 37 of 37 pass | `checks/scan_shift.sh`, release-2 |
| Routing layers | band M1 to M6, top M1 to M7 | M2 to M6 | M2 to M7 | sign-off routing, release-2 |
| INT2 MACs per cycle | 1,024 | 1,024 | 1,024 | bench `workload` in sign-off, release-2 |
| INT8 MACs per cycle | 64 | 64 | 64 | bench `workload` in sign-off, release-2 |
| Cells | about 24,000 a band; the top's own logic planned at its first synthesis, 28,777 (mission estimate 14,000) | 22,102 | 29,542 own, 117,887 in all | sign-off figures synth_cells and all_levels_cells, release-2 |

<img src="doc/band_eco.png" alt="Changed band: the ECO cells marked in green along the read register" width="500">

The changed band of release 1.1, with the 76 cells of its first-tile read
change marked (commit 8dc439e, `make eco-band`, marked and scaled by `make
readme-picture`).

<img src="doc/top_eco.png" alt="Changed top, west end of the strip: the ECO cells marked in green" width="500">

The west end of the changed top's strip, between band 0 above and the first
two input banks below, with the 18 cells of its weight write hold-off marked
(commit 8dc439e, `make eco-top`, marked, cut and scaled by `make
readme-picture`).

The revision meets the same targets, as the table below gives. The frozen
table of each revision's sign-off holds the macros, pins, outline, clock tree
and placement of the frozen design, with the spares and flag flops that the
band's change takes as its only exceptions.

| Target | Limit | Band | Top | Run, commit |
|---|---|---|---|---|
| core_clk setup, SS | as above | +52.3 ps | +16.0 ps | release-2 (863abb7) |
| core_clk hold, FF | as above | +11.9 ps | +13.4 ps | release-2 (863abb7) |
| Flat timing across the levels | as above | | func: +12.8 ps setup SS, +12.7 ps hold FF; shift: +711.0 ps, +12.7 ps | `make flat-timing-eco` in release-2 |
| Static IR drop | band 0.5%, top 2.5% | 0.485% | 1.88% | release-2 |
| Cells added or moved | at most 300 a level | 76, 16 of them spares | 18 | sign-off figure eco_cells, release-2 |
| Macros, pins, grid, clock tree | frozen | unchanged | unchanged | sign-off check frozen, release-2 |
| Equivalence with the revised RTL | proved | equivalent | equivalent | `make equiv-eco` in release-2 |
| Scan shift simulation | every chain shifts | 6 of 6 pass | 37 of 37 pass | `checks/scan_shift.sh` on `build/eco`, release-2 |
| SLVT share, utilization | 25%, 45.1% to 46.9% | 9.4%, 45.9% | 7.4% | `checks/` rules on `build/eco`, release-2 |
| Revision runs with probes | pass, and fail without the change | stale_bank passes, fails without the band's change | weight_hold passes, fails without the top's change | `checks/eco_probes.sh` in CI at 863abb7 |
| Power, typical workload | none | 36.0 mW | 231.5 mW | release-2 |

The port budgets, derates, uncertainty, drivers and loads are held to the
specification's limits by sign-off's sdc check. The static drop is analysed
with the chip's feeds on M9 at 35 um per rail, centred on the die of release
1.1, each a 10 um square footprint (`signoff/top_power.toml`, Integration
notes, section 5). Paths that touch the SRAM macros rest on their
typical-only timing views, so those figures are estimates.

The throughput figures are the block's own MACS and CYCLES counters read over
APB: the MACs of each precision's tiles over the cycles from each tile's first
streamed step to its last.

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
revision's probe runs (`checks/eco_probes.sh`, and `--selftest`, in which
each run fails on a copy that lacks its change), the band through global
placement, the equivalence of that netlist with the RTL, `signoff run
--early` on the band's placed DEF and the top's netlist, and the project's
own floorplan, utilization and SLVT rules, and closes with a line 'N passed,
N failed'.

`make signoff` rebuilds both levels from the RTL to GDS, runs the full
sign-off of the band, checks that the top's drop analysis is fed at the
routed top's own connection points (`make check-feeds`), runs the full
sign-off of the top, then flat timing across the levels,
the five worst setup and hold paths of each level (`make worst-paths`) and
the own rules on the routed DEFs, then two more own scripts:
`checks/scan_shift.sh`, which shifts a pattern through every chain of the
routed netlists (it passes on the band's 6 chains and the top's 37, and fails
on a chain broken with `--break N`), and `tools/four_state.sh`, a four-state
simulation that checks no control output is unknown after either reset (it
passes, and fails with `--break`). The stages (`make synth-band`,
`place-band`, `route-band`, `gds-band`, `views-band` and the same for the top)
each keep their database in `build/LEVEL/` and are redone only when the
content of their inputs changes. `make congestion-LEVEL` draws the first
global route's use of each layer from its guides (`build/LEVEL/congestion.png`
and `.rpt`). Each sign-off run writes its figures to
`runs/signoff.csv`. `make signoff SIGNOFF_FLAGS=--release` runs the four
sign-offs with the release bars instead, under which no item may be open and
every figure must lie within 2% of that record.

The revision with both ECOs is built from the frozen databases:
`make eco-band eco-top` runs each level's change (`flow/band/eco.tcl`,
`flow/top/eco.tcl`) on its routed database into `build/eco/LEVEL/`,
`make equiv-eco` proves each changed netlist equal to the revised RTL, and
`make signoff` goes on after the frozen design with the revision's sign-off
(`signoff/band_eco.toml`, `signoff/top_eco.toml`) and the same own scripts
on the changed databases.

`make handoff` writes the block's hand-off views for the frozen design and
for the revision to `build/handoff/base/` and `build/handoff/revision/`: both
levels' GDS, abstract LEF, netlists, parasitics and routed databases, a
Liberty model of the top for each corner (each written in a session of its
own, from constraints without port drivers), the constraints of each mode as
written by the timer with the port delays resolved, the summary of each ECO's
equivalence proof, a flat read-back of the folder's timing against sign-off
and a manifest (Integration notes, section 1.1).

The project needs the sign-off command `signoff`, which judges every level,
and the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in `tools/README.rst`. OpenROAD, KLayout, Verilator and the
ASAP7 platform of OpenROAD-flow-scripts are used where they stand on the
machine.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `sim/` | SystemVerilog RTL, one module per file, and the macro simulation models |
| `model/`, `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl layout flow: `lib/` by stage, `band/` and `top/` by block |
| `checks/` | the project's own floorplan, utilization and SLVT rules, scan shift and revision probe runs |
| `eco/` | the two ECOs' RTL and bench changes, as patches to the frozen sources |
| `signoff/`, `design.json`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, log excerpts and tool versions |
