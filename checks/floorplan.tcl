# ----------------------------------------------------------------------------
# floorplan.tcl : placed-design floorplan and flow-setting rules
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set level [check_env CHECK_LEVEL band]
set name "floorplan $level"
if {$level ni {band top}} {
  check_result 0 "level" $level "band or top"
  check_finish $name
}
set block [check_read_design $name]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set band_master [check_env CHECK_BAND_MASTER mxu_band]

# ----------------------------------------------------------------------------
# Rules per level
# ----------------------------------------------------------------------------
# Aspect is the long side over the short one, with a 5% tolerance.
if {$level eq "band"} {
  set aspect_target 2.0
  set aspect_long   x
  set macro_counts  [list fakeram7_128x64 4]
  set pin_sides {
    south {col_in_*}
    north {col_out_*}
    west  {ctl_* core_clk core_rst test_mode scan_en scan_in* scan_out*}
    east  {sum_*}
  }
  set chain_count 6
} else {
  set aspect_target 2.6
  set aspect_long   y
  set macro_counts  [list fakeram_256x128 6 $band_master 4]
  set pin_sides {
    south {op_*}
    east  {res_*}
    west  {desc_* apb_* core_clk core_rst_n test_mode scan_en scan_in* scan_out*}
  }
  set chain_count 13
}
set aspect_tolerance [check_env CHECK_ASPECT_TOLERANCE 0.05]
set channel_max_um   [check_env CHECK_CHANNEL_MAX_UM 12.0]
set pin_align_um     [check_env CHECK_PIN_ALIGN_UM 0.5]
set chain_flops_max  [check_env CHECK_CHAIN_FLOPS_MAX 1000]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
# Settings are read in the forms a flow writes them (make assignments, Tcl
# env settings, set_routing_layers, or the signal_layers and macro_halo
# variables of the level's setup), the last one in file order winning.
proc read_settings {files} {
  set values [dict create]
  foreach file $files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach line [split $text "\n"] {
      regsub {^\s*#.*$} $line "" line
      set line [string trim $line]
      if {[regexp {^(?:export\s+|override\s+)*([A-Z_]+)\s*[:?+]?=\s*(.*)$} $line -> key value]
          || [regexp {^set\s+(?:::)?env\(([A-Z_]+)\)\s+(.*)$} $line -> key value]} {
        dict set values $key [string trim $value " \t\"{}"]
      }
      if {[regexp {^set_routing_layers\s.*-signal\s+\{?\s*(M\d+)-(M\d+)} $line -> low high]
          || [regexp {^set\s+signal_layers\s+\{?\s*(M\d+)-(M\d+)} $line -> low high]} {
        dict set values MIN_ROUTING_LAYER $low
        dict set values MAX_ROUTING_LAYER $high
      }
      if {[regexp {^set\s+macro_halo\s+([\d.]+)\s*$} $line -> halo]} {
        dict set values MACRO_PLACE_HALO "$halo $halo"
      }
    }
  }
  return $values
}

set settings_files [check_env CHECK_SETTINGS ""]
set readable {}
foreach file $settings_files {
  if {[file readable $file]} {
    lappend readable $file
  }
}
set settings [read_settings $readable]
check_result [expr {[llength $readable] > 0 && [llength $readable] == [llength $settings_files]}] \
  "flow settings" "[llength $readable] of [llength $settings_files] files read" "the flow's setup files for $level"

# Top layer from the level's locked limits
set top_layer ""
set limits_file [check_env CHECK_LIMITS signoff/$level.limits.toml]
if {[file readable $limits_file]} {
  set handle [open $limits_file]
  regexp {top_layer\s*=\s*"(M\d+)"} [read $handle] -> top_layer
  close $handle
}
set top_level 0
if {$top_layer ne "" && [$tech findLayer $top_layer] ne "NULL"} {
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
}

# Routing layers
set low  [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : ""}]
set high [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : ""}]
set low_layer  [expr {$low  eq "" ? "NULL" : [$tech findLayer $low]}]
set high_layer [expr {$high eq "" ? "NULL" : [$tech findLayer $high]}]
if {$top_level == 0} {
  check_result 0 "routing layers" "no top_layer in $limits_file" "limits of the level"
} elseif {$low_layer eq "NULL" || $high_layer eq "NULL"} {
  check_result 0 "routing layers" "not set (min '$low', max '$high')" "M1 to $top_layer"
} else {
  set ok [expr {[$low_layer getRoutingLevel] >= 1 && [$high_layer getRoutingLevel] <= $top_level
                && [$low_layer getRoutingLevel] <= [$high_layer getRoutingLevel]}]
  check_result $ok "routing layers" "$low to $high" "within M1 to $top_layer"
}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
set width  [check_um [$die dx]]
set height [check_um [$die dy]]
set aspect [expr {$aspect_long eq "x" ? $width / $height : $height / $width}]
set aspect_low  [expr {$aspect_target * (1 - $aspect_tolerance)}]
set aspect_high [expr {$aspect_target * (1 + $aspect_tolerance)}]
set shape [expr {$aspect_long eq "x" ? "wide" : "tall"}]
check_result [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] "die aspect" \
  [format "%.2f %s (%.2f x %.2f um)" $aspect $shape $width $height] \
  [format "%.2f to %.2f %s" $aspect_low $aspect_high $shape]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
