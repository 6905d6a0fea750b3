=========================
lahn-mxu design review
=========================

The design review took the plan before any design work, with reviewers who had
no part in it. They worked concrete cases through the plan and reported each
fault that they could show with its failing case. Every fault was fixed in the
design, and the fixes stand in the Specification and the Interface
specification. Findings 14 and 17 to 20 came from a second reading of the
plan, finding 15 from the testbench's workload run, and finding 16 from the
test-mode run of the testbench. Findings 21 to 26 are weaknesses of the
verification, the hand-off views and the top's layout that the records of
release 1.1 listed. Findings 27 to 29 came from a reading of the plan of the
1.15 GHz speed grade, and findings 30 and 31 from its closure. Findings 32
to 36 came from a reading of the plan of the hand-off closure of release
1.3.1, and findings 37 to 41 from a reading of the plan of the metal-only
change of release 1.4. Each row says whether it is closed.

The findings are listed below with the run or check that covers each. Run
names in code type are testbench runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An INT2 layer with K = 256 and D = 128. K tile 0 writes bank B until cycle 139, and K tile 1 reads B from cycle 128, so the single-port bank needs a read and a write in each of cycles 128 to 139.
     - serious
     - A chained flag on the band commands and a 12 x 64-bit bypass buffer per band. A chained tile writes its last 12 steps into the buffer, and the next tile reads them there.
     - ``split_k`` (chained K tiles at INT2, INT4 and INT8), ``workload`` (no gap inside an output tile), band assertion of one access per bank and cycle
   * - 2
     - The latency table gave 12 cycles, but a read register at each psum macro adds one, which makes 13 with no margin against the bound.
     - moderate
     - The psum banks have no read register of their own. The column-0 read register is the only one, and the latency is counted edge by edge.
     - band assertion that each write follows its read by exactly 12 cycles
   * - 3
     - An INT8 last tile reads words 224 to 255 of a pair, one every 4 cycles from cycle T. The pair was released when the tile was issued, so the next layer writes word 236 at T + 45, before it is read at T + 48.
     - serious
     - A pair is released only after the unpacker's last read of the last tile that uses it.
     - ``stream_order`` (next layer's inputs as soon as a pair is released, precision changes between layers)
   * - 4
     - INT2 layers with K = 128 and N = 64. A lockstep drain waits for band 3, whose writes end 6 cycles after band 0's, so every tile slips 6 cycles. A skewed drain has a round trip of about 13 cycles, and an 8-beat egress buffer drains at 8/13 of the port rate.
     - serious
     - Each band drains through its own 2b-cycle command delay, the drain unit realigns the four words, and the egress buffer holds 16 beats.
     - ``workload`` (single-K-tile INT2 layers with res_tready high, no array stall and one result beat a cycle)
   * - 5
     - INT8 layers with K = 8 and res_tready low for 200 cycles from cycle 140. At cycle 256 a tile takes as its write bank the only candidate, which still holds 120 undrained words.
     - serious
     - A tile that needs a new write bank is issued only after that bank has drained.
     - ``backpressure``
   * - 6
     - op_tready is registered, so it is decided before op_tdest is seen. Inputs for a third pair sent ahead of pair 0's weights block the head and the core hangs. Weights sent first for an INT8 layer with K = 256 and N = 16 fill the 32-slot ring at beat 257, with the inputs that would free slots behind them.
     - serious
     - The sender keeps a stream order in both directions. Each segment is counted against its descriptor and ends with op_tlast.
     - ``stream_order`` (largest prefetch the order allows), ``order_break`` (stop and recovery by core reset)
   * - 7
     - A write to a core register is performed and acknowledged, and a 5-cycle core reset arrives before the APB side samples the acknowledge. The APB side misses the pulse, so the write is applied twice or the access never completes.
     - serious
     - The core side holds a ready level low from its reset until 32 cycles after the release. The APB side then ends a pending access with PSLVERR, and the core acts on a request only after seeing the request line low.
     - ``core_reset`` (pulses of 1, 2 and 5 cycles at each phase of an APB read and write)
   * - 8
     - An INT2 layer with K = 512 and N = 32 is split into two descriptors. The first leaves the sums of four output tiles in the banks, and the fourth output tile finds no free banks.
     - moderate
     - A descriptor with the last-tile flag clear covers one output tile. A descriptor that breaks a rule is refused with an error.
     - ``refused`` (a valid split-K pair and an oversize one), ``split_k``
   * - 9
     - At 10 columns an INT2 step needs 320 bits and the read-to-write latency is 14 cycles. At 6 columns the array retires 768 INT2 MACs a cycle, and a 48-bit INT8 step does not divide a word.
     - moderate
     - COLUMNS is 8. A miss against the estimates corrects the planned size and outline, not the column count.
     - first synthesis record
   * - 10
     - The macros draw 96 mW, 3.6 W/mm2 over the bank row. Scaled from a grid fed at points 50 um apart, the bank row drops about 5.9%, over the whole 3%, while the band used little of its 1.0% share.
     - serious
     - The split is 0.5% for the band and 2.5% for the top. The top is fed on M9 at 35 um per rail, each feed modelled as its footprint, with the densest straps over the bank row. The feed pitch is a requirement on the chip.
     - ``signoff run`` ir at both levels
   * - 11
     - A band has 4,000 to 4,800 flip-flops, so four chains hold up to 1,200 each, over the cap of about 1,000, and the scan pins freeze with the band's pins.
     - moderate
     - Six chains per band.
     - scan shift simulation through every chain, CI check of chain lengths
   * - 12
     - An INT2 layer with K = 256, N = 16 and M = 172 ends with 44-step tiles. Short output tiles follow faster than a 128-word fill or drain, so a first tile reads a bank still being filled and writes one still draining. Filling only D words leaves stale sums for a later layer with D = 128.
     - serious
     - Every fill covers 128 words, and a bank only read as zero is not filled again. A role change reaches the write side 12 cycles after the read side. A first tile waits for its zero bank's fill and its write bank's drain in every band.
     - ``short_tiles`` (a short last tile followed by D = 128 on the same banks), band assertion that no bank is read as zero while it fills
   * - 13
     - Without input reuse (N = 8, or K above 256) an INT2 tile needs 136 ingress beats per 128 cycles, so the array streams at most 94% of the time.
     - moderate
     - The ingress budget and the reuse condition are stated. Throughput is measured over streaming tiles, and each layer's sustained rate is reported with its limit.
     - ``workload`` (a layer with reused inputs and one without)
   * - 14
     - Descriptor 1 leaves its sums in bank B with D = 128 and an unchained last tile, and descriptor 2, already queued, continues them. Step 127 is read at edge 127 and written at edge 139. If the next tile may start 12 cycles after the last step, it reads word 0 of B at edge 139 too, and the single-port bank loses one access.
     - serious
     - A continuation after an unchained last tile reads the bank no earlier than 13 cycles (L + 1) after the last step's read.
     - ``split_k`` (continuing descriptor queued early, starting at the minimum spacing), band bank assertions
   * - 15
     - An INT4 layer with M = 128, three K tiles and three output tiles, after a single-K layer. First tiles of the single-K layer write ZERO banks when no bank is FREE, and a drained bank is never filled, so one ZERO bank is left. Each multi-K output tile then waits for its last read bank's fill, a period of 517 cycles against 384. Single-K output tiles also start 5 cycles late, because the planner judged a first tile from the bank roles of the cycle before its decision, 6 cycles before the command.
     - moderate
     - While two banks are FREE the lowest one is zero-filled, except when a first tile starts. The planner's copy of the role logic judges a first tile 6 cycles ahead, counting the zero banks that a last read or a fill gives back by then.
     - ``workload`` (multi-K layers after single-K layers, single-K layers at one result beat a cycle), assertion that a first tile finds a ZERO bank and a distinct FREE or ZERO bank
   * - 16
     - With test_mode at 1 a core reset pulse that covers a single core_clk edge resets the egress port registers but not yet the drain and the bands, which take the reset one cycle later. A stale result beat then leaves ahead of the next layer's results, and every later beat is shifted by one.
     - moderate
     - The Interface specification requires a core reset in test mode to cover at least two core_clk edges, which the synchronizer already guarantees in functional mode. The RTL is unchanged.
     - ``test_mode`` (resets of two and three edges, results checked)
   * - 17
     - Sums that no descriptor continues. One-tile descriptors with FIRST = 1 and LAST = 0 arrive three in a row, each holding banks for a continuation, then a valid continuation, then the same again ended by a core reset. If each opener held its banks, the fourth output tile would find none free and the core would hang.
     - serious
     - Already handled by the refusal rules (Interface specification, section 3.2). Only the first opener is accepted. The next two are refused (ERROR.REFUSED, REFUSED_COUNT up by 2) and their segments discarded, the continuation's results hold the first opener's sums plus its own, and a core reset frees the banks held by an opener with no continuation.
     - ``refused`` (three openers and a continuation twice, the second round ended by a core reset, then a FIRST = 0 descriptor refused and a split-K pair on the freed banks)
   * - 18
     - Leftover operand beats after a core reset alone. The sender does not restart, and offers the rest of the interrupted segment after the release, ahead of the next descriptor's segment.
     - moderate
     - Still open and listed. The restart is the sender's rule, and the outcome of a breach is now specified (Interface specification, section 9.1): nothing is refused, the next descriptor counts the leftover beats as its own and sets ERROR.TLAST, every later segment is shifted and its results computed from shifted beats, and the ingress stops with op_tready low until a core reset. The block does not realign on op_tlast.
     - ``core_reset`` (leftover beats of an interrupted segment, then two descriptors, with ERROR, STATUS, the results and the stop checked exactly)
   * - 19
     - A core reset alone, asserted while the neighbours run. op_tready, desc_ready and res_tvalid fell with core_rst_n at any point of the cycle. A neighbour's core_clk register that samples op_tready can go metastable, or two of its registers can disagree about whether a beat was sent. The port budgets start from a clock edge and do not cover this path, and zero-delay simulation shows a clean fall.
     - serious
     - Fixed in the RTL for release 1.0. The reset synchronizers assert on the second edge of their clock after the pin falls, so the outputs fall on a path from a register, timed against their budgets. Both pins low together stay an asynchronous power-up reset. A chip rule that asserts a core reset alone from a core_clk register was timed first and missed op_tready's 615 ps budget by 3.7 ps with no delay outside the block.
     - ``core_reset`` (outputs low exactly from the second edge after the pin falls, at four phases of the cycle, and changing only on clock edges), sign-off slack on the output budgets in release-1, run reset-path-1
   * - 20
     - Band port budgets. A band port group without a budget in the band's own sign-off lets the band close with an input or output path that leaves the top's channel no time, which only flat timing would show.
     - moderate
     - Already handled. Block specification, section 8.4, budgets every band port group (column buses 470 ps, control 550 ps, core_rst 600 ps, sums 700 ps, scan 470 ps, 5 ns in shift mode), and the band's sign-off configuration holds each one.
     - sign-off sdc and slack checks of the band and band-eco runs in release-1, flat timing of the top
   * - 21
     - The testbench's random run read DONE_COUNT right after a final core reset, inside the window in which core-side accesses end with apb_pslverr (Interface specification, section 9.1). It failed at 16 of 221 seeds in the simulator and 32 in Verilator, and did not check the window at all.
     - moderate
     - The bench reads DONE_COUNT at once after the release (must end with apb_pslverr), again within 24 core cycles (either legal outcome) and after the window (must return the model's count), with the bounds of the Block specification, section 7.2. The design is unchanged.
     - ``random +seed=1``, ``random +seeds=`` (twelve seeds that failed before, seven with a final reset in each simulator); seeds 1 to 200 and the 46 failing seeds pass in both simulators
   * - 22
     - Band mutants 90 and 94 (no reset on one PE's wt_here_q or act_start_q) survived, because no top-level run shows them: the top reloads every weight before a tile, and a stray start tag climbs a column with valid low.
     - minor
     - A band-level bench checks every band output in every cycle against a reference that it computes, and cuts a start tag or a row-1 weight word with a core reset one edge long. It is an extra bench of the band's sign-off, which counts it outside a release only.
     - band bench ``reset_in_flight`` (catches both), ``tiles``; band mutants 30 of 30 and 20 of 20 with it, 30 of 30 and 18 of 20 at a release
   * - 23
     - Top mutants 13 (drain_step without reset), 20 (input pair 1 enabled while idle), 98 (one PE's act_valid_q without reset) and 100 (weight load start while a load is in flight) survive the bench.
     - minor
     - The design is unchanged. 13 and 98 are proved equal to the RTL from reset: 13 on the core control unit (reset synchronizer, planner, weight loader and drain, connected as in the top, every other driver free), 98 in two parts, band 0's operand valid low whenever the band's reset register is high, and the mutated PE behind that register under that rule. 20 and 100 stay open. 20 differs at the bank's enable pin and in operands that reach band 0 with their valid low, which no port or stated register shows. 100 gave no answer in 7 to 9 minutes at the top and on the control unit; by reading the RTL, read_request is never high when a load can start.
     - ``tools/mutant_proof.sh`` 13-unit, 98-valid-env and 98-pe (EQUIVALENT, exit 0), 15-unit (a mutant that the bench kills: NOT-EQUIVALENT, exit 1); top mutants in the release run (release-3)
   * - 24
     - The hand-off constraints counted every port delay from one reference register picked at the slow corner on the flow's extraction, so the integrator read port setup up to 6.0 ps better and hold up to 3.8 ps worse than sign-off.
     - moderate
     - One constraints file per mode and corner, each on sign-off's parasitics with sign-off's reference register of that corner, and sign-off's parasitics in the folder (Integration notes, section 1.1).
     - ``make handoff``: the read-back of each mode and corner must equal the top's sign-off within 0.5 ps, base and revision. The read-back runs in OpenSTA, since the layout tool's timer read typical hold 0.707 ps low from one cell's output slew; all 24 figures then equal sign-off to 0.001 ps (release-3)
   * - 25
     - Flat timing counted the top's output budgets from a register of either level, and its worst path (+12.9 ps, reset synchronizer to op_tready) counted from a band register that shares only the clock port with the launch.
     - minor
     - Flat timing reads the hand-off constraints of each corner, whose references are the top's sign-off picks, on sign-off's parasitics of both levels, one corner a session.
     - ``make flat-timing`` and ``flat-timing-eco`` in the release run
   * - 26
     - The top lost 10.1 ps of setup in release 1.1. Its route stage's hold repairs also padded ends that met the margin: after the band trunk change the routed repair added 499 buffers to ends at 7.2 ps or more, 83 of them on op_tdata paths, and the global-route repair put four buffers into a cycle counter's carry path.
     - moderate
     - The top's route stage lifts only the ends that miss the hold margin and pads none (``hold_padding 0``). The band keeps its setting and its layout.
     - top-route-10 (run record top-10) and the top's sign-off in the release run
   * - 27
     - On one layout the band must keep 0.5% of drop at 1.06 GHz, and its power grows by at most 943/869 = 1.087 at 1.15 GHz, so it reads at most 0.543% there. The planned band share of 0.6% at the grade could never be used, and cut the top's to 2.4%.
     - serious
     - The grade's shares are 0.55% for the band and 2.45% for the top. The 1.06 GHz band limit binds the shared layout, so every closure step that adds power is held to it. The top's analysis at the grade takes the bands' power from the band's own run at 869 ps (``signoff/top_1150.toml``).
     - Sign-off's static drop of band and top at both grades, base and revision, in the release run (release-4), and the band's drop at 943 ps after each closure step (run records grade-1 and grade-5)
   * - 28
     - The band's own port budgets were left at their 943 ps values. The ``sum_`` outputs' 700 ps would leave the band 869 - 28 - 700 = 141 ps at the grade, and scaling the budgets by the neighbours' share would take time from the top's wires, which do not get faster with the clock.
     - serious
     - The budgets at 869 ps are the routed top's measured share of each bundle, 10 ps added, and the rest of the period less the uncertainty goes to the band (Block specification, section 8.4). ``sum_`` gets 604 ps and the band 237 ps.
     - The band_1150 sign-off with the derived budgets, flat timing at the grade in both modes, and ``make bundles``, which fails where a budget of either grade lies under the routed top's share. On release 1.3's top band 0's col_in took 537 ps, over its 449 ps budget, while the paths met whole (release-4, section 4). Closed in release 1.3.1, whose top's layout is held to the budgets and takes 338 ps (release-5, section 4)
   * - 29
     - The plan gave 302, 477 and 518 ps left inside the block at 869 ps for the op\_, res\_ and desc\_ ports, without the 28 ps setup uncertainty, and lost 26 ps on every port. Keeping each neighbour's share loses 26, 41 and 45 ps, and a desc\_ path at +42 ps at 943 ps would miss by 3 ps.
     - moderate
     - 274, 449 and 490 ps are left inside at 869 ps against 300, 490 and 535 ps at 943 ps, and the egress and descriptor port paths join the closure list (Integration notes, section 2).
     - The top_1150 sign-off's port budget and slack checks, and the worst paths per interface at 869 ps in the release record (release-4)
   * - 30
     - The layout tool's extraction gives vias no resistance. At 869 ps it read the top's worst setup and hold 3 to 10 ps above sign-off's, so a top that the flow closed at +2.3 ps missed sign-off by 0.5 ps (grade-4).
     - moderate
     - Routed stages are extracted in OpenROAD from their DEF with the kit's cut resistances, and the layout tool's repair, reports and the band's timing views read that SPEF. A repair stage on the routed database closes the last misses on it.
     - The top's final report against its sign-off at 869 ps: +12.4 against +12.3 ps setup and +15.0 against +15.0 ps hold (grade-5)
   * - 31
     - The band's scan ports kept the column budget of 470 ps in functional mode, where the scan inputs' setup check stays, but the top's 250 ps port budget and its wires up the west channel take 639 ps to band 3's scan_in and 507 ps from its scan_out.
     - minor
     - The scan ports take 650 and 518 ps at both grades. The band used at most 163 and 282 ps of its side, so no layout changed for it.
     - ``make bundles`` on the release hand-off, and the band's sign-off at both grades
   * - 32
     - A change of the band's budgets or views rebuilds both levels, because the band's functional constraints feed its synthesis, every layout stage and its views, and the top's flow reads those views. Release 1.3's band was rebuilt on budgets derived from release 1.2's top, and the top rebuilt on its views took 537 ps of col_in instead of 439 ps, so figures carried from the replaced layouts would not hold.
     - serious
     - Release 1.3.1 is a re-closure of both levels and both revisions, and every figure is measured again. A budget stands only when ``make bundles`` passes on the rebuilt top.
     - The eight sign-off runs of the rebuilt layouts (signoff-12, release-5) and ``make bundles`` on both hand-off folders in the release run
   * - 33
     - Writing the band's slow view at one top's loads is circular, because the top is placed and repaired on that view and every new view gives new loads. A view change of up to 1 ps could make sign-off kinder than flat timing at the typical or fast corner, where 20 of the 24 read-back figures equalled flat timing to 0.001 ps.
     - serious
     - Dense tables were written and measured against the band timed alone: they meet 0.1 ps on the checks and on loads up to 4 fF, but the lumped port load of any view reads the band's early output arcs up to 1.2 ps slower than flat timing, which the model's own 0.55 ps writing error had partly offset, so dense tables made sign-off kinder and were not taken. The top's layout instead holds every band output to its minimum budget, which keeps its worst hold paths off those arcs. Open: the views miss the 0.1 ps aim above 4 fF.
     - ``make views-band-error`` and the run record views-1, and the hand-off read-back of both folders at both grades, modes and corners, every figure equal to sign-off to 0.001 ps (handoff-13, release-5)
   * - 34
     - ``make bundles`` ran once, on the base folder at 869 ps in functional mode at the slow corner. The revised top is an ECO on the routed database that may add or move up to 300 cells, with its spares in the strip that holds the skew and load registers, and it ships unmeasured.
     - serious
     - The bundle sessions run on both folders at both grades and modes, and ``make signoff`` runs them on the routed build after each top's sign-off, the revision's included.
     - ``make bundles-base`` and ``make bundles-revision`` inside ``make signoff`` (signoff-12, release-5), and ``make bundles`` on both hand-off folders
   * - 35
     - In shift mode the band gave its scan ports 5,000 ps, as the top gives its own, while the top's wires add to band 3's scan_in and after its scan_out, so no top could meet both splits. In functional mode ctl at 943 ps kept only 7 ps over its 543 ps share.
     - moderate
     - The band's shift budgets of its scan ports are the top's 5,000 ps port budget plus the measured wire, 10 ps added, and the top's layout stages hold every functional bundle to its budget at both grades, so that ctl keeps its margin.
     - The band's shift sign-off on the derived scan budgets and ``make bundles`` in shift mode at both grades on both folders (release-5)
   * - 36
     - The band's col_in minimum budget of 0 ps assumes that no data reaches its pins before the band's mean clock arrival, and the band's worst hold is on those pins, but ``make bundles`` measured only the latest arrival at the slow corner.
     - moderate
     - The bundle sessions also read the earliest arrival at the fast corner against every minimum budget, outputs included. On release 1.3's top this found the sums 17.6 ps short: the top's hold on the sum paths relied on the band's clock-to-output. The top's layout stages now hold the minimum budgets as well.
     - ``make bundles`` at the fast corner on both folders (release-5), and the session on release 1.3's top (run record split-1)
   * - 37
     - The functional ECOs' route destroys the touched nets' wires and runs the detailed router over the whole database, which moves neighbouring wires and clock trunks and places the fill again, so a frozen table that holds the base layers and untouched routing layers fails, and a lower top layer on a routed database stops at old guides.
     - serious
     - ECO 3 holds every other net as special wiring with its own shapes, routes only the changed nets on M2 to M4, and splices their wiring into the patched DEF with the fill kept. The splice fails if any other net differs from the first revision's.
     - The frozen check of top-eco3 and top_1150-eco3 (base layers, clock tree, V4 to the pad layer held; nets_rerouted 37, the changed nets) in signoff-13, and the run record eco3-1
   * - 38
     - The ECO edit procedures rename each spare that they take and remove a tie cell once none of its spares is left, which is a change of the base layers.
     - moderate
     - Spares keep their names and no tie cell is removed. The spare flop takes the name that the revised RTL's synthesis gives its register, since the equivalence proof gives no answer without it, and that rename is the frozen table's one exception, with its reason.
     - The frozen check of both configurations with its except list, and the edit's own check that no instance is added, removed, moved or resized (eco3-1)
   * - 39
     - The kept weight_hold run never writes CTRL, and with a reset value of 0 its bound on the loads fails under base behaviour, while the bench has its twelve runs.
     - moderate
     - The weight_hold run writes the bit to 1 before its first beat, and the new cases go into existing runs. The Interface specification and the Integration notes state that the part runs as the base design after every reset until the bit is written.
     - The revision's bench in the top-eco3 sign-off, and the probe runs at both settings with their self-test (``checks/eco_probes.sh``)
   * - 40
     - A core reset alone passes two clocked stages, so a pulse on core_rst_n with core_clk stopped never clears a bit that a gate on its D input resets.
     - moderate
     - The plan states that a core reset alone clears the bit at the second core_clk edge and the power-up reset at the first edge after the clock starts.
     - ``core_reset`` and the power-up reset in ``weight_hold``, and the four-state reset simulation on the revision's sources (signoff-13)
   * - 41
     - Software that sets the bit and later writes CTRL = 0x1 to clear the counters turns the hold-off off silently.
     - moderate
     - The Interface specification states that every CTRL write carries WEIGHT_HOLD, so software reads CTRL, sets bit 0 and writes the value back.
     - The counter clear with the bit set in ``refused``, which also checks that a plain write of 0x1 clears it
