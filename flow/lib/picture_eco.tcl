# ----------------------------------------------------------------------------
# picture_eco.tcl : PNG of a changed level with its ECO cells marked
# ----------------------------------------------------------------------------

set level    $::env(FLOW_LEVEL)
set build    $::env(FLOW_BUILD)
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
read_def $build/final.def

# Selection needs the GUI's session, so this script runs there offscreen.
# The change's cells are the eco_* instances and the renamed flag flops.
select -type Inst -name eco_* -highlight 0
select -type Inst -name zero_q* -highlight 1
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set block [ord::get_db_block]
set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]] \
    -width [expr {$level eq "band" ? 1000 : 600}] $build/eco.png
exit