set found [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict incr found [[$inst getMaster] getName]
  }
}
set expected [lsort -stride 2 $macro_counts]
set measured {}
foreach {master count} [lsort -stride 2 $found] {
  lappend measured "$count x $master"
}
set wanted {}
foreach {master count} $expected {
  lappend wanted "$count x $master"
}
check_result [expr {[lsort -stride 2 $found] eq $expected}] "macro count" \
  [expr {[llength $measured] ? [join $measured ", "] : "none"}] [join $wanted ", "]

# Pins face the side nearest to the mean centre of the macro's signal pins.
proc facing {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distance [dict create \
    west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

# Orientation: band west banks mirrored (pins east), east banks as drawn
# (pins west); top banks with pins west.
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq $band_master} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set side [facing $inst]
  if {$level eq "band"} {
    set half [expr {([$box xMin] + [$box xMax]) / 2.0 < $core_middle ? "west" : "east"}]
    if {$half eq "west"} {
      set ok [expr {$orient eq "MY" && $side eq "east"}]
      set limit "MY, pins east"
    } else {
      set ok [expr {$orient eq "R0" && $side eq "west"}]
      set limit "R0, pins west"
    }
    check_result $ok "orientation [$inst getName]" "$orient, pins $side, $half half" $limit
  } else {
    check_result [expr {$orient in {R0 MX} && $side eq "west"}] "orientation [$inst getName]" \
      "$orient, pins $side" "R0 or MX, pins west"
  }
}

# Core and placement grid
# A macro origin needs only the manufacturing grid. Its signal pins must sit
# on the preferred-direction tracks of their layer, so the router reaches
# them without off-track jogs. Rows are cut back to the halo, so the row
# pitch does not constrain a macro.
set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
check_result [expr {[llength $outside] == 0}] "macros inside core" \
  "[llength $outside] outside [join [lrange $outside 0 1]]" "0 outside"

