# ----------------------------------------------------------------------------
# floorplan.tcl : band die, banks, pins and power grid
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------
set die_width  [expr {$core_width  + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Banks 0 and 1 stack at the west edge, mirrored so that their pins face
# east; banks 2 and 3 stack at the east edge with their pins facing west.
# Origins sit on the M4 track grid (0.048) so the pins land on tracks.
set banks [instances_of fakeram7_128x64]
set bank_width  [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]

set west_x [snap $core_llx 0.054]
set east_x [snap [expr {$core_urx - $bank_width}] 0.054]
set low_y  [expr {ceil($core_lly / 0.048) * 0.048}]
set high_y [expr {floor(($core_ury - $bank_height) / 0.048) * 0.048}]

foreach inst $banks {
    set name [$inst getName]
    regexp {u_bank_(\d)} $name -> index
    switch $index {
        0 { place_macro -macro_name $name -location [list $west_x $low_y]  -orientation MY -exact }
        1 { place_macro -macro_name $name -location [list $west_x $high_y] -orientation MY -exact }
        2 { place_macro -macro_name $name -location [list $east_x $low_y]  -orientation R0 -exact }
        3 { place_macro -macro_name $name -location [list $east_x $high_y] -orientation R0 -exact }
    }
    $inst setPlacementStatus FIRM
}

# Room for hold buffers along each pin edge
set west_strip [expr {$west_x + $bank_width + $macro_halo}]
set east_strip [expr {$east_x - $macro_halo}]
foreach y [list $low_y $high_y] {
    set top [expr {$y + $bank_height}]
    create_blockage -region [list $west_strip $y [expr {$west_strip + $pin_strip_width}] $top] \
        -max_density $pin_strip_density
    create_blockage -region [list [expr {$east_strip - $pin_strip_width}] $y $east_strip $top] \
        -max_density $pin_strip_density
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Column c owns one slot of the span between the banks. Its south and north
# pins take the same x, so that bands stack with straight column buses:
# activation, valid and tile start on M5, weight and precision on M3.
set span_llx [expr {$west_strip + $pin_strip_width}]
set span_urx [expr {$east_strip - $pin_strip_width}]
set slot [expr {($span_urx - $span_llx) / 8}]

proc column_pins {side column} {
    set act {}
    set wt {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend act "${side}_act\[[expr {32 * $column + $bit}]\]"
        lappend wt  "${side}_wt\[[expr {32 * $column + $bit}]\]"
    }
    lappend act "${side}_act_valid\[$column\]" "${side}_tile_start\[$column\]"
    lappend wt  "${side}_prec\[[expr {2 * $column}]\]" "${side}_prec\[[expr {2 * $column + 1}]\]"
    return [list $act $wt]
}

set south 0
set north $die_height
for {set column 0} {$column < 8} {incr column} {
    set x [expr {$span_llx + ($column + 0.5) * $slot}]
    foreach side {col_in col_out} y [list $south $north] {
        lassign [column_pins $side $column] act wt
        place_row $act M5 $x $y 0.192
        place_row $wt  M3 $x $y 0.144
    }
}

# Weight valid and hop serve every column: middle of the span
set middle [expr {($span_llx + $span_urx) / 2}]
foreach side {col_in col_out} y [list $south $north] {
    place_row [list ${side}_wt_valid ${side}_wt_hop\[0\] ${side}_wt_hop\[1\] ${side}_wt_hop\[2\]] \
        M5 $middle $y 0.192
}

# West: commands, clock, reset and test, between the west banks
set west {}
foreach pattern {ctl_* core_clk core_rst test_mode scan_en scan_in* scan_out*} {
    foreach port [get_ports $pattern] { lappend west [get_full_name $port] }
}
place_column $west $pin_layer_ew 0 [expr {$die_height / 2}] 0.192

# East: sums, between the east banks
set east {}
foreach port [get_ports sum_*] { lappend east [get_full_name $port] }
place_column $east $pin_layer_ew $die_width [expr {$die_height / 2}] 0.192

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps, supply pins on the M6 straps. The banks
# join through their M4 straps to the M5 straps above them.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The banks draw two thirds of the band's power, and with the core's M5
# straps alone the drop at bank 0 was 0.69% against the band's 0.5%. M5
# straps at half pitch over the banks double their joins to the M6 pins.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_128x64 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
pdngen
