# ----------------------------------------------------------------------------
# utilization.tcl : placed standard-cell utilization of a level
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set level [check_env CHECK_LEVEL band]
set name "utilization $level"
set block [check_read_design $name]

# Windows of the Block specification, section 8.2: the scan netlist's
# 3,474 um2 with 8.7 to 13.0% growth once routed, and with none to 13.0%
# while placed, over the 8,375.5 um2 of free core that 46% asks for
set stage [check_env CHECK_STAGE final]
set window [expr {$stage eq "final" ? {0.451 0.469} : {0.415 0.469}}]
set low  [check_env CHECK_UTIL_MIN [lindex $window 0]]
set high [check_env CHECK_UTIL_MAX [lindex $window 1]]

# Core less macros
set core [$block getCoreArea]
set core_area [expr {[check_um [$core dx]] * [check_um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} {
      set macro_area [expr {$macro_area + [check_um $dx] * [check_um $dy]}]
    }
    continue
  }
  if {[check_is_physical_only $master]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  incr cells
  set cell_area [expr {$cell_area + [check_um [$master getWidth]] * [check_um [$master getHeight]]}]
}

set free_area [expr {$core_area - $macro_area}]
check_result [expr {$unplaced == 0 && $cells > 0}] "placed cells" "$cells cells, $unplaced unplaced" "all placed"
check_result [expr {$free_area > 0}] "core less macros" \
  [format "%.1f um2 (core %.1f, macros %.1f)" $free_area $core_area $macro_area] "above 0"
if {$free_area > 0} {
  set ratio [expr {$cell_area / $free_area}]
  check_result [expr {$ratio >= $low && $ratio <= $high}] "utilization" \
    [format "%.1f%% (%.1f um2 of cells)" [expr {100 * $ratio}] $cell_area] \
    [format "%.1f%% to %.1f%% at %s, floorplan 46%%" [expr {100 * $low}] [expr {100 * $high}] $stage]
}

check_finish $name
