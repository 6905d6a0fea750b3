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

The routed top, with the four band abstracts above the bank row (commit
fb20300, `make gds-top`, scaled by `make readme-picture`).

<img src="doc/band_layout.png" alt="Routed band: PE columns between the west and east psum banks" width="400">

The routed band, with its mirrored west banks and its east banks at the edges
and the PE columns between them (commit cb49e97, unchanged since, `make
gds-band`, scaled by `make readme-picture`).

## Status

Release 1.0 is commit fb20300. On a clean clone of that commit, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both levels and both revisions to GDS and
gave SIGNOFF PASS under the release bars for band, top, band-eco and top-eco,
with every own script passing (release-1 in `runs/`, 90 minutes). Nothing
stands on a pending list. CI passed at that commit, on a clean clone with an
empty HOME (16 passed, 0 failed).

Release 1.0 closes the second review of the plan (Design review, findings 17
to 20), completes the hand-off views (Integration notes, section 1.1),
narrows the utilization and aspect rules to derived windows, and records the
worst paths of each level (`runs/release-1.rst`). The reset synchronizers
were changed after RTL freeze (commit cb49e97), for a reason from that
review: a reset of one domain alone is now asserted on a clock edge, so the
handshake outputs never fall between edges (Block specification, section
7.2). The top was laid out again, and the band is unchanged.

Open at release 1.0, each with its figure and cause:

- The top's own logic is 29,911 cells against the plan's 14,000, because the
  16-entry egress buffer (4,128 flip-flops), the port registers and the
  banks' read registers were not in the estimate (`runs/synthesis-1.rst`).
- The band's utilization is 44.3%, inside the derived window of 43.9% to
  47.9% but 1.7 points under the 46% target, because its growth from the
  scan netlist came out near 11% against the 15% planned, so the outline is
  about 3% larger than the logic needs (Block specification, section 8.2).
- A sender that does not restart after a core reset shifts every later
  segment and stops the ingress until the next core reset, because the block
  does not realign on op_tlast (Interface specification, section 9.1).
- The first ECO's hold-off starts with the load, not up to 16 cycles before
  it as its change request asks, which the DMA neighbour has yet to accept
  (Integration notes, section 8).
- Four mutants survive the bench (13, 20, 98 and 100 of the draw), within the
  bars (28 of 30, 18 of 20). Three sit behind conditions that the reset
  already clears, and one adds an idle SRAM read whose data no output uses.
  Each was simulated beside the design in every run and eight more random
  seeds with no output difference, in a scratch build that is not part of
  the repository, so no test was added.
- Timing figures of paths through the SRAM macros rest on their typical-only
  views and are estimates.

## Targets and results

Each figure names the run that made it and the commit it was made from. The
runs are recorded in `runs/`. release-1 is the clean-clone run at commit
fb20300. Its databases equal those of band-signoff-7 to top-eco-signoff-2
(commit cac8b6d, the same layout sources) byte for byte, and so do its
figures.

| Target | Limit | Band | Top | Run, commit |
|---|---|---|---|---|
| core_clk setup, SS 0.63 V 100 C | 943 ps, 28 ps uncertainty, 5% OCV | +44.5 ps | +26.1 ps | release-1 (fb20300) |
| core_clk hold, FF | 8 ps uncertainty | +12.9 ps | +11.8 ps | release-1 (fb20300) |
| Flat timing across the levels | as above | | func: +37.3 ps setup SS, +12.0 ps hold FF; shift: +689.0 ps setup SS, +12.0 ps hold FF | `make flat-timing` in release-1 |
| apb_clk | 10 ns | n/a | met | release-1 |
| Scan shift | 10 ns, both clocks | +4.66 ns setup | +0.69 ns setup | release-1 |
| Port budgets | op 615 ps, res 425 ps, desc 380 ps, APB 5 ns | derived, Block specification 8.4 | met (sdc, slack) | release-1 |
| Static IR drop | band 0.5%, top 2.5% of the 3% | 0.48% | 1.79% | release-1 |
| Outline | die area at most 10,612.4 and 71,259.7 um2 | 10,612.4 um2 | 71,259.7 um2 | sign-off goal die_area_um2, release-1 |
| SLVT share | at most 25% of cells | 9.0% | 7.3% | `checks/slvt.py` on the routed DEFs, release-1 |
| Band utilization | 46% (43.9% to 47.9%) | 44.3%, growth near 11% against 15% planned | n/a | `checks/utilization.tcl`, release-1 |
| Aspect | band 2:1 wide, top 1:2.6 tall, within 5% | 1.97:1 | 1:2.51 | `checks/floorplan.tcl`, release-1 |
| Channels | at most 12 um | n/a | 11.04 um | `checks/floorplan.tcl`, release-1 |
| Scan chains | at most about 1,000 flip-flops | 6 of 793 | 12 of 797, APB 110 | `checks/floorplan.tcl`, release-1 |
| Scan shift simulation | every chain shifts | 6 of 6 pass | 37 of 37 pass | `checks/scan_shift.sh`, release-1 |
| Routing layers | band M1 to M6, top M1 to M7 | M2 to M6 | M2 to M7 | sign-off routing, release-1 |
| INT2 MACs per cycle | 1,024 | 1,024 | 1,024 | bench `workload` in sign-off, release-1 |
| INT8 MACs per cycle | 64 | 64 | 64 | bench `workload` in sign-off, release-1 |
| Cells | about 24,000 a band, 14,000 top | 22,102 | 29,911 own (miss, see Status), 118,281 in all | sign-off figures synth_cells and all_levels_cells, release-1 |