proc track_set {block layer} {
  global track_sets
  set key [$layer getName]
  if {![info exists track_sets($key)]} {
    set track_sets($key) [dict create]
    set grid [$block findTrackGrid $layer]
    if {$grid ne "NULL"} {
      set along [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
      foreach coordinate $along {
        dict set track_sets($key) $coordinate 1
      }
    }
  }
  return $track_sets($key)
}

set grid_step [$tech getManufacturingGrid]
if {$grid_step <= 0} {
  set grid_step 1
}
set off_grid {}
set pins_checked 0
set off_track {}
foreach inst $macros {
  lassign [$inst getOrigin] x y
  if {$x % $grid_step != 0 || $y % $grid_step != 0} {
    lappend off_grid [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mpins [[$iterm getMTerm] getMPins]
    if {[llength $mpins] == 0 || [llength [[lindex $mpins 0] getGeometry]] == 0} {
      continue
    }
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    incr pins_checked
    set pin [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    } else {
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    if {![dict exists [track_set $block $layer] $centre]} {
      lappend off_track "[$inst getName] [[$iterm getMTerm] getName]"
    }
  }
}
check_result [expr {[llength $off_grid] == 0 && [llength $off_track] == 0 && $pins_checked > 0}] \
  "macros on grid" \
  "[llength $off_grid] off grid, [llength $off_track] of $pins_checked pins off tracks [join [lrange $off_track 0 0]]" \
  [format "%.3f um grid, pins on tracks" [check_um $grid_step]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A halo in the DEF wins; otherwise the halo that the flow declares.
set declared ""
if {[dict exists $settings MACRO_PLACE_HALO]} {
  set declared [dict get $settings MACRO_PLACE_HALO]
}
set zones {}
set undeclared 0
set dbu [$tech getDbUnitsPerMicron]
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  } elseif {[regexp {^([\d.]+)\s+([\d.]+)$} $declared -> halo_x halo_y]} {
    set x [expr {round($halo_x * $dbu)}]
    set y [expr {round($halo_y * $dbu)}]
    set margins [list $x $y $x $y]
  } else {
    incr undeclared
    continue
  }
  lassign $margins left bottom right top
  lappend zones [list [$inst getName] [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
# Rows within a halo would let the legalizer put logic there. Before
# detailed placement (floorplan, gpl) the global placer leaves cells off
# the rows and up to a micron or two over a halo edge, so only fixed cells
# and the rows are judged at those stages.
set stage [check_env CHECK_STAGE ""]
set legalized [expr {$stage ni {floorplan gpl}}]
set intruders {}
set intruder_masters [dict create]
set unlegalized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone macro x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {!$legalized && [$inst getPlacementStatus] eq "PLACED"} {
        incr unlegalized
      } else {
        lappend intruders "[$inst getName] at $macro"
        dict incr intruder_masters [[$inst getMaster] getName]
      }
      break
    }
  }
}
set covered_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach zone $zones {
    lassign $zone macro x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend covered_rows "[$row getName] at $macro"
      break
    }
  }
}
set halo_text [expr {$declared eq "" ? "DEF halos" : "$declared um"}]
check_result [expr {$undeclared == 0 && [llength $macros] > 0}] "macro halos declared" \
  "[expr {[llength $macros] - $undeclared}] of [llength $macros] macros ($halo_text)" "every macro"
set masters {}
foreach {master count} [lsort -stride 2 -integer -decreasing -index 1 $intruder_masters] {
  lappend masters "$count $master"
}
set keep_out_text "[llength $intruders] cells, [llength $covered_rows] rows in halos"
if {[llength $masters] > 0} {
  append keep_out_text " ([join $masters {, }]) [lindex $intruders 0]"
}
if {[llength $covered_rows] > 0} {
  append keep_out_text " [lindex $covered_rows 0]"
}
if {$unlegalized > 0} {
  append keep_out_text ", $unlegalized unlegalized cells not judged at $stage"
}
check_result [expr {[llength $intruders] == 0 && [llength $covered_rows] == 0}] "keep-outs" \
  $keep_out_text "0 cells, 0 rows"

