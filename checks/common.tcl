# ----------------------------------------------------------------------------
# common.tcl : shared reading and reporting for design rules
# ----------------------------------------------------------------------------

set check_passed 0
set check_failed 0
set check_not_run 0

# Results
proc check_line {status item measured limit} {
  puts [format "%-8s %-30s %-40s %s" $status $item $measured $limit]
}

proc check_result {ok item measured limit} {
  global check_passed check_failed
  if {$ok} {
    incr check_passed
    check_line PASS $item $measured $limit
  } else {
    incr check_failed
    check_line FAIL $item $measured $limit
  }
}

# An item that can't be judged yet is a failure, unless the caller has
# declared its stage as not reached (CHECK_NOT_REACHED holds stage names).
proc check_not_run {stage item reason} {
  global check_failed check_not_run
  set declared [expr {[info exists ::env(CHECK_NOT_REACHED)] ? $::env(CHECK_NOT_REACHED) : ""}]
  if {$stage in $declared} {
    incr check_not_run
    check_line "NOT RUN" $item $reason "stage $stage declared not reached"
  } else {
    incr check_failed
    check_line "NOT RUN" $item $reason "counted as a failure, stage $stage expected"
  }
}

proc check_finish {name} {
  global check_passed check_failed check_not_run
  puts "$name: $check_passed passed, $check_failed failed, $check_not_run not run"
  exit [expr {$check_failed > 0 ? 1 : 0}]
}

proc check_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Design
# LEF views come from CHECK_LEF, else the kit's technology, cells and SRAMs.
proc check_read_design {name} {
  set platform [check_env FLOW_HOME /opt/orfs/flow]/platforms/asap7/lef
  set kit_lef [list \
    $platform/asap7_tech_1x_201209.lef \
    $platform/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/fakeram7_128x64.lef \
    $platform/fakeram_256x128.lef]
  set lef_files [concat $kit_lef [check_env CHECK_LEF ""]]
  set def_file [check_env CHECK_DEF ""]

  set missing {}
  foreach file [concat $lef_files [list $def_file]] {
    if {$file eq "" || ![file readable $file]} {
      lappend missing [expr {$file eq "" ? "CHECK_DEF unset" : $file}]
    }
  }
  if {[llength $missing] > 0} {
    check_result 0 "input" "missing: [join $missing {, }]" "placed DEF and LEF views"
    check_finish $name
  }

  foreach file $lef_files {
    if {[catch {read_lef $file} message]} {
      check_result 0 "input" "LEF not read: $message" $file
      check_finish $name
    }
  }
  if {[catch {read_def $def_file} message] || [ord::get_db_block] eq "NULL"} {
    check_result 0 "input" "DEF not read: $message" $def_file
    check_finish $name
  }
  return [ord::get_db_block]
}

# Geometry
proc check_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc check_is_physical_only {master} {
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
    return 1
  }
  return [regexp {^(FILL|DECAP|TAPCELL)} [$master getName]]
}