<img src="doc/band_eco.png" alt="Changed band: the ECO cells marked in green along the read register" width="500">

The changed band, with the 76 cells of its first-tile read change marked
(commit 9b5c666, unchanged since, `make eco-band`, marked and scaled by `make
readme-picture`).

The revision meets the same targets, as the table below gives. The frozen
table of each revision's sign-off holds the macros, pins, outline, clock tree
and placement of the frozen design, with the spares and flag flops that the
band's change takes as its only exceptions.

| Target | Limit | Band | Top | Run, commit |
|---|---|---|---|---|
| core_clk setup, SS | as above | +44.5 ps | +26.1 ps | release-1 (fb20300) |
| core_clk hold, FF | as above | +13.4 ps | +11.8 ps | release-1 (fb20300) |
| Flat timing across the levels | as above | | func: +37.3 ps setup SS, +12.0 ps hold FF; shift: +689.0 ps, +12.0 ps | `make flat-timing-eco` in release-1 |
| Static IR drop | band 0.5%, top 2.5% | 0.48% | 1.79% | release-1 |
| Cells added or moved | at most 300 a level | 76, 16 of them spares | 17 | sign-off figure eco_cells, release-1 |
| Macros, pins, grid, clock tree | frozen | unchanged | unchanged | sign-off check frozen, release-1 |
| Equivalence with the revised RTL | proved | equivalent | equivalent | `make equiv-eco` in release-1 |
| Scan shift simulation | every chain shifts | 6 of 6 pass | 37 of 37 pass | `checks/scan_shift.sh` on `build/eco`, release-1 |
| SLVT share, utilization | 25%, 43.9% to 47.9% | 9.0%, 44.3% | 7.3% | `checks/` rules on `build/eco`, release-1 |
| Revision runs with probes | pass, and fail without the change | stale_bank passes, fails without the band's change | weight_hold passes, fails without the top's change | `checks/eco_probes.sh` in CI at fb20300 |
| Power, typical workload | none | 36.0 mW | 231.3 mW | release-1 |

The port budgets, derates, uncertainty, drivers and loads are held to the
specification's limits by sign-off's sdc check. The static drop is analysed
with the chip's feeds of the plan, on M9 at 35 um per rail, each a 10 um
square footprint (`signoff/top_power.toml`, Integration notes, section 5). Paths that touch the SRAM macros rest on
their typical-only timing views, so those figures are estimates.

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
sign-off of the band and then of the top, then flat timing across the levels,
the five worst setup and hold paths of each level (`make worst-paths`) and
the own rules on the routed DEFs, then two more own scripts:
`checks/scan_shift.sh`, which shifts a pattern through every chain of the
routed netlists (it passes on the band's 6 chains and the top's 37, and fails
on a chain broken with `--break N`), and `tools/four_state.sh`, a four-state
simulation that checks no control output is unknown after either reset (it
passes, and fails with `--break`). The stages (`make synth-band`,
`place-band`, `route-band`, `gds-band`, `views-band` and the same for the top)
each keep their database in `build/LEVEL/` and are redone only when the
content of their inputs changes. Each sign-off run writes its figures to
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