# ----------------------------------------------------------------------------
# Channels at the top
# ----------------------------------------------------------------------------
if {$level eq "top"} {
  set banks {}
  set bands {}
  foreach inst $macros {
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    if {[[$inst getMaster] getName] eq $band_master} {
      lappend bands $entry
    } else {
      lappend banks $entry
    }
  }

  foreach {kind group low_index high_index} [list banks $banks 0 2 bands $bands 1 3] {
    set sorted [lsort -integer -index $low_index $group]
    set widest ""
    set worst_ok 1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [check_um [expr {[lindex $sorted $i $low_index] - [lindex $sorted [expr {$i - 1}] $high_index]}]]
      if {$widest eq "" || $gap > $widest} {
        set widest $gap
      }
      if {$gap < 0 || $gap > $channel_max_um} {
        set worst_ok 0
      }
    }
    if {$widest eq ""} {
      check_result 0 "channels between $kind" "fewer than two $kind" "at most $channel_max_um um"
    } else {
      check_result $worst_ok "channels between $kind" [format "widest %.2f um" $widest] \
        "0 to $channel_max_um um"
    }
  }

  if {[llength $banks] > 0 && [llength $bands] > 0} {
    set bank_top  [lindex [lsort -integer -index 3 $banks] end 3]
    set band_base [lindex [lsort -integer -index 1 $bands] 0 1]
    check_result [expr {$band_base >= $bank_top}] "bands above banks" \
      [format "lowest band %.2f um, bank row top %.2f um" [check_um $band_base] [check_um $bank_top]] \
      "band above bank row"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_side {bterm die} {
  set box [$bterm getBBox]
  if {[llength [$bterm getBPins]] == 0} {
    return unplaced
  }
  set distance [dict create \
    west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
}

set by_side [dict create]
set stray {}
set highest_pin_level 0
set highest_pin_layer ""
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_pins $bterm
  set pin [$bterm getName]
  set rule ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set rule $side
        break
      }
    }
    if {$rule ne ""} {
      break
    }
  }
  if {$rule eq ""} {
    lappend stray $pin
    continue
  }
  dict lappend by_side $rule [list $pin [pin_side $bterm $die]]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $highest_pin_level} {
        set highest_pin_level [$layer getRoutingLevel]
        set highest_pin_layer [$layer getName]
      }
    }
  }
}

foreach {side patterns} $pin_sides {
  set pins [expr {[dict exists $by_side $side] ? [dict get $by_side $side] : {}}]
  set wrong {}
  foreach entry $pins {
    lassign $entry pin placed
    if {$placed ne $side} {
      lappend wrong "$pin $placed"
    }
  }
  check_result [expr {[llength $pins] > 0 && [llength $wrong] == 0}] "pin side $side" \
    "[llength $wrong] of [llength $pins] off [join [lrange $wrong 0 0]]" "[join $patterns { }] on $side"
}
check_result [expr {[llength $stray] == 0}] "pins without a side rule" \
  "[llength $stray] [join [lrange $stray 0 1]]" "0"
check_result [expr {$top_level > 0 && $highest_pin_level > 0 && $highest_pin_level <= $top_level}] \
  "pin layers" "highest $highest_pin_layer" "at most $top_layer"

# A column's south and north pins line up, so stacked bands connect straight.
if {$level eq "band"} {
  set pairs 0
  set unpaired {}
  set worst 0.0
  set worst_pin ""
  foreach bterm $signal_pins {
    set pin [$bterm getName]
    if {![regsub {^col_in_} $pin col_out_ partner]} {
      continue
    }
    set other [$block findBTerm $partner]
    if {$other eq "NULL"} {
      lappend unpaired $pin
      continue
    }
    incr pairs
    set box_in  [$bterm getBBox]
    set box_out [$other getBBox]
    set dx [check_um [expr {abs(([$box_in xMin] + [$box_in xMax]) - ([$box_out xMin] + [$box_out xMax])) / 2.0}]]
    if {$dx > $worst} {
      set worst $dx
      set worst_pin $pin
    }
  }
  check_result [expr {$pairs > 0 && [llength $unpaired] == 0 && $worst <= $pin_align_um}] \
    "column pin alignment" \
    [format "%d pairs, worst %.3f um %s, %d unpaired" $pairs $worst $worst_pin [llength $unpaired]] \
    "within $pin_align_um um"
}

# Scan chains
# ----------------------------------------------------------------------------
# Every scan input (flop SI, band scan_in, scan_out port) is traced back to
# its driver and the chains are then read off the predecessor map. Tracing
# forward from a flop would follow its functional fanout through inverters
# and reach unrelated SI pins.
proc signal_iterms {inst io} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $io && [$iterm getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

# Driver of a scan input, through single-input cells (buffers, inverters)
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
          return "in $index"
        }
        return [list port [$bterm getName]]
      }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      return [list net [$net getName] [llength $drivers]]
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> index]} {
        return [list block [$inst getName] $index]
      }
      return [list logic [$inst getName]]
    }
    if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      return [list flop [$inst getName]]
    }
    set inputs [signal_iterms $inst INPUT]
    if {[llength $inputs] != 1 || [llength [signal_iterms $inst OUTPUT]] != 1} {
      return [list logic [$inst getName]]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "open"
}

# Clock root of a flop, through buffers, inverters and clock gates
set clock_roots [dict create]
proc clock_root {iterm} {
  global clock_roots
  set net [$iterm getNet]
  set path {}
  set root "unclocked"
  while {$net ne "NULL"} {
    set key [$net getName]
    if {[dict exists $clock_roots $key]} {
      set root [dict get $clock_roots $key]
      break
    }
    lappend path $key
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set root $port
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL" || [llength $path] > 64} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next NULL
    if {[regexp {^ICG} $master]} {
      set next [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set next [lindex [signal_iterms $inst INPUT] 0]
    } else {
      set root "logic $master"
      break
    }
    set net [expr {$next eq "" || $next eq "NULL" ? "NULL" : [$next getNet]}]
  }
  foreach key $path {
    dict set clock_roots $key $root
  }
  return $root
}

# Predecessor map
# A flop or band chain is one node as sink and as source ("flop NAME",
# "block INST i"), so the walk passes through it on the same key.
# Spare flops (output unloaded) and plain synchronizer flops are not
# expected on a chain.
proc unloaded {inst} {
  foreach iterm [signal_iterms $inst OUTPUT] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

set successors [dict create]
set scan_flops {}
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^SDF} $master_name] && [unloaded $inst]} {
    incr spare_flops
  } elseif {[regexp {^SDF} $master_name]} {
    lappend scan_flops [$inst getName]
    set si [$inst findITerm SI]
    set net [expr {$si eq "NULL" ? "NULL" : [$si getNet]}]
    dict lappend successors [scan_source $net] [list flop [$inst getName]]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    incr plain_flops
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
        dict lappend successors [scan_source [$iterm getNet]] [list block [$inst getName] $index]
      }
    }
  }
}
set chain_starts {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} $port -> index]} {
    dict lappend successors [scan_source [$bterm getNet]] "out $index"
  } elseif {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in\[(\d+)\]$} $port -> index]} {
    lappend chain_starts $index
  }
}

# Chains from the scan_in ports
proc follow_chain {successors index} {
  set node "in $index"
  set flops {}
  set blocks {}
  set seen [dict create]
  while 1 {
    set next [expr {[dict exists $successors $node] ? [dict get $successors $node] : {}}]
    if {[llength $next] == 0} {
      set state [expr {$node eq "in $index" ? "unstitched" : "ends at $node"}]
      return [list $state $flops $blocks ""]
    }
    if {[llength $next] > 1} {
      return [list "forks after $node" $flops $blocks ""]
    }
    set node [lindex $next 0]
    if {[dict exists $seen $node]} {
      return [list "loops at $node" $flops $blocks ""]
    }
    dict set seen $node 1
    lassign $node kind name pin
    switch $kind {
      out   { return [list done $flops $blocks "scan_out\[$name\]"] }
      flop  { lappend flops $name }
      block { lappend blocks "$name scan_in\[$pin\]" }
    }
  }
}

set traces [dict create]
set memberships [dict create]
set elsewhere {}
foreach index [lsort -integer $chain_starts] {
  set trace [follow_chain $successors $index]
  dict set traces $index $trace
  lassign $trace state flops blocks end
  foreach flop $flops {
    dict lappend memberships $flop $index
  }
  if {$state ne "unstitched" && $end ne "scan_out\[$index\]"} {
    lappend elsewhere "scan_in\[$index\] [expr {$state eq "done" ? "to $end" : $state}]"
  }
}

if {$level eq "band"} {
  set own_chains {0 1 2 3 4 5}
  set domain_of {}
  foreach index $own_chains {
    dict set domain_of $index core_clk
  }
} else {
  # Band chains take scan_in[23:0]; the top's own core chains follow, and
  # the highest scan_in bit is the APB chain.
  set last_chain 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && $index > $last_chain} {
      set last_chain $index
    }
  }
  set own_chains {}
  set domain_of {}
  for {set index 24} {$index <= $last_chain} {incr index} {
    lappend own_chains $index
    dict set domain_of $index [expr {$index == $last_chain ? "apb_clk" : "core_clk"}]
  }
}

set stitched 0
foreach index $own_chains {
  if {[dict exists $traces $index] && [lindex [dict get $traces $index] 0] ne "unstitched"} {
    incr stitched
  }
}

set plain_text "$plain_flops plain and $spare_flops spare flops left out"
if {$stitched == 0} {
  check_not_run scan "scan chains" "no scan_in port reaches a scan flop ([llength $scan_flops] scan flops)"
} else {
  foreach index $own_chains {
    set want [dict get $domain_of $index]
    if {![dict exists $traces $index]} {
      check_result 0 "chain scan_in\[$index\]" "no scan_in\[$index\] port" "1 to $chain_flops_max flops, $want only"
      continue
    }
    lassign [dict get $traces $index] state flops blocks end
    set domains {}
    foreach flop $flops {
      set domain [clock_root [[$block findInst $flop] findITerm CLK]]
      if {$domain ni $domains} {
        lappend domains $domain
      }
    }
    set count [llength $flops]
    set ok [expr {$state eq "done" && $end eq "scan_out\[$index\]" && [llength $blocks] == 0
                  && $count > 0 && $count <= $chain_flops_max && $domains eq [list $want]}]
    set how [expr {$state eq "done" ? "to $end" : $state}]
    if {[llength $blocks] > 0} {
      append how ", through [llength $blocks] band chains"
    }
    check_result $ok "chain scan_in\[$index\]" "$count flops, [join $domains {, }], $how" \
      "1 to $chain_flops_max flops, $want only"
  }

  # Band chains cross the top on the band pins of the same number.
  if {$level eq "top"} {
    set through 0
    set first_bad ""
    for {set index 0} {$index < 24} {incr index} {
      set expected [list "u_band_[expr {$index / 6}] scan_in\[[expr {$index % 6}]\]"]
      set trace [expr {[dict exists $traces $index] ? [dict get $traces $index] : {unstitched {} {} ""}}]
      lassign $trace state flops blocks end
      if {$state eq "done" && $end eq "scan_out\[$index\]" && [llength $flops] == 0 && $blocks eq $expected} {
        incr through
      } elseif {$first_bad eq ""} {
        set first_bad "scan_in\[$index\] $state"
      }
    }
    check_result [expr {$through == 24}] "band chains at the top" \
      "$through of 24 through their band $first_bad" "24"
  }

  set off_chains {}
  set doubled {}
  foreach flop $scan_flops {
    if {![dict exists $memberships $flop]} {
      lappend off_chains $flop
    } elseif {[llength [dict get $memberships $flop]] > 1} {
      lappend doubled $flop
    }
  }
  check_result [expr {$stitched == $chain_count}] "chain count" "$stitched stitched" "$chain_count"
  check_result [expr {[llength $off_chains] == 0}] "scan flops off chains" \
    "[llength $off_chains] of [llength $scan_flops], $plain_text [join [lrange $off_chains 0 0]]" "0"
  check_result [expr {[llength $doubled] == 0}] "scan flops on two chains" \
    "[llength $doubled] [join [lrange $doubled 0 0]]" "0"
  check_result [expr {[llength $elsewhere] == 0}] "chains ending elsewhere" \
    "[llength $elsewhere] of [llength $chain_starts] [join [lrange $elsewhere 0 0]]" "0"
}

check_finish $name
