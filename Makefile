# ----------------------------------------------------------------------------
# Makefile : synthesis and layout of the band and the top
# ----------------------------------------------------------------------------
# Each stage reads the previous stage's database and writes its own under
# build/<level>/. A stage is redone only when the content of one of its
# inputs changes: every stage depends on a stamp that holds the hashes of
# its inputs and is rewritten only when they differ.

include tools/tools.mk

THREADS   ?= 6
BUILD     := build
FLOW_HOME ?= /opt/orfs/flow
ASAP7     := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

.PHONY: all FORCE
.PHONY: synth-band floorplan-band gpl-band place-band views-band eqcheck-band early-band
.PHONY: synth-top floorplan-top gpl-top place-top early-top

all: place-top

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
band_module := mxu_band
band_rtl    := rtl/mxu_pkg.sv rtl/mxu_band.sv
band_libs   := $(ASAP7)/lib/NLDM/fakeram7_128x64.lib
band_boxes  := none
band_lefs   :=
band_blocks :=

top_module  := lahn_mxu
top_rtl     := rtl/mxu_pkg.sv rtl/lahn_mxu.sv
top_libs    := $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(BUILD)/band/mxu_band_slow.lib
top_boxes   := mxu_band
top_lefs    := $(BUILD)/band/mxu_band.lef
top_blocks  := $(BUILD)/band/mxu_band.lef $(BUILD)/band/mxu_band_slow.lib

flow_common := flow/lib/setup.tcl flow/lib/procs.tcl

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
$(1)_env   := FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) THREADS=$(THREADS)

# Synthesis
$(BUILD)/$(1)/synth.stamp: $$(sort $(wildcard rtl/*.sv) $$($(1)_rtl)) $(SYNTH_SCRIPT) constraints/$(1)_func.sdc $$($(1)_libs) FORCE
	$$(stamp)
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	$$(call timed,$(1),synth,SYNTH_TOP=$$($(1)_module) SYNTH_RTL="$$($(1)_rtl)" SYNTH_LIBRARY=rtl \
	  SYNTH_SDC=constraints/$(1)_func.sdc SYNTH_OUT=$(BUILD)/$(1) SYNTH_VIEWS="$$($(1)_libs)" \
	  SYNTH_BLACKBOXES="$$($(1)_boxes)" THREADS=$(THREADS) $(SYNTHESIS) $(SYNTH_SCRIPT))

# Floorplan, scan swap
$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth.v $(flow_common) flow/lib/floorplan.tcl flow/lib/scan.tcl \
    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1)_func.sdc $$($(1)_blocks) FORCE
	$$(stamp)
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call timed,$(1),floorplan,$$($(1)_env) $(LAYOUT) flow/lib/floorplan.tcl)
	@$(LOG_CHECK) $(BUILD)/$(1)/floorplan.log

# Global placement, scan stitch, gate
$(BUILD)/$(1)/gpl.stamp: $(BUILD)/$(1)/floorplan.odb $(flow_common) flow/lib/gpl.tcl flow/lib/scan.tcl \
    flow/lib/checks.tcl flow/$(1)/setup.tcl constraints/$(1)_func.sdc FORCE
	$$(stamp)
$(BUILD)/$(1)/gpl.odb: $(BUILD)/$(1)/gpl.stamp
	$$(call timed,$(1),gpl,$$($(1)_env) $(LAYOUT) flow/lib/gpl.tcl)
	@$(LOG_CHECK) $(BUILD)/$(1)/gpl.log

# Spares, repair, detailed placement
$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/gpl.odb $(flow_common) flow/lib/place.tcl flow/lib/spares.tcl \
    flow/$(1)/setup.tcl constraints/$(1)_func.sdc FORCE
	$$(stamp)
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.stamp
	$$(call timed,$(1),place,$$($(1)_env) $(LAYOUT) flow/lib/place.tcl)
	@$(LOG_CHECK) $(BUILD)/$(1)/place.log

# Picture of the placed level
$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb flow/lib/picture.tcl
	$$(call timed,$(1),picture,$$($(1)_env) QT_QPA_PLATFORM=offscreen $(PICTURE) flow/lib/picture.tcl)

synth-$(1):     $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
gpl-$(1):       $(BUILD)/$(1)/gpl.odb
place-$(1):     $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/place.png

# Early sign-off on the placed DEF
early-$(1): $(BUILD)/$(1)/place.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place.def
endef

$(eval $(call level_rules,band))
$(eval $(call level_rules,top))

# ----------------------------------------------------------------------------
# Band views for the top
# ----------------------------------------------------------------------------
# Abstract LEF and one Liberty model per corner, each in its own session.
band_views := $(BUILD)/band/mxu_band.lef \
              $(foreach corner,slow typical fast,$(BUILD)/band/mxu_band_$(corner).lib)

$(BUILD)/band/views.stamp: $(BUILD)/band/place.odb $(flow_common) flow/lib/views.tcl \
    constraints/band_func.sdc FORCE
	$(stamp)
$(BUILD)/band/mxu_band.lef: $(BUILD)/band/views.stamp
	$(call timed,band,views_lef,$(band_env) VIEW_CORNER=lef $(LAYOUT) flow/lib/views.tcl)
$(BUILD)/band/mxu_band_%.lib: $(BUILD)/band/views.stamp
	$(call timed,band,views_$*,$(band_env) VIEW_CORNER=$* $(LAYOUT) flow/lib/views.tcl)

views-band: $(band_views)

# ----------------------------------------------------------------------------
# Equivalence of the band's last CI netlist with its RTL
# ----------------------------------------------------------------------------
eqcheck-band: $(BUILD)/band/gpl.odb
	$(call timed,band,eqcheck,$(EQCHECK_RUN) band $(band_module) "$(band_rtl)" "$(band_libs)" $(BUILD)/band/gpl.v)

FORCE:
