# ----------------------------------------------------------------------------
# picture.tcl : PNG of a placed or routed level from its DEF
# ----------------------------------------------------------------------------

set level    $::env(FLOW_LEVEL)
set build    $::env(FLOW_BUILD)
set stage    $::env(FLOW_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach view $block_lefs {
    read_lef $view
}
read_def $build/$stage.def

# Cells and macros only: the supply grid hides the placement.
if {![info exists ::env(FLOW_MARK)]} {
    save_image -width [expr {$stage eq "final" ? 800 : 1200}] -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} $build/$stage.png
    exit
}

# Cells that FLOW_MARK names (patterns) are marked, in the GUI's session,
# since selection needs it, and the picture takes the die alone.
foreach pattern $::env(FLOW_MARK) {
    select -type Inst -name $pattern -highlight 0
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Nets that FLOW_MARK_NETS lists (a file, one a line) are drawn in a second
# colour over the cells, for a change made in metal alone.
if {[info exists ::env(FLOW_MARK_NETS)]} {
    set file [open $::env(FLOW_MARK_NETS)]
    foreach name [split [string trim [read $file]] "\n"] {
        select -type Net -name [string map {\\ {}} $name] -highlight 1
    }
    close $file
}

# FLOW_AREA (x0 y0 x1 y1, microns) takes part of the die, else the whole
set block [ord::get_db_block]
set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area  [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
if {[info exists ::env(FLOW_AREA)]} {
    set area $::env(FLOW_AREA)
}
save_image -area $area -width 1000 $build/${stage}_marked.png
exit
