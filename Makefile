# ----------------------------------------------------------------------------
# Makefile : synthesis and layout of the band and the top
# ----------------------------------------------------------------------------
# Each stage reads the previous stage's database and writes its own under
# build/<level>/. A stage is redone only when the content of one of its
# inputs changes: every stage depends on a stamp that holds the hashes of
# its inputs and is rewritten only when they differ.

include tools/tools.mk

THREADS   ?= 6
SIGNOFF_FLAGS ?= --record
BUILD     := build
FLOW_HOME ?= /opt/orfs/flow
ASAP7     := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

# One layout serves both speed grades, 1060 (943 ps) and 1150 (869 ps). It
# is synthesized and closed at the faster one. The grade file changes only
# with the grade, so the stamps below redo the stages when it does.
FLOW_GRADE ?= 1150
GRADES     := 1060 1150
grade_file := $(BUILD)/flow_grade
$(shell mkdir -p $(BUILD) && { echo $(FLOW_GRADE) | cmp -s - $(grade_file) || echo $(FLOW_GRADE) > $(grade_file); })

.PHONY: all FORCE readme-picture
.PHONY: synth-band floorplan-band gpl-band place-band cts-band route-band repair-band gds-band views-band equiv-band early-band congestion-band
.PHONY: synth-top floorplan-top gpl-top place-top cts-top route-top repair-top gds-top early-top congestion-top
.PHONY: signoff signoff-band signoff-top

all: gds-top

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
band_module := mxu_band
band_rtl    := rtl/mxu_pkg.sv rtl/mxu_band.sv
band_libs   := $(ASAP7)/lib/NLDM/fakeram7_128x64.lib
band_boxes  := none
band_macros := fakeram7_128x64
band_lefs   :=
band_blocks :=

top_module  := lahn_mxu
top_rtl     := rtl/mxu_pkg.sv rtl/lahn_mxu.sv
top_libs    := $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(BUILD)/band/mxu_band_slow.lib
top_boxes   := mxu_band
top_macros  := fakeram_256x128
top_lefs    := $(BUILD)/band/mxu_band.lef
top_blocks  := $(BUILD)/band/mxu_band.lef $(BUILD)/band/mxu_band_slow.lib

# The top's layout stages read the band's views held to its port budgets.
band_budget_views :=
top_budget_views  := $(foreach corner,slow fast,$(BUILD)/band/mxu_band_$(corner)_budget.lib)

# The top's trunk to the band clock pins allows for the band's insertion delay.
band_clock_inputs :=
top_clock_inputs  := $(foreach corner,slow fast,$(BUILD)/band/mxu_band_$(corner)_clock.rpt)

# Layouts merged into the GDS, a block's ahead of the kit's cells
band_layouts :=
top_layouts  := $(BUILD)/band/final.gds

flow_common := flow/lib/setup.tcl flow/lib/procs.tcl
kit_lefs    := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
kit_layouts := $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Hash stamp: rewritten only when the hashes of its prerequisites change
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage with its log and time in the level's folder: $(call timed,level,stage,command)
define timed
	@mkdir -p $(BUILD)/$(1)
	@start=$$(date +%s); $(3) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }; \
	  echo "$(1) $(2) $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(1)/$(2).seconds
endef

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
define level_rules
$(1)_dir   := $(BUILD)/$(1)
$(1)_env   := FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) THREADS=$(THREADS) GRADE=$(FLOW_GRADE)

