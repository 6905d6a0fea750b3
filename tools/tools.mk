# ----------------------------------------------------------------------------
# tools.mk : tool commands used by the Makefile
# ----------------------------------------------------------------------------

SYNTHESIS    := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
LAYOUT       := laypnr -exit
EQUIVALENCE  := eqcheck
SIMULATOR    := poppy
PICTURE      := openroad -no_init -no_splash -exit
EXTRACTION   := openroad -no_init -no_splash -exit
TIMER        := sta -no_splash -exit
PICTURE_GUI  := openroad -gui -no_init -no_splash
LOG_CHECK    := tools/check_log.sh
EQUIV_RUN    := tools/eqcheck.sh
FOUR_STATE   := tools/four_state.sh
EQUIV_SUMMARY := tools/equiv_summary.sh

# Hold repair that lifts missed ends to the margin and pads none that meet it
export LAYOUT_HOLD_EXACT := -hold_missed_only -hold_beyond 0

# Held route of a metal-only change: no cell added for antennas or timing,
# and the routed nets checked for opens
export LAYOUT_ROUTE_WIRING_ONLY := -bridge_antennas -no_timing
export LAYOUT_CHECK_OPENS       := check_wiring -verbose
