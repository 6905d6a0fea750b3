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

The routed top of release 1.2, with the four band abstracts above the bank
row (commit 0bcf7df, `make gds-top`, scaled by `make readme-picture`).

<img src="doc/band_layout.png" alt="Routed band: PE columns between the west and east psum banks" width="400">

The routed band of releases 1.1 and 1.2, with its mirrored west banks and
its east banks at the edges and the PE columns between them (commit 0bcf7df,
`make gds-band`, scaled by `make readme-picture`).

## Status

Release 1.2 is commit 0bcf7df. On a clean clone of that commit, `make
signoff SIGNOFF_FLAGS=--release` rebuilt both levels and both revisions to
GDS and gave SIGNOFF PASS under the release bars for band, top, band-eco and
top-eco, with every own script passing, and `make handoff` followed and
passed (release-3 in `runs/`, 44 minutes on six threads). CI passed at that
commit on a clean clone with an empty HOME (16 passed, 0 failed). Release
1.1 is rebuilt from commit 863abb7 and release 1.0 from fb20300, with the
same make targets.

Release 1.2 keeps release 1.1's RTL, outlines, pins, grid, limits and ECO
patches. Against release 1.1 (release-2):

| Figure | Release 1.1 (release-2) | Release 1.2 (release-3) |
|---|---|---|
| Setup, band / top (sign-off, SS) | +52.3 / +16.0 ps | +52.3 / +34.8 ps |
| Hold, band / top (sign-off, FF) | +11.9 / +13.4 ps | +11.9 / +8.9 ps |
| Flat timing, functional setup / hold | +12.9 / +12.8 ps | +34.6 / +8.9 ps |
| Flat timing, shift setup / hold | +711.0 / +12.8 ps | +710.4 / +8.9 ps |
| Hand-off read-back against sign-off | up to 6.0 ps setup, 3.8 ps hold | equal to 0.001 ps, 24 of 24 figures |
| Top hold buffers | 3,460 | 1,985 |
| Top wire length | 471,647 um | 469,954 um |
| Mutants, band / top | 30 of 30, 18 of 20 / 28 of 30, 18 of 20 | the same; band 20 of 20 with the band bench outside a release; top survivors 13 and 98 proved equal |
| Random bench seeds passing | 194 of 200 (simulator), 187 of 200 (Verilator) | 200 of 200 and the 46 failed seeds, both simulators (finding 21, on the 1.2 testbench) |

Closed in release 1.2, each with its record:

- The bench's `random` run checks the access window after a final core
  reset (pslverr inside it, the count after it) and runs the seeds that
  failed before as fixed runs (`doc/design_review.rst`, finding 21).
- A band-level bench (`tests/tb_mxu_band.sv`) checks every band output each
  cycle and cuts a start tag or row-1 weight word with a one-edge core
  reset; it catches band survivors 90 and 94 (finding 22).
- Top survivors 13 and 98 are proved equal to the RTL from reset by the
  equivalence checker (`tools/mutant_proof.sh`, `runs/release-3.rst`,
  section 5, finding 23).
- Hand-off constraints are written per mode and corner from sign-off's
  reference registers and parasitics, and the read-back runs in OpenSTA,
  the timer of sign-off, which gives sign-off's figures to 0.001 ps. The
  layout tool's timer had read typical hold 0.707 ps low from one cell's
  output slew (`runs/release-3.rst`, section 4, findings 24 and 25,
  Integration notes, section 1.1).
- The top's route stage repairs hold without padding ends that meet the
  margin; top setup is back to +34.8 ps from +16.0 ps, above release 1.0's
  +26.1 ps (finding 26, `runs/top-10.rst`).

Open at release 1.2, each with its figure and cause:

- Top survivors 20 and 100 stay survivors, within the sign-off bars. 20
  enables input pair 1 on idle cycles, which changes only the bank's enable
  and operands that reach band 0 with their valid low. 100 drops a term of
  the weight loader's start that is never needed, since read_request is
  never high when a load can start; the equivalence checker gave no answer
  in 7 to 9 minutes (`runs/release-3.rst`, section 5).