# Synthesis
$(BUILD)/$(1)/synth.stamp: $$(sort $(wildcard rtl/*.sv) $$($(1)_rtl)) $(SYNTH_SCRIPT) constraints/$(1)_func.sdc \
    $(grade_file) $$($(1)_libs) FORCE
	$$(stamp)
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	$$(call timed,$(1),synth,SYNTH_TOP=$$($(1)_module) SYNTH_RTL="$$($(1)_rtl)" SYNTH_LIBRARY=rtl \
	  SYNTH_SDC=constraints/$(1)_func.sdc SYNTH_OUT=$(BUILD)/$(1) SYNTH_VIEWS="$$($(1)_libs)" \
	  SYNTH_BLACKBOXES="$$($(1)_boxes)" THREADS=$(THREADS) GRADE=$(FLOW_GRADE) $(SYNTHESIS) $(SYNTH_SCRIPT))
	@$(LOG_CHECK) $(BUILD)/$(1)/synth.log

# Floorplan, scan swap
$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth.v $(flow_common) flow/lib/floorplan.tcl flow/lib/scan.tcl \
    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1)_func.sdc $(grade_file) $$($(1)_blocks) FORCE
	$$(stamp)
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call timed,$(1),floorplan,$$($(1)_env) $(LAYOUT) flow/lib/floorplan.tcl)
	@$(LOG_CHECK) $(BUILD)/$(1)/floorplan.log

# Global placement, scan stitch, gate
$(BUILD)/$(1)/gpl.stamp: $(BUILD)/$(1)/floorplan.odb $(flow_common) flow/lib/gpl.tcl flow/lib/scan.tcl \
    flow/lib/checks.tcl flow/$(1)/setup.tcl constraints/$(1)_func.sdc $(grade_file) $$($(1)_budget_views) FORCE
	$$(stamp)
$(BUILD)/$(1)/gpl.odb: $(BUILD)/$(1)/gpl.stamp
	$$(call timed,$(1),gpl,$$($(1)_env) $(LAYOUT) flow/lib/gpl.tcl)
	@$(LOG_CHECK) $(BUILD)/$(1)/gpl.log

# Spares, repair, detailed placement
$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/gpl.odb $(flow_common) flow/lib/place.tcl flow/lib/spares.tcl \
    flow/$(1)/setup.tcl constraints/$(1)_func.sdc $(grade_file) $$($(1)_budget_views) FORCE
	$$(stamp)
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.stamp
	$$(call timed,$(1),place,$$($(1)_env) $(LAYOUT) flow/lib/place.tcl)
	@$(LOG_CHECK) $(BUILD)/$(1)/place.log

# Clock trees, repair at the slow and fast corners
$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/place.odb $(flow_common) flow/lib/cts.tcl flow/lib/clocks.tcl \
    flow/lib/checks.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)_func.sdc $(grade_file) \
    tools/tools.mk $$($(1)_clock_inputs) $$($(1)_budget_views) FORCE
	$$(stamp)
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.stamp
	$$(call timed,$(1),cts,$$($(1)_env) $(LAYOUT) flow/lib/cts.tcl)
	@$(LOG_CHECK) $(BUILD)/$(1)/cts.log

# Global and detailed routing, fill
$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/cts.odb $(flow_common) flow/lib/route.tcl flow/lib/clocks.tcl \
    flow/$(1)/setup.tcl flow/$(1)/route.tcl constraints/$(1)_func.sdc $(grade_file) tools/tools.mk \
    $$($(1)_budget_views) FORCE
	$$(stamp)
$(BUILD)/$(1)/routed.odb: $(BUILD)/$(1)/route.stamp
	$$(call timed,$(1),route,$$($(1)_env) $(LAYOUT) flow/lib/route.tcl)
	@$(LOG_CHECK) $(BUILD)/$(1)/route.log

# Parasitics of the routed wires, extracted as sign-off extracts them
$(BUILD)/$(1)/routed.spef: $(BUILD)/$(1)/routed.odb flow/lib/procs.tcl flow/lib/extract.tcl
	$$(call timed,$(1),extract_routed,$$($(1)_env) EXTRACT_STAGE=routed $(EXTRACTION) flow/lib/extract.tcl)

# Timing repair on those parasitics, rerouting what it changes, then the
# final database's parasitics and reports
$(BUILD)/$(1)/repair.stamp: $(BUILD)/$(1)/routed.odb $(BUILD)/$(1)/routed.spef $(flow_common) flow/lib/repair.tcl \
    flow/lib/report.tcl flow/lib/extract.tcl flow/lib/clocks.tcl flow/$(1)/setup.tcl flow/$(1)/route.tcl \
    constraints/$(1)_func.sdc $(grade_file) tools/tools.mk $$($(1)_budget_views) FORCE
	$$(stamp)
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/repair.stamp
	$$(call timed,$(1),repair,$$($(1)_env) $(LAYOUT) flow/lib/repair.tcl)
	@$(LOG_CHECK) $(BUILD)/$(1)/repair.log
	$$(call timed,$(1),extract_final,$$($(1)_env) EXTRACT_STAGE=final $(EXTRACTION) flow/lib/extract.tcl)
	$$(call timed,$(1),report,$$($(1)_env) $(LAYOUT) flow/lib/report.tcl)
	@$(LOG_CHECK) $(BUILD)/$(1)/report.log

# GDS with the cells as instances
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/lib/gds.py $$($(1)_layouts)
	$$(call timed,$(1),gds,klayout -zz -r flow/lib/gds.py -rd lyt=$(ASAP7)/KLayout/asap7.lyt \
	  -rd def=$(BUILD)/$(1)/final.def -rd out=$$@ \
	  -rd lefs="$(kit_lefs) $$(foreach master,$$($(1)_macros),$(ASAP7)/lef/$$(master).lef) $$($(1)_lefs)" \
	  -rd layouts="$$($(1)_layouts) $(kit_layouts)")

# Congestion map of the first global route over M3 to M7, from its guides
$(BUILD)/$(1)/congestion.png: $(BUILD)/$(1)/final.odb flow/lib/congestion.py
	python3 flow/lib/congestion.py --guide $(BUILD)/$(1)/route.guide --def $(BUILD)/$(1)/final.def \
	  --layers M3 M4 M5 M6 $$(if $$(filter top,$(1)),M7) --scale $$(if $$(filter top,$(1)),1,2) \
	  --png $$@ --report $(BUILD)/$(1)/congestion.rpt

# Pictures of the placed and routed level
$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.odb flow/lib/picture.tcl
	$$(call timed,$(1),picture_$$*,$$($(1)_env) FLOW_STAGE=$$* QT_QPA_PLATFORM=offscreen $(PICTURE) flow/lib/picture.tcl)

synth-$(1):     $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
gpl-$(1):       $(BUILD)/$(1)/gpl.odb
place-$(1):     $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.png
cts-$(1):       $(BUILD)/$(1)/cts.odb
route-$(1):     $(BUILD)/$(1)/routed.odb
repair-$(1):    $(BUILD)/$(1)/final.odb
gds-$(1):       $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png
congestion-$(1): $(BUILD)/$(1)/congestion.png

# Full sign-off of the level, one run at a time
signoff-$(1): gds-$(1)
	signoff run signoff/$(1).toml --record

# Early sign-off on the placed DEF
early-$(1): $(BUILD)/$(1)/place.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place.def
endef

$(eval $(call level_rules,band))
$(eval $(call level_rules,top))

# ----------------------------------------------------------------------------
# Band views for the top
# ----------------------------------------------------------------------------
# Abstract LEF and one Liberty model per corner, each in its own session,
# from the routed band. Each corner's session also reports the band's
# insertion delay, which the top's trunk allows for.
band_views := $(BUILD)/band/mxu_band.lef \
              $(foreach corner,slow typical fast,$(BUILD)/band/mxu_band_$(corner).lib)

$(BUILD)/band/views.stamp: $(BUILD)/band/final.odb $(flow_common) flow/lib/views.tcl flow/lib/clocks.tcl \
    constraints/band_func.sdc $(grade_file) FORCE
	$(stamp)
$(BUILD)/band/mxu_band.lef: $(BUILD)/band/views.stamp
	$(call timed,band,views_lef,$(band_env) VIEW_CORNER=lef $(LAYOUT) flow/lib/views.tcl)
$(BUILD)/band/mxu_band_%.lib: $(BUILD)/band/views.stamp
	$(call timed,band,views_$*,$(band_env) VIEW_CORNER=$* $(LAYOUT) flow/lib/views.tcl)
$(BUILD)/band/mxu_band_%_clock.rpt: $(BUILD)/band/mxu_band_%.lib
	@test -f $@

views-band: $(band_views)

# Views held to the band's port budgets, for the top's layout stages only:
# setup floors at the slow corner, hold floors at the fast one.
# $(call budget_views,band build)
budget_inputs := flow/lib/budget_view.py constraints/band_func.sdc constraints/top_func.sdc $(grade_file)
define budget_views
$(1)/mxu_band_slow_budget.lib: $(1)/mxu_band_slow.lib $(budget_inputs)
	python3 flow/lib/budget_view.py --lib $$< --clock-report $(1)/mxu_band_slow_clock.rpt --scene slow \
	  --check setup --grade $(FLOW_GRADE) --out $$@ > $(1)/budget_view_slow.log || { cat $(1)/budget_view_slow.log; exit 1; }
$(1)/mxu_band_fast_budget.lib: $(1)/mxu_band_fast.lib $(budget_inputs)
	python3 flow/lib/budget_view.py --lib $$< --clock-report $(1)/mxu_band_fast_clock.rpt --scene fast \
	  --check hold --grade $(FLOW_GRADE) --out $$@ > $(1)/budget_view_fast.log || { cat $(1)/budget_view_fast.log; exit 1; }
endef
$(eval $(call budget_views,$(BUILD)/band))
$(eval $(call budget_views,$(BUILD)/eco/band))

# ----------------------------------------------------------------------------
# Band views against the band timed alone
# ----------------------------------------------------------------------------
# Each corner's view is compared with the band timed in OpenSTA with a
# lumped load on each port, at points off the grids of both the view and
# the dense tables, and the session fails above VIEW_ERROR_LIMIT (0.1 ps).
# The dense tables, written again from the same band on 25 clock slews and
# 20 loads, stand in build/band/dense for comparison only: the top reads the
# layout tool's model, because the lumped port load of either view reads
# the band's early arcs up to 1.2 ps slower than flat timing, and the dense
# tables no longer offset that (runs/views-1.rst).
.PHONY: views-band-dense views-band-error
view_scripts := flow/lib/view_sweep.tcl flow/lib/view_liberty.py
view_env      = FLOW_BUILD=$(BUILD)/band THREADS=$(THREADS) GRADE=$(FLOW_GRADE) VIEW_CORNER=$(1)

$(BUILD)/band/dense/mxu_band_%.lib: $(BUILD)/band/mxu_band_%.lib flow/lib/view_tables.tcl $(view_scripts)
	@mkdir -p $(@D)
	cp $< $@
	$(call timed,band/dense,view_tables_$*,$(call view_env,$*) VIEW_LIB=$@ $(TIMER) flow/lib/view_tables.tcl)

views-band-dense: $(foreach corner,slow typical fast,$(BUILD)/band/dense/mxu_band_$(corner).lib)

views-band-error: $(band_views) flow/lib/view_error.tcl $(view_scripts)
	@status=0; for corner in slow typical fast; do \
	  $(call view_env,$$corner) $(TIMER) flow/lib/view_error.tcl > $(BUILD)/band/view_error_$$corner.log 2>&1 || status=1; \
	  sed -n '/^category/,/^worst/p;/^view_liberty: FAIL/p' $(BUILD)/band/view_error_$$corner.log; \
	  if [ -f $(BUILD)/band/dense/mxu_band_$$corner.lib ]; then \
	    $(call view_env,$$corner) VIEW_LIB=$(BUILD)/band/dense/mxu_band_$$corner.lib \
	      VIEW_SWEEP=$(BUILD)/band/mxu_band_$${corner}_error.tsv $(TIMER) flow/lib/view_error.tcl \
	      > $(BUILD)/band/dense/view_error_$$corner.log 2>&1 || status=1; \
	    sed -n '/^category/,/^worst/p;/^view_liberty: FAIL/p' $(BUILD)/band/dense/view_error_$$corner.log; \
	  fi; done; exit $$status

# ----------------------------------------------------------------------------
# Flat timing of the top with the bands' routed netlists and parasitics
# ----------------------------------------------------------------------------
# One timer session for each grade, mode and corner, in the timer of
# sign-off, on the routed netlists and the parasitics that sign-off
# extracted at both levels, with the top's hand-off constraints of that
# grade, mode and corner, whose port delays count from sign-off's reference
# registers. The functional sessions also report the clock arrival at each
# level. Flat timing sees the bands' own paths besides the top's, so it may
# read worse than the top's sign-off of its grade. Neither its worst slack
# nor that of the top's own paths may lie more than half a ps above it.
.PHONY: flat-timing
flat_corners := SS TT FF
scene_SS     := slow
scene_TT     := typical
scene_FF     := fast

# Timer sessions side by side
TIMER_SESSIONS ?= 6

# Sign-off runs of each design, level and grade
run_base_band_1060     := band
run_base_top_1060      := top
run_base_band_1150     := band_1150
run_base_top_1150      := top_1150
run_revision_band_1060 := band-eco
run_revision_top_1060  := top-eco
run_revision_band_1150 := band_1150-eco
run_revision_top_1150  := top_1150-eco

# The band's parasitics do not change with the grade. Both grades take
# those of the band's run at 1060, as the hand-off folder does.
flat_band_run = $(run_$(1)_band_1060)

# Sign-off's outputs are read here, never made: a missing file, or one older
# than the layout that it belongs to, stops the rule that needs it.
# $(call signoff_outputs,sign-off run,level build)
define signoff_outputs
$(BUILD)/signoff/$(1)/parasitics/%.spef: $(2)/final.odb
	@echo "$$@ is missing or older than $(2)/final.odb: sign-off of this layout writes it"; exit 1
$(BUILD)/signoff/$(1)/timing/%/effective.sdc: $(2)/final.odb
	@echo "$$@ is missing or older than $(2)/final.odb: sign-off of this layout writes it"; exit 1
endef
$(foreach grade,$(GRADES), \
  $(eval $(call signoff_outputs,$(run_base_band_$(grade)),$(BUILD)/band)) \
  $(eval $(call signoff_outputs,$(run_base_top_$(grade)),$(BUILD)/top)))

# Top's sign-off report of each grade: $(call signoff_reports,design)
signoff_reports = $(foreach grade,$(GRADES),--signoff $(grade)=$(BUILD)/signoff/$(run_$(1)_top_$(grade))/report.json)

# Inputs of the sessions: $(call flat_inputs,design,build)
flat_inputs = $(2)/band/final.odb $(2)/top/final.odb \
  $(foreach corner,$(flat_corners),$(BUILD)/signoff/$(call flat_band_run,$(1))/parasitics/$(corner).spef) \
  $(foreach grade,$(GRADES), \
    $(foreach corner,$(flat_corners),$(BUILD)/signoff/$(run_$(1)_top_$(grade))/parasitics/$(corner).spef) \
    $(foreach mode,func shift,$(foreach corner,$(flat_corners),$(2)/top/handoff_$(grade)_$(mode)_$(corner).sdc)))

# Runs a command once for each grade and each mode and corner, at most
# TIMER_SESSIONS of them side by side, each with its log and time. The
# command reads the shell variables grade, run (the top's sign-off run of
# the grade), mode, corner, scene and check (max at the slow corner, min at
# the others). The sessions are every mode at every corner unless given:
# $(call timer_sessions,folder,session,design,command[,mode/corner list])
flat_sessions_list := $(foreach mode,func shift,$(foreach corner,$(flat_corners),$(mode)/$(corner)))
define timer_sessions
	@pids=""; status=0; \
	for pair in $(foreach grade,$(GRADES),$(grade)=$(run_$(3)_top_$(grade))); do \
	  grade=$${pair%%=*}; run=$${pair#*=}; \
	  for session in $(or $(5),$(flat_sessions_list)); do \
	    mode=$${session%/*}; corner=$${session#*/}; \
	    case $$corner in SS) scene=slow; check=max;; TT) scene=typical; check=min;; FF) scene=fast; check=min;; esac; \
	    name=$(1)/$(2)_$${grade}_$${mode}_$$scene; \
	    ( start=$$(date +%s); \
	      $(4) > $$name.log 2>&1 || { tail -30 $$name.log; exit 1; }; \
	      $(LOG_CHECK) $$name.log || exit 1; \
	      echo "$(patsubst $(BUILD)/%,%,$(1)) $(2)_$${grade}_$${mode}_$$scene $$(( $$(date +%s) - start )) s" \
	        | tee $$name.seconds \
	    ) & pids="$$pids $$!"; \
	    set -- $$pids; \
	    if [ $$# -ge $(TIMER_SESSIONS) ]; then wait $$1 || status=1; shift; pids="$$*"; fi; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; exit $$status
endef

# All sessions of one design, the clock arrivals and the slack against
# sign-off: $(call flat_sessions,design,build)
define flat_sessions
	$(call timer_sessions,$(2)/top,flat,$(1),FLOW_BUILD=$(2)/top GRADE=$$grade FLAT_MODE=$$mode FLOW_CORNER=$$corner \
	  FLAT_BAND_SPEF=$(BUILD)/signoff/$(call flat_band_run,$(1))/parasitics/$$corner.spef \
	  FLAT_TOP_SPEF=$(BUILD)/signoff/$$run/parasitics/$$corner.spef $(TIMER) flow/lib/flat.tcl)
	@head -1 $(2)/top/flat_clock_$(firstword $(GRADES))_slow.rpt
	@for grade in $(GRADES); do for scene in slow typical fast; do \
	  tail -n +2 $(2)/top/flat_clock_$${grade}_$$scene.rpt; done; done
	@echo
	python3 flow/handoff/timing.py flat --build $(2) $(call signoff_reports,$(1)) --out $(2)/top/flat_timing.rpt
endef

flat-timing: $(call flat_inputs,base,$(BUILD))
	$(call flat_sessions,base,$(BUILD))

# ----------------------------------------------------------------------------
# Equivalence of the band's last CI netlist with its RTL
# ----------------------------------------------------------------------------
equiv-band: $(BUILD)/band/gpl.odb
	$(call timed,band,equiv,$(EQUIV_RUN) band $(band_module) "$(band_rtl)" "$(band_libs)" $(BUILD)/band/gpl.v)

# ----------------------------------------------------------------------------
# Sign-off of both levels, frozen design and revision
# ----------------------------------------------------------------------------
# The band's runs come first, one for each grade: the top's levels check
# reads the verdict of the band's run at its grade. The top runs even where
# the band fails, and each run writes its figures to runs/signoff.csv. The own checks follow: flat timing across the levels,
# the worst paths of each level, the floorplan, utilization and SLVT rules
# on the routed DEFs, the scan shift through every routed chain and the
# four-state reset simulation. The revision's runs and checks follow the
# same order, with the proofs of its netlists against the revised RTL.
# SIGNOFF_FLAGS=--release applies the release bars to the eight runs, which
# then compare their figures with runs/signoff.csv in place of writing it.
# A step that fails only on a miss of signoff/pending reports it as MISS
# (checks/pending.py), and the run closes with the rows of that list.
signoff: signoff-base signoff-eco signoff-eco3
	@python3 checks/pending.py --summary

# Sign-off configurations of each level, the released grade first
band_configs     := band band_1150
top_configs      := top top_1150
band_eco_configs := band_eco band_1150_eco
top_eco_configs  := top_eco top_1150_eco

.PHONY: signoff-base check-feeds
signoff-base: gds-band gds-top views-band
	@status=0; \
	for config in $(band_configs); do signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; done; \
	$(MAKE) --no-print-directory check-feeds || status=1; \
	for config in $(top_configs); do signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; done; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory bundles-base || status=1; \
	$(MAKE) --no-print-directory worst-paths || status=1; \
	$(MAKE) --no-print-directory -f checks/checks.mk CHECK_STAGE=final check-floorplan || status=1; \
	$(MAKE) --no-print-directory -f checks/checks.mk CHECK_STAGE=final check-utilization || status=1; \
	$(MAKE) --no-print-directory -f checks/checks.mk CHECK_STAGE=final check-slvt || status=1; \
	checks/scan_shift.sh || status=1; \
	$(FOUR_STATE) || status=1; \
	exit $$status

signoff-eco: eco-band eco-top views-eco-band
	@status=0; \
	for config in $(band_eco_configs); do signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; done; \
	for config in $(top_eco_configs); do signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; done; \
	$(MAKE) --no-print-directory equiv-eco || status=1; \
	$(MAKE) --no-print-directory flat-timing-eco || status=1; \
	$(MAKE) --no-print-directory bundles-revision || status=1; \
	$(MAKE) --no-print-directory worst-paths-eco || status=1; \
	$(MAKE) --no-print-directory -f checks/checks.mk CHECK_BUILD=$(ECO) CHECK_STAGE=final check-floorplan || status=1; \
	$(MAKE) --no-print-directory -f checks/checks.mk CHECK_BUILD=$(ECO) CHECK_STAGE=final check-utilization || status=1; \
	$(MAKE) --no-print-directory -f checks/checks.mk CHECK_BUILD=$(ECO) CHECK_STAGE=final check-slvt || status=1; \
	SCAN_INPUTS=$(ECO) checks/scan_shift.sh || status=1; \
	FOUR_STATE_SOURCES=$(ECO)/src $(FOUR_STATE) || status=1; \
	exit $$status

# The drop analysis reads the chip's feeds from signoff/top_power.toml, a
# copy of the list that the top's route stage writes for its own grid. A
# copy left from another outline puts the feeds beside the straps.
check-feeds: $(BUILD)/top/final.odb
	@tail -n +6 signoff/top_power.toml | cmp -s - $(BUILD)/top/power_sources.toml \
	  && echo "feeds: signoff/top_power.toml equals the routed top's list" \
	  || { echo "feeds: signoff/top_power.toml differs from $(BUILD)/top/power_sources.toml; copy it after its 5-line header"; exit 1; }

# ----------------------------------------------------------------------------
# Revision: the two ECOs on the frozen databases
# ----------------------------------------------------------------------------
# The revised sources are the frozen ones with the patches of eco/ applied,
# in a copy. Each level's change is a script on its routed database, written
# to build/eco/<level>. The band's comes first, and the top's is made on the
# changed band's views.
ECO         := $(BUILD)/eco
eco_patches := eco/first_tile_zero.patch eco/weight_hold.patch
eco_sources := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv sim/*.sv))

.PHONY: eco-sources eco-band eco-top views-eco-band equiv-eco equiv-eco-band equiv-eco-top flat-timing-eco signoff-eco

$(ECO)/src.stamp: $(eco_sources) $(eco_patches) FORCE
	$(stamp)
$(ECO)/src/rtl/lahn_mxu.sv: $(ECO)/src.stamp
	@rm -rf $(ECO)/src
	@mkdir -p $(ECO)/src
	@cp -r rtl tb model sim $(ECO)/src/
	@for patch in $(eco_patches); do patch -s -d $(ECO)/src -p1 < $$patch || exit 1; done
	@echo "eco sources: $(eco_patches) applied"

eco-sources: $(ECO)/src/rtl/lahn_mxu.sv

# Revised RTL synthesized on its own, the reference of the equivalence and
# sign-off checks: $(call eco_synth,level,revision folder)
define eco_synth
$(2)/$(1)/synth.stamp: $(2)/src.stamp $(2)/src/rtl/lahn_mxu.sv $(SYNTH_SCRIPT) constraints/$(1)_func.sdc \
    $(grade_file) $$(eco_$(1)_libs) FORCE
	$$(stamp)
$(2)/$(1)/synth.v: $(2)/$(1)/synth.stamp
	$$(call timed,$(patsubst $(BUILD)/%,%,$(2))/$(1),synth,SYNTH_TOP=$$($(1)_module) \
	  SYNTH_RTL="$$(addprefix $(2)/src/,$$($(1)_rtl))" SYNTH_LIBRARY=$(2)/src/rtl SYNTH_SDC=constraints/$(1)_func.sdc \
	  SYNTH_OUT=$(2)/$(1) SYNTH_VIEWS="$$(eco_$(1)_libs)" SYNTH_BLACKBOXES="$$($(1)_boxes)" THREADS=$(THREADS) \
	  GRADE=$(FLOW_GRADE) $(SYNTHESIS) $(SYNTH_SCRIPT))
	@$(LOG_CHECK) $(2)/$(1)/synth.log
endef
eco_band_libs := $(band_libs)
eco_top_libs  := $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(ECO)/band/mxu_band_slow.lib
$(eval $(call eco_synth,band,$(ECO)))
$(eval $(call eco_synth,top,$(ECO)))

# The change on the routed database, its GDS and picture
define eco_level
$(ECO)/$(1)/eco.stamp: $(BUILD)/$(1)/final.odb $(flow_common) flow/lib/eco.tcl flow/lib/eco_edit.tcl flow/lib/extract.tcl \
    flow/lib/clocks.tcl flow/$(1)/setup.tcl flow/$(1)/route.tcl flow/$(1)/eco.tcl constraints/$(1)_func.sdc \
    $(grade_file) $$(eco_$(1)_inputs) FORCE
	$$(stamp)
$(ECO)/$(1)/final.odb: $(ECO)/$(1)/eco.stamp
	$$(call timed,eco/$(1),eco,FLOW_LEVEL=$(1) FLOW_BUILD=$(ECO)/$(1) FLOW_BASE=$(BUILD)/$(1) \
	  THREADS=$(THREADS) GRADE=$(FLOW_GRADE) $(LAYOUT) flow/lib/eco.tcl)
	@$(LOG_CHECK) $(ECO)/$(1)/eco.log
	$$(call timed,eco/$(1),extract_final,FLOW_LEVEL=$(1) FLOW_BUILD=$(ECO)/$(1) THREADS=$(THREADS) \
	  EXTRACT_STAGE=final $(EXTRACTION) flow/lib/extract.tcl)
$(ECO)/$(1)/final.gds: $(ECO)/$(1)/final.odb flow/lib/gds.py $$(eco_$(1)_layouts)
	$$(call timed,eco/$(1),gds,klayout -zz -r flow/lib/gds.py -rd lyt=$(ASAP7)/KLayout/asap7.lyt \
	  -rd def=$(ECO)/$(1)/final.def -rd out=$$@ \
	  -rd lefs="$(kit_lefs) $$(foreach master,$$($(1)_macros),$(ASAP7)/lef/$$(master).lef) $$(eco_$(1)_lefs)" \
	  -rd layouts="$$(eco_$(1)_layouts) $(kit_layouts)")
$(ECO)/$(1)/final_marked.png: $(ECO)/$(1)/final.odb flow/lib/picture.tcl
	$$(call timed,eco/$(1),picture_marked,FLOW_LEVEL=$(1) FLOW_BUILD=$(ECO)/$(1) THREADS=$(THREADS) GRADE=$(FLOW_GRADE) \
	  FLOW_STAGE=final FLOW_MARK="eco_* zero_q*" QT_QPA_PLATFORM=offscreen $(PICTURE_GUI) flow/lib/picture.tcl)
$(ECO)/$(1)/final.png: $(ECO)/$(1)/final.odb flow/lib/picture.tcl
	$$(call timed,eco/$(1),picture_final,FLOW_LEVEL=$(1) FLOW_BUILD=$(ECO)/$(1) THREADS=$(THREADS) GRADE=$(FLOW_GRADE) \
	  FLOW_STAGE=final QT_QPA_PLATFORM=offscreen $(PICTURE) flow/lib/picture.tcl)
eco-$(1): $(ECO)/$(1)/final.gds $(ECO)/$(1)/final.png $(ECO)/$(1)/synth.v
endef
eco_band_inputs  :=
eco_band_lefs    :=
eco_band_layouts :=
eco_top_inputs   := $(ECO)/top/points.tcl $(foreach corner,slow typical fast,$(ECO)/band/mxu_band_$(corner).lib) \
                    $(foreach corner,slow fast,$(ECO)/band/mxu_band_$(corner)_budget.lib) $(ECO)/band/mxu_band.lef
eco_top_lefs     := $(ECO)/band/mxu_band.lef
eco_top_layouts  := $(ECO)/band/final.gds
$(eval $(call eco_level,band))
$(eval $(call eco_level,top))

# The top's change joins nets that simulation of its netlist finds
$(ECO)/top/points.tcl: $(BUILD)/top/final.odb flow/eco/netsig.py flow/top/eco.points
	@mkdir -p $(@D)
	python3 flow/eco/netsig.py --netlist $(BUILD)/top/final.v --points flow/top/eco.points --tcl $@ \
	  --liberty '$(ASAP7)/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*'

# Views of the changed band
eco_band_views := $(ECO)/band/mxu_band.lef $(foreach corner,slow typical fast,$(ECO)/band/mxu_band_$(corner).lib)
$(ECO)/band/views.stamp: $(ECO)/band/final.odb $(flow_common) flow/lib/views.tcl flow/lib/clocks.tcl \
    constraints/band_func.sdc $(grade_file) FORCE
	$(stamp)
$(ECO)/band/mxu_band.lef: $(ECO)/band/views.stamp
	$(call timed,eco/band,views_lef,FLOW_LEVEL=band FLOW_BUILD=$(ECO)/band THREADS=$(THREADS) GRADE=$(FLOW_GRADE) \
	  VIEW_CORNER=lef $(LAYOUT) flow/lib/views.tcl)
$(ECO)/band/mxu_band_%.lib: $(ECO)/band/views.stamp
	$(call timed,eco/band,views_$*,FLOW_LEVEL=band FLOW_BUILD=$(ECO)/band THREADS=$(THREADS) GRADE=$(FLOW_GRADE) \
	  VIEW_CORNER=$* $(LAYOUT) flow/lib/views.tcl)
views-eco-band: $(eco_band_views)

# Flat timing of the changed top with the changed bands. The checks of
# sign-off's outputs of the revision stand here, where ECO is set.
$(foreach grade,$(GRADES), \
  $(eval $(call signoff_outputs,$(run_revision_band_$(grade)),$(ECO)/band)) \
  $(eval $(call signoff_outputs,$(run_revision_top_$(grade)),$(ECO)/top)))

flat-timing-eco: $(call flat_inputs,revision,$(ECO))
	$(call flat_sessions,revision,$(ECO))

# Each changed level proved equal to its revised RTL. The top has two clocks
# and asynchronous resets, which the proof starts from.
equiv-eco: equiv-eco-band equiv-eco-top

equiv-eco-band: $(ECO)/band/final.odb $(ECO)/band/synth.v
	$(call timed,eco/band,equiv,EQUIV_LIBRARY=$(ECO)/src/rtl EQUIV_HINTS=$(ECO)/band/stages \
	  $(EQUIV_RUN) eco/band $(band_module) "$(addprefix $(ECO)/src/,$(band_rtl))" "$(band_libs)" $(ECO)/band/final.v)

equiv-eco-top: $(ECO)/top/final.odb $(ECO)/top/synth.v
	$(call timed,eco/top,equiv,EQUIV_LIBRARY=$(ECO)/src/rtl EQUIV_HINTS=$(ECO)/top/stages \
	  EQUIV_CLOCKS="core_clk apb_clk" EQUIV_RESETS="core_rst_n=0 apb_rst_n=0" \
	  $(EQUIV_RUN) eco/top $(top_module) "$(addprefix $(ECO)/src/,$(top_rtl))" "$(eco_top_libs)" $(ECO)/top/final.v)

# ----------------------------------------------------------------------------
# Third change: the hold-off enable, metal only, on the revision's top
# ----------------------------------------------------------------------------
# ECO 3 takes spares of the revision's routed top and joins them by wires
# and vias alone. Its sources are the revision's with the patches of
# eco3_patches applied, and its band is the revision's, linked in. Only the
# nets whose pins the change moves are routed again, on eco3_layers, with
# every other net held as it stands, and their wiring is spliced into the
# patched DEF, which keeps the fill.
ECO3         := $(BUILD)/eco3
eco3_patches := eco/weight_hold_enable.patch
eco3_layers  := M2 M4
eco3_env     := FLOW_LEVEL=top FLOW_BUILD=$(ECO3)/top THREADS=$(THREADS) GRADE=$(FLOW_GRADE) ECO_LAYERS="$(eco3_layers)"

run_revision3_band_1060 := band-eco
run_revision3_top_1060  := top-eco3
run_revision3_band_1150 := band_1150-eco
run_revision3_top_1150  := top_1150-eco3

.PHONY: eco3-sources eco3-top equiv-eco3 flat-timing-eco3 bundles-revision3 worst-paths-eco3 signoff-eco3

$(ECO3)/src.stamp: $(ECO)/src.stamp $(eco3_patches) FORCE
	$(stamp)
$(ECO3)/src/rtl/lahn_mxu.sv: $(ECO3)/src.stamp $(ECO)/src/rtl/lahn_mxu.sv
	@rm -rf $(ECO3)/src
	@cp -r $(ECO)/src $(ECO3)/src
	@for patch in $(eco3_patches); do patch -s -d $(ECO3)/src -p1 < $$patch || exit 1; done
	@echo "eco3 sources: $(eco3_patches) applied"

eco3-sources: $(ECO3)/src/rtl/lahn_mxu.sv

$(eval $(call eco_synth,top,$(ECO3)))

$(ECO3)/band:
	@mkdir -p $(ECO3)
	ln -sfn ../eco/band $@

# Spares, joined to the nets that simulation of the revision's netlist finds
$(ECO3)/top/points.tcl: $(ECO)/top/final.odb flow/eco/netsig.py flow/top/eco3.points
	@mkdir -p $(@D)
	python3 flow/eco/netsig.py --netlist $(ECO)/top/final.v --points flow/top/eco3.points --tcl $@ --candidates \
	  --liberty '$(ASAP7)/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*'

$(ECO3)/top/edit.stamp: $(ECO)/top/final.odb $(ECO3)/top/points.tcl $(flow_common) flow/lib/eco_metal.tcl \
    flow/lib/eco_spare.tcl flow/lib/eco_edit.tcl flow/lib/clocks.tcl flow/top/setup.tcl flow/top/eco3.tcl \
    $(ECO)/band/mxu_band.lef $(ECO)/band/mxu_band_slow.lib $(grade_file) FORCE | $(ECO3)/band
	$(stamp)
$(ECO3)/top/patched.def: $(ECO3)/top/edit.stamp
	$(call timed,eco3/top,edit,$(eco3_env) FLOW_BASE=$(ECO)/top ECO_SCRIPT=eco3.tcl $(LAYOUT) flow/lib/eco_metal.tcl)
	@$(LOG_CHECK) $(ECO3)/top/edit.log

# Held route of the changed nets, then their wiring spliced into the
# patched DEF, which must differ from the revision's only in those nets
$(ECO3)/top/routed.def: $(ECO3)/top/patched.def flow/lib/eco_held_route.tcl flow/lib/procs.tcl flow/top/setup.tcl
	$(call timed,eco3/top,held_route,$(eco3_env) ECO_THREADS=$(THREADS) ECO_DEF=$< ECO_NETS=$(ECO3)/top/eco_nets.txt \
	  ECO_ROUTED_DEF=$@ $(LAYOUT) flow/lib/eco_held_route.tcl)
	@$(LOG_CHECK) $(ECO3)/top/held_route.log
$(ECO3)/top/final.def: $(ECO3)/top/routed.def flow/eco/splice_def.py
	$(call timed,eco3/top,splice,python3 flow/eco/splice_def.py --start $(ECO)/top/final.def \
	  --renamed $(ECO3)/top/eco_renamed.txt \
	  $(ECO3)/top/patched.def $< $(ECO3)/top/eco_nets.txt $@)

$(ECO3)/top/final.odb: $(ECO3)/top/final.def flow/lib/eco_metal_final.tcl flow/top/route.tcl
	$(call timed,eco3/top,final,$(eco3_env) $(LAYOUT) flow/lib/eco_metal_final.tcl)
	@$(LOG_CHECK) $(ECO3)/top/final.log
	$(call timed,eco3/top,extract_final,FLOW_LEVEL=top FLOW_BUILD=$(ECO3)/top THREADS=$(THREADS) \
	  EXTRACT_STAGE=final $(EXTRACTION) flow/lib/extract.tcl)
$(ECO3)/top/final.gds: $(ECO3)/top/final.odb flow/lib/gds.py $(eco_top_layouts)
	$(call timed,eco3/top,gds,klayout -zz -r flow/lib/gds.py -rd lyt=$(ASAP7)/KLayout/asap7.lyt \
	  -rd def=$(ECO3)/top/final.def -rd out=$@ \
	  -rd lefs="$(kit_lefs) $(foreach master,$(top_macros),$(ASAP7)/lef/$(master).lef) $(eco_top_lefs)" \
	  -rd layouts="$(eco_top_layouts) $(kit_layouts)")
$(ECO3)/top/final.png: $(ECO3)/top/final.odb flow/lib/picture.tcl
	$(call timed,eco3/top,picture_final,$(eco3_env) FLOW_STAGE=final QT_QPA_PLATFORM=offscreen $(PICTURE) flow/lib/picture.tcl)
$(ECO3)/top/final_marked.png: $(ECO3)/top/final.odb flow/lib/picture.tcl
	$(call timed,eco3/top,picture_marked,$(eco3_env) FLOW_STAGE=final \
	  FLOW_MARK="$$(cut -d: -f1 $(ECO3)/top/eco_cells.rpt)" FLOW_MARK_NETS=$(ECO3)/top/eco_nets.txt FLOW_AREA="0 60 60 210" \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_GUI) flow/lib/picture.tcl)

eco3-top: $(ECO3)/top/final.gds $(ECO3)/top/final.png $(ECO3)/top/synth.v

# The change proved equal to the RTL of both patches
equiv-eco3: $(ECO3)/top/final.odb $(ECO3)/top/synth.v
	$(call timed,eco3/top,equiv,EQUIV_LIBRARY=$(ECO3)/src/rtl EQUIV_HINTS=$(ECO3)/top/stages \
	  EQUIV_CLOCKS="core_clk apb_clk" EQUIV_RESETS="core_rst_n=0 apb_rst_n=0" \
	  $(EQUIV_RUN) eco3/top $(top_module) "$(addprefix $(ECO3)/src/,$(top_rtl))" "$(eco_top_libs)" $(ECO3)/top/final.v)

$(foreach grade,$(GRADES),$(eval $(call signoff_outputs,$(run_revision3_top_$(grade)),$(ECO3)/top)))

flat-timing-eco3: $(call flat_inputs,revision3,$(ECO3))
	$(call flat_sessions,revision3,$(ECO3))

bundles-revision3: $(call flat_inputs,revision3,$(ECO3))
	$(call bundle_sessions,revision3,$(ECO3)/top,$(call bundle_build,revision3,$(ECO3)))

worst-paths-eco3: $(foreach session,func_slow func_fast shift_fast,$(ECO3)/top/paths_$(session).tsv)
	python3 flow/lib/paths.py --rst $(ECO3)/paths.rst $(ECO)/band $(ECO3)/top

top_eco3_configs := top_eco3 top_1150_eco3

signoff-eco3: eco3-top
	@status=0; \
	for config in $(top_eco3_configs); do signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; done; \
	$(MAKE) --no-print-directory equiv-eco3 || status=1; \
	$(MAKE) --no-print-directory flat-timing-eco3 || status=1; \
	$(MAKE) --no-print-directory bundles-revision3 || status=1; \
	$(MAKE) --no-print-directory worst-paths-eco3 || status=1; \
	$(MAKE) --no-print-directory -f checks/checks.mk CHECK_BUILD=$(ECO3) CHECK_LEVELS=top CHECK_STAGE=final check-floorplan || status=1; \
	$(MAKE) --no-print-directory -f checks/checks.mk CHECK_BUILD=$(ECO3) CHECK_LEVELS=top CHECK_STAGE=final check-utilization || status=1; \
	$(MAKE) --no-print-directory -f checks/checks.mk CHECK_BUILD=$(ECO3) CHECK_LEVELS=top CHECK_STAGE=final check-slvt || status=1; \
	SCAN_INPUTS=$(ECO3) checks/scan_shift.sh || status=1; \
	FOUR_STATE_SOURCES=$(ECO3)/src $(FOUR_STATE) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# The five worst setup paths at the slow corner and hold paths at the fast
# corner of the functional mode, and the worst hold path of the shift mode,
# for both levels of the frozen design (build/paths.rst) and the revision
# (build/eco/paths.rst), with a report in each level's folder. Each mode and
# corner is a timer session of its own on the routed database, the top with
# the band's timing views.
# No rule here names final.odb as a prerequisite, because make would then
# run the hash stamps of every stage before it and could rebuild them. The
# sessions only check that make signoff has left their inputs.
.PHONY: worst-paths worst-paths-eco

# $(call paths_rule,mode,scene,corner,check,count)
define paths_rule
$(BUILD)/%/paths_$(1)_$(2).tsv: FORCE
	@test -f $(BUILD)/$$*/final.odb || { echo "paths: no $(BUILD)/$$*/final.odb, make signoff writes it"; exit 1; }
	$$(call timed,$$*,paths_$(1)_$(2),FLOW_LEVEL=$$(notdir $$*) FLOW_BUILD=$(BUILD)/$$* THREADS=$(THREADS) GRADE=$(FLOW_GRADE) \
	  PATHS_MODE=$(1) FLOW_CORNER=$(3) PATHS_CHECK=$(4) PATHS_COUNT=$(5) $(LAYOUT) flow/lib/paths.tcl)
	@$(LOG_CHECK) $(BUILD)/$$*/paths_$(1)_$(2).log
endef
$(eval $(call paths_rule,func,slow,SS,setup,5))
$(eval $(call paths_rule,func,fast,FF,hold,5))
$(eval $(call paths_rule,shift,fast,FF,hold,1))

paths_files = $(foreach level,band top,$(foreach session,func_slow func_fast shift_fast,$(1)/$(level)/paths_$(session).tsv))

worst-paths: $(call paths_files,$(BUILD))
	python3 flow/lib/paths.py --rst $(BUILD)/paths.rst $(BUILD)/band $(BUILD)/top

worst-paths-eco: $(call paths_files,$(ECO))
	python3 flow/lib/paths.py --rst $(ECO)/paths.rst $(ECO)/band $(ECO)/top

# ----------------------------------------------------------------------------
# Hand-off views of the block
# ----------------------------------------------------------------------------
# For the frozen design (build/handoff/base) and the revision
# (build/handoff/revision): both levels' GDS, abstract LEF, netlists and
# routed databases, the parasitics that sign-off extracted at each level, the
# top's Liberty model of each corner, each corner in its own session, and the
# top's constraints of each grade, mode and corner with the port delays
# resolved. The LEF and Liberty models serve both grades. The revision adds
# the proofs of its two changes. The folder is then timed flat from its own
# files at each grade, mode and corner, compared with the top's sign-off of
# that grade and with flat timing of its build, which it must equal within
# half a ps, and listed in a manifest with its commit and sign-off runs.
.PHONY: handoff handoff-base handoff-revision handoff-revision3 bundles
handoff: handoff-base handoff-revision handoff-revision3 bundles

handoff_revision_proofs  := $(ECO)/band/equiv.log $(ECO)/band/final.v $(ECO)/top/equiv.log $(ECO)/top/final.v
handoff_revision3_proofs := $(ECO)/band/equiv.log $(ECO)/band/final.v $(ECO3)/top/equiv.log $(ECO3)/top/final.v

# Constraints of one grade, mode and corner, written by the layout tool on
# the parasitics of that corner from the top's sign-off run of that grade:
# $(call handoff_sdc,design,build,grade,mode,corner)
define handoff_sdc
$(2)/top/handoff_$(3)_$(4)_$(5).sdc: $(2)/top/final.odb $(2)/band/mxu_band.lef $(2)/band/mxu_band_$(scene_$(5)).lib \
    $(BUILD)/signoff/$(run_$(1)_top_$(3))/parasitics/$(5).spef \
    $(BUILD)/signoff/$(run_$(1)_top_$(3))/timing/$(4)/$(5)/effective.sdc \
    $(flow_common) flow/lib/clocks.tcl flow/lib/handoff_sdc.tcl constraints/top_$(4).sdc
	$$(call timed,$(patsubst $(BUILD)/%,%,$(2)/top),handoff_sdc_$(3)_$(4)_$(5),FLOW_LEVEL=top FLOW_BUILD=$(2)/top \
	  GRADE=$(3) FLOW_CORNER=$(5) THREADS=$(THREADS) HANDOFF_MODE=$(4) \
	  HANDOFF_SPEF=$(BUILD)/signoff/$(run_$(1)_top_$(3))/parasitics/$(5).spef \
	  HANDOFF_SIGNOFF_SDC=$(BUILD)/signoff/$(run_$(1)_top_$(3))/timing/$(4)/$(5)/effective.sdc HANDOFF_SDC=$$@ \
	  HANDOFF_REPORT=$(2)/top/handoff_sdc_$(3)_$(4)_$(5).rpt $(LAYOUT) flow/lib/handoff_sdc.tcl)
	@$(LOG_CHECK) $(2)/top/handoff_sdc_$(3)_$(4)_$(5).log
endef
$(foreach grade,$(GRADES),$(foreach mode,func shift,$(foreach corner,$(flat_corners), \
  $(eval $(call handoff_sdc,base,$(BUILD),$(grade),$(mode),$(corner))) \
  $(eval $(call handoff_sdc,revision,$(ECO),$(grade),$(mode),$(corner))) \
  $(eval $(call handoff_sdc,revision3,$(ECO3),$(grade),$(mode),$(corner))))))

# Parasitics of the folder, the first of each list being the one copied:
# $(call handoff_band_spefs,design), $(call handoff_top_spefs,design)
handoff_band_spefs = $(foreach corner,$(flat_corners),$(BUILD)/signoff/$(call flat_band_run,$(1))/parasitics/$(corner).spef)
handoff_top_spefs  = $(foreach grade,$(GRADES), \
  $(foreach corner,$(flat_corners),$(BUILD)/signoff/$(run_$(1)_top_$(grade))/parasitics/$(corner).spef))

# Stops where parasitics files that must be equal differ, the date of
# extraction left out: $(call same_spefs,files)
define same_spefs
	@for file in $(wordlist 2,$(words $(1)),$(1)); do \
	  diff -q -I '^\*DATE ' $(firstword $(1)) $$file > /dev/null || \
	  { echo "handoff: $$file differs from $(firstword $(1))"; exit 1; }; done
endef

# The folder holds one parasitics file for each level, which serves every
# corner and both grades: ASAP7 has one set of extraction rules, the layout
# is the same at both grades, and sign-off's files differ only in their
# date. The rule stops where they differ otherwise. The read-back runs in
# the timer of sign-off.
define handoff_rules
$(2)/top/lahn_mxu.lef: $(2)/top/final.odb flow/lib/views.tcl
	$$(call timed,$(patsubst $(BUILD)/%,%,$(2)/top),views_lef,FLOW_LEVEL=top FLOW_BUILD=$(2)/top THREADS=$(THREADS) \
	  GRADE=$(FLOW_GRADE) VIEW_CORNER=lef $(LAYOUT) flow/lib/views.tcl)
$(2)/top/lahn_mxu_%.lib: $(2)/top/final.odb flow/lib/views.tcl
	$$(call timed,$(patsubst $(BUILD)/%,%,$(2)/top),views_$$*,FLOW_LEVEL=top FLOW_BUILD=$(2)/top THREADS=$(THREADS) \
	  GRADE=$(FLOW_GRADE) VIEW_CORNER=$$* $(LAYOUT) flow/lib/views.tcl)

handoff-$(1): $(2)/top/final.gds $(2)/top/lahn_mxu.lef $(foreach corner,slow typical fast,$(2)/top/lahn_mxu_$(corner).lib) \
    $(2)/band/final.gds $(2)/band/mxu_band.lef $(call handoff_band_spefs,$(1)) $(call handoff_top_spefs,$(1)) \
    $(foreach grade,$(GRADES),$(foreach mode,func shift,$(foreach corner,$(flat_corners), \
      $(2)/top/handoff_$(grade)_$(mode)_$(corner).sdc)))
	@rm -rf $(BUILD)/handoff/$(1)
	@mkdir -p $(BUILD)/handoff/$(1)
	cp $(2)/top/final.gds $(BUILD)/handoff/$(1)/lahn_mxu.gds
	cp $(2)/band/final.gds $(BUILD)/handoff/$(1)/mxu_band.gds
	cp $(2)/top/lahn_mxu.lef $(2)/top/lahn_mxu_*.lib $(2)/band/mxu_band.lef $(BUILD)/handoff/$(1)/
	cp $(2)/top/final.v $(BUILD)/handoff/$(1)/lahn_mxu.v
	cp $(2)/band/final.v $(BUILD)/handoff/$(1)/mxu_band.v
	cp $(2)/top/final.odb $(BUILD)/handoff/$(1)/lahn_mxu.odb
	cp $(2)/band/final.odb $(BUILD)/handoff/$(1)/mxu_band.odb
	$$(call same_spefs,$(call handoff_band_spefs,$(1)))
	$$(call same_spefs,$(call handoff_top_spefs,$(1)))
	cp $(firstword $(call handoff_top_spefs,$(1))) $(BUILD)/handoff/$(1)/lahn_mxu.spef
	cp $(firstword $(call handoff_band_spefs,$(1))) $(BUILD)/handoff/$(1)/mxu_band.spef
	@for grade in $(GRADES); do for mode in func shift; do for corner in $(flat_corners); do \
	  cp $(2)/top/handoff_$$$${grade}_$$$${mode}_$$$$corner.sdc $(BUILD)/handoff/$(1)/top_$$$${grade}_$$$${mode}_$$$$corner.sdc \
	  || exit 1; done; done; done
	$(if $(handoff_$(1)_proofs),$(EQUIV_SUMMARY) $(BUILD)/handoff/$(1)/equivalence.txt $(handoff_$(1)_proofs))
	$$(call timer_sessions,$(2)/top,handoff_check,$(1),HANDOFF_DIR=$(BUILD)/handoff/$(1) GRADE=$$$$grade \
	  HANDOFF_MODE=$$$$mode HANDOFF_CORNER=$$$$corner HANDOFF_REPORT=$$$$name.rpt $(TIMER) flow/lib/handoff_check.tcl)
	python3 flow/handoff/timing.py handoff --name $(1) --build $(2) $(call signoff_reports,$(1)) \
	  --out $(BUILD)/handoff/$(1)/timing.rpt
	python3 flow/handoff/manifest.py --name $(1) --folder $(BUILD)/handoff/$(1) --signoff $(BUILD)/signoff \
	  --runs $(foreach grade,$(GRADES),$(grade):$(run_$(1)_band_$(grade))=$(2)/band $(grade):$(run_$(1)_top_$(grade))=$(2)/top)
endef
$(eval $(call handoff_rules,base,$(BUILD)))
$(eval $(call handoff_rules,revision,$(ECO)))
$(eval $(call handoff_rules,revision3,$(ECO3)))

# ----------------------------------------------------------------------------
# Band port bundles
# ----------------------------------------------------------------------------
# The top's share of each band port bundle, timed flat at each grade and
# mode: the latest arrivals at the slow corner against the band's max
# budgets, with a 10 ps margin, and the earliest at the fast corner against
# its min budgets. A session fails where a budget is not met. make signoff
# runs them on the routed build after each top's sign-off, and make handoff
# on both hand-off folders.
.PHONY: bundles-base bundles-revision
bundle_sessions_list := func/SS func/FF shift/SS shift/FF

# $(call bundle_sessions,design,folder,files), where files sets BUNDLES_BAND_NETLIST, BUNDLES_TOP_NETLIST,
# BUNDLES_BAND_SPEF, BUNDLES_TOP_SPEF and BUNDLES_CONSTRAINTS for the session's grade, mode and corner
define bundle_sessions
	$(call timer_sessions,$(2),bundles,$(1),GRADE=$$grade BUNDLES_MODE=$$mode BUNDLES_CHECK=$$check THREADS=$(THREADS) \
	  $(3) BUNDLES_REPORT=$$name.rpt $(TIMER) flow/lib/bundles.tcl,$(bundle_sessions_list))
	@for grade in $(GRADES); do for session in func_slow func_fast shift_slow shift_fast; do \
	  echo "$(2)/bundles_$${grade}_$$session"; grep -E '^[a-z_]+ +(in|out) +band ' $(2)/bundles_$${grade}_$$session.rpt; \
	  done; done
endef

# Files of a routed build, as flat timing reads them: $(call bundle_build,design,build)
bundle_build = BUNDLES_BAND_NETLIST=$(2)/band/final.v BUNDLES_TOP_NETLIST=$(2)/top/final.v \
  BUNDLES_BAND_SPEF=$(BUILD)/signoff/$(call flat_band_run,$(1))/parasitics/$$corner.spef \
  BUNDLES_TOP_SPEF=$(BUILD)/signoff/$$run/parasitics/$$corner.spef \
  BUNDLES_CONSTRAINTS=$(2)/top/handoff_$${grade}_$${mode}_$$corner.sdc

# Files of a hand-off folder: $(call bundle_folder,folder)
bundle_folder = BUNDLES_BAND_NETLIST=$(1)/mxu_band.v BUNDLES_TOP_NETLIST=$(1)/lahn_mxu.v \
  BUNDLES_BAND_SPEF=$(1)/mxu_band.spef BUNDLES_TOP_SPEF=$(1)/lahn_mxu.spef \
  BUNDLES_CONSTRAINTS=$(1)/top_$${grade}_$${mode}_$$corner.sdc

bundles-base: $(call flat_inputs,base,$(BUILD))
	$(call bundle_sessions,base,$(BUILD)/top,$(call bundle_build,base,$(BUILD)))

bundles-revision: $(call flat_inputs,revision,$(ECO))
	$(call bundle_sessions,revision,$(ECO)/top,$(call bundle_build,revision,$(ECO)))

bundles:
	@for design in base revision revision3; do test -f $(BUILD)/handoff/$$design/manifest.txt || \
	  { echo "bundles: no $(BUILD)/handoff/$$design, make handoff writes it"; exit 1; }; done
	$(call bundle_sessions,base,$(BUILD)/handoff/base,$(call bundle_folder,$(BUILD)/handoff/base))
	$(call bundle_sessions,revision,$(BUILD)/handoff/revision,$(call bundle_folder,$(BUILD)/handoff/revision))
	$(call bundle_sessions,revision3,$(BUILD)/handoff/revision3,$(call bundle_folder,$(BUILD)/handoff/revision3))

# ----------------------------------------------------------------------------
# README picture
# ----------------------------------------------------------------------------
# The routed top's and band's pictures, scaled down for the README
# (ImageMagick), and each changed level with its ECO cells marked, the top
# cut to the west end of its strip, where the change lies, and ECO 3's
# spares and rerouted nets in the west channel from the bank row up.
readme-picture: $(BUILD)/top/final.png $(BUILD)/band/final.png $(ECO)/band/final_marked.png $(ECO)/top/final_marked.png \
    $(ECO3)/top/final_marked.png
	convert $(BUILD)/top/final.png -resize 200x doc/top_layout.png
	convert $(BUILD)/band/final.png -resize 400x doc/band_layout.png
	convert $(ECO)/band/final_marked.png -resize 500x doc/band_eco.png
	convert $(ECO)/top/final_marked.png -crop 400x300+0+1750 +repage -resize 500x doc/top_eco.png
	convert $(ECO3)/top/final_marked.png -resize 240x doc/top_eco3.png

FORCE:
