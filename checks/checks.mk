# ----------------------------------------------------------------------------
# checks.mk : floorplan, utilization and SLVT rules
# ----------------------------------------------------------------------------
# CHECK_NOT_REACHED names stages that a build has not reached yet (scan), so
# that their items print as NOT RUN without failing. CHECK_BUILD is the
# folder that holds band/ and top/ (build/eco for the revision).

include tools/tools.mk

CHECK_LAYOUT      ?= $(LAYOUT)
CHECK_PYTHON      ?= python3
CHECK_STAGE       ?= gpl
CHECK_LEVELS      ?= band top
CHECK_NOT_REACHED ?=
CHECK_BUILD       ?= build

check_def      = $(CHECK_BUILD)/$(1)/$(CHECK_STAGE).def
CHECK_LEF_band ?=
CHECK_LEF_top  ?= $(wildcard $(CHECK_BUILD)/band/*.lef)
CHECK_SETTINGS_band ?= flow/band/setup.tcl
CHECK_SETTINGS_top  ?= flow/top/setup.tcl
SLVT_INPUT_band ?= $(call check_def,band)
SLVT_INPUT_top  ?= $(call check_def,top)

.PHONY: check-floorplan check-floorplan-band check-floorplan-top check-utilization
.PHONY: check-slvt check-slvt-band check-slvt-top check-selftest

# ----------------------------------------------------------------------------
# Floorplan, keep-outs, pins, layers and chains
# ----------------------------------------------------------------------------
# Every level runs, and the target fails after the last one if any failed.
check_floorplan = CHECK_LEVEL=$(1) CHECK_STAGE=$(CHECK_STAGE) CHECK_DEF=$(call check_def,$(1)) CHECK_LEF="$(CHECK_LEF_$(1))" \
	CHECK_SETTINGS="$(CHECK_SETTINGS_$(1))" CHECK_NOT_REACHED="$(CHECK_NOT_REACHED)" \
	$(CHECK_LAYOUT) checks/floorplan.tcl

check-floorplan:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(call check_floorplan,$(level)) || status=1;) \
	exit $$status

check-floorplan-band:
	$(call check_floorplan,band)

check-floorplan-top:
	$(call check_floorplan,top)

# ----------------------------------------------------------------------------
# Band utilization
# ----------------------------------------------------------------------------
# A miss that signoff/pending lists under the key utilization, at the figure
# that its row gives, is reported as MISS (checks/pending.py).
check-utilization:
	$(CHECK_PYTHON) checks/pending.py utilization -- env CHECK_LEVEL=band CHECK_STAGE=$(CHECK_STAGE) CHECK_DEF=$(call check_def,band) CHECK_LEF="$(CHECK_LEF_band)" \
	$(CHECK_LAYOUT) checks/utilization.tcl

# ----------------------------------------------------------------------------
# SLVT share per level
# ----------------------------------------------------------------------------
check_slvt_band = $(CHECK_PYTHON) checks/slvt.py --level band --top mxu_band $(SLVT_INPUT_band)
check_slvt_top  = $(CHECK_PYTHON) checks/slvt.py --level top --top lahn_mxu --stop mxu_band $(SLVT_INPUT_top)

check-slvt:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(check_slvt_$(level)) || status=1;) \
	exit $$status

check-slvt-band:
	$(check_slvt_band)

check-slvt-top:
	$(check_slvt_top)

# ----------------------------------------------------------------------------
# Each rule fails on its bad input
# ----------------------------------------------------------------------------
check-selftest:
	mkdir -p build/checks/selftest
	CHECK_LAYOUT="$(CHECK_LAYOUT)" $(CHECK_PYTHON) checks/selftest.py build/checks/selftest