- Flat timing runs in the layout tool's timer and reads typical hold 0.7 ps
  below sign-off (19.1 against 19.8 ps).
- A sender that does not restart after a core reset shifts every later
  segment and stops the ingress until the next core reset, because the block
  does not realign on op_tlast (Interface specification, section 9.1).
- The first ECO's hold-off starts with the load, not up to 16 cycles before
  it as its change request asks, which the DMA neighbour has yet to accept
  (Integration notes, section 8).
- Timing figures of paths through the SRAM macros rest on their typical-only
  views and are estimates.

## Targets and results

Each figure names the run that made it and the commit it was made from. The
runs are recorded in `runs/`. release-3 is the clean-clone run at commit
0bcf7df, under the release bars, and its figures equal those of the working
build's run signoff-10 of the same layout sources, and those of signoff-9
(commit 964ab95), which the bars compare them with.

| Target | Limit | Band | Top | Run, commit |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C | 943 ps, 28 ps uncertainty, 5% OCV | +52.3 ps | +34.8 ps | release-3 (0bcf7df) |
| core_clk hold, FF | 8 ps uncertainty | +11.9 ps | +8.9 ps | release-3 (0bcf7df) |
| Flat timing across the levels | as above | | func: +34.6 ps setup SS, +8.9 ps hold FF; shift: +710.4 ps setup SS, +8.9 ps hold FF | `make flat-timing` in release-3 |
| apb_clk | 10 ns | n/a | met | release-3 |
| Scan shift | 10 ns, both clocks | +4.68 ns setup | +0.71 ns setup | release-3 |
| Port budgets | op 615 ps, res 425 ps, desc 380 ps, APB 5 ns | derived, Block specification 8.4 | met (sdc, slack) | release-3 |
| Static IR drop | band 0.5%, top 2.5% of the 3% | 0.485% | 1.878% | release-3 |
| Outline | die area at most 10,612.4 and 71,259.7 um2 | 10,281.0 um2 | 68,863.9 um2 | sign-off goal die_area_um2, release-3 |
| SLVT share | at most 25% of cells | 9.4% | 7.7% | `checks/slvt.py` on the routed DEFs, release-3 |
| Band utilization | 46% (45.1% to 46.9%) | 45.9% | n/a | `checks/utilization.tcl`, release-3 |
| Aspect | band 2:1 wide, top 1:2.6 tall, within 5% | 2.02:1 | 1:2.49 | `checks/floorplan.tcl`, release-3 |
| Channels | at most 12 um | n/a | 10.66 um | `checks/floorplan.tcl`, release-3 |
| Scan chains | at most about 1,000 flip-flops | 6 of 793 | 12 of 797, APB 110 | `checks/floorplan.tcl`, release-3 |
| Scan shift simulation | every chain shifts | 6 of 6 pass | 37 of 37 pass | `checks/scan_shift.sh`, release-3 |
| Routing layers | band M1 to M6, top M1 to M7 | M2 to M6 | M2 to M7 | sign-off routing, release-3 |
| INT2 MACs per cycle | 1,024 | 1,024 | 1,024 | bench `workload` in sign-off, release-3 |
| INT8 MACs per cycle | 64 | 64 | 64 | bench `workload` in sign-off, release-3 |
| Cells | about 24,000 a band; the top's own logic planned at its first synthesis, 28,777 (mission estimate 14,000) | 22,102 | 29,542 own, 117,887 in all | sign-off figures synth_cells and all_levels_cells, release-3 |

<img src="doc/band_eco.png" alt="Changed band: the ECO cells marked in green along the read register" width="500">

The changed band of release 1.2, with the 76 cells of its first-tile read
change marked (commit 0bcf7df, `make eco-band`, marked and scaled by `make
readme-picture`).

<img src="doc/top_eco.png" alt="Changed top, west end of the strip: the ECO cells marked in green" width="500">

The west end of the changed top's strip, between band 0 above and the first
two input banks below, with the 18 cells of its weight write hold-off marked
(commit 0bcf7df, `make eco-top`, marked, cut and scaled by `make
readme-picture`).

The revision meets the same targets, as the table below gives. The frozen
table of each revision's sign-off holds the macros, pins, outline, clock tree
and placement of the frozen design, with the spares and flag flops that the
band's change takes as its only exceptions.

| Target | Limit | Band | Top | Run, commit |
|---|---|---|---|---|
| core_clk setup, SS | as above | +52.3 ps | +34.9 ps | release-3 (0bcf7df) |
| core_clk hold, FF | as above | +11.9 ps | +8.9 ps | release-3 (0bcf7df) |
| Flat timing across the levels | as above | | func: +34.7 ps setup SS, +8.9 ps hold FF; shift: +710.4 ps, +8.9 ps | `make flat-timing-eco` in release-3 |
| Static IR drop | band 0.5%, top 2.5% | 0.485% | 1.880% | release-3 |
| Cells added or moved | at most 300 a level | 76, 16 of them spares | 18 | sign-off figure eco_cells, release-3 |
| Macros, pins, grid, clock tree | frozen | unchanged | unchanged | sign-off check frozen, release-3 |
| Equivalence with the revised RTL | proved | equivalent | equivalent | `make equiv-eco` in release-3 |
| Scan shift simulation | every chain shifts | 6 of 6 pass | 37 of 37 pass | `checks/scan_shift.sh` on `build/eco`, release-3 |
| SLVT share, utilization | 25%, 45.1% to 46.9% | 9.4%, 45.9% | 7.7% | `checks/` rules on `build/eco`, release-3 |
| Revision runs with probes | pass, and fail without the change | stale_bank passes, fails without the band's change | weight_hold passes, fails without the top's change | `checks/eco_probes.sh` in CI at 0bcf7df |
| Power, typical workload | none | 36.0 mW | 231.3 mW | release-3 |

The port budgets, derates, uncertainty, drivers and loads are held to the
specification's limits by sign-off's sdc check. The static drop is analysed
with the chip's feeds on M9 at 35 um per rail, centred on the die of releases
1.1 and 1.2, each a 10 um square footprint (`signoff/top_power.toml`, Integration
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
1150 grade's lock, design and bench checks at 869 ps with a check that its
design descriptions are current (`designs/grade.py --check`), the revision's
probe runs (`checks/eco_probes.sh`, and `--selftest`, in which each run fails
on a copy that lacks its change), the band through global placement, the
equivalence of that netlist with the RTL, `signoff run --early` at both grades
on the band's placed DEF and the top's netlist, and the project's own
floorplan, utilization and SLVT rules, and closes with a line 'N passed, N
failed'.

One layout of each level serves both speed grades. `FLOW_GRADE` (1150 by
default) is the grade that synthesis and every layout stage close at, and
each stage passes it to the constraints as `GRADE`. The stages (`make
synth-band`, `place-band`, `route-band`, `repair-band`, `gds-band`,
`views-band` and the same for the top) each keep their database in
`build/LEVEL/` and are redone only when the content of their inputs changes.
The repair stage repairs the last setup and hold misses on the routed
database, on parasitics that OpenROAD extracts from the routed DEF as
sign-off does, and routes again the nets that it changed. `make
congestion-LEVEL` draws the first global route's use of each layer from its
guides (`build/LEVEL/congestion.png` and `.rpt`).

`make signoff` rebuilds both levels from the RTL to GDS, runs the full
sign-off of the band at both grades (`signoff/band.toml` at 943 ps,
`signoff/band_1150.toml` at 869 ps), checks that the top's drop analysis is
fed at the routed top's own connection points (`make check-feeds`), runs the
full sign-off of the top at both grades, then flat timing across the levels
at both grades in OpenSTA, which fails if it reads kinder than the top's
sign-off, the five worst setup and hold paths of each level at 869 ps (`make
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
`top_1150_eco.toml`) and the same own scripts on the changed databases.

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
measures the routed top's share of each band port bundle on the base folder
and fails where a band budget of either grade lies under it (Block
specification, section 8.4). `tools/mutant_proof.sh NAME` proves a mutant of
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
