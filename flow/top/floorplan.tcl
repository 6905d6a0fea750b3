# ----------------------------------------------------------------------------
# floorplan.tcl : top die, banks, bands, pins and power grid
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
# Bank row
# ----------------------------------------------------------------------------
# Input banks 0 to 3, then weight banks 0 and 1, west to east along the
# south edge. Each bank's pins face west into the channel beside it.
set banks {}
foreach group {u_input_buffer u_weight_buffer} {
    foreach inst [lsort -dictionary [lmap inst [instances_of fakeram_256x128] { $inst getName }]] {
        if {[string match $group.* $inst]} { lappend banks $inst }
    }
}
set bank_master [[[ord::get_db_block] findInst [lindex $banks 0]] getMaster]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set bank_pitch  [expr {$core_width / [llength $banks]}]
set bank_y      [expr {ceil($core_lly / 0.048) * 0.048}]

set index 0
foreach name $banks {
    set x [snap [expr {$core_llx + ($index + 1) * $bank_pitch - $bank_width}] 0.054]
    place_macro -macro_name $name -location [list $x $bank_y] -orientation R0 -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    # Room for the hold buffers of its inputs along the pin edge
    create_blockage -region [list [expr {$x - $macro_halo - $pin_strip_width}] $bank_y \
                                  [expr {$x - $macro_halo}] [expr {$bank_y + $bank_height}]] \
        -max_density $pin_strip_density
    incr index
}

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------
# Stacked above the strip, u_band_0 lowest, all at one x so that each
# band's col_out pins meet the next band's col_in pins across the channel.
# The band's pins lie on its own tracks, so its origin moves by whole track
# pitches: x by 0.432 um (M3, M5 and the site), y by 2.16 um (M4 and the row).
set band_master [[[ord::get_db_block] findInst u_band_0] getMaster]
set band_height [microns [$band_master getHeight]]
set band_x [snap [expr {$core_llx + $west_channel}] 0.432]
set band_y [expr {floor(($bank_y + $bank_height + $strip_height) / 2.16) * 2.16}]
for {set band 0} {$band < 4} {incr band} {
    set y [expr {$band_y + $band * ($band_height + $band_gap)}]
    place_macro -macro_name u_band_$band -location [list $band_x $y] -orientation R0 -exact
    [[ord::get_db_block] findInst u_band_$band] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

# Ingress, south: spread over the bank channels, where the operand buses
# climb to the ingress in the strip
set ingress [port_names {op_tvalid op_tlast op_tdest op_tready op_tdata*}]
set per_channel [expr {int(ceil([llength $ingress] / double([llength $banks])))}]
set index 0
foreach name $banks {
    set x [microns [lindex [[[ord::get_db_block] findInst $name] getOrigin] 0]]
    set group [lrange $ingress [expr {$index * $per_channel}] [expr {($index + 1) * $per_channel - 1}]]
    place_row $group M5 [expr {$x - $macro_halo - ($bank_pitch - $bank_width - $macro_halo) / 2}] 0 0.192
    incr index
}

# Egress, east: beside the drain at the east end of the strip
set strip_middle [expr {$bank_y + $bank_height + $strip_height / 2}]
set egress [port_names {res_tvalid res_tlast res_tready res_tdata*}]
set half [expr {[llength $egress] / 2}]
place_column [lrange $egress 0 [expr {$half - 1}]] M4 $die_width $strip_middle 0.192
place_column [lrange $egress $half end]             M6 $die_width $strip_middle 0.256

# West: descriptors, APB, clocks and resets beside the strip, test ports
# beside band 0 where the chains leave for the bands
set control [port_names {desc_valid desc_ready desc_data* core_clk core_rst_n apb_clk apb_rst_n
                         apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr*
                         apb_pwdata* apb_prdata*}]
set half [expr {[llength $control] / 2}]
place_column [lrange $control 0 [expr {$half - 1}]] M4 0 $strip_middle 0.192
place_column [lrange $control $half end]             M6 0 $strip_middle 0.256
set test [port_names {test_mode scan_en scan_in* scan_out*}]
place_column $test M4 0 [expr {$band_y + $band_height / 2}] 0.192

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The halo cuts every row in the 2.16 um channels between bands, so only
# the column buses cross them.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 and straps on M5 and M6 where the top's own cells
# stand; M7 straps cross the bands' M6 supply pins; an M8 and M9 mesh over
# the whole die carries the feeds. The bank row gets M5 straps at half pitch.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Each M9 strap lies under one column of the chip's connections, which
# alternate VSS and VDD every half feed pitch. M8 runs at a quarter pitch.
set feed_x [feed_origin $die_width]
set feed_y [feed_origin $die_height]
set mesh_width 2.0

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch [expr {$feed_pitch / 4}] \
    -spacing [expr {$feed_pitch / 8 - $mesh_width}] -offset [expr {$feed_y - $mesh_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $feed_pitch \
    -spacing [expr {$feed_pitch / 2 - $mesh_width}] -offset [expr {$feed_x - $mesh_width / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the via spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The drop analysis draws each band's current from the middle of every
# M6 supply pin, so a VSS and VDD strap pair straddles the band's centre
# line, their edges 64 nm to each side. The macro grid's offset places the
# first strap's centre. The other straps follow at 5.4 um.
set band_width  [microns [$band_master getWidth]]
set band_strap_offset [expr {fmod($band_width / 2 - 0.064 - 0.272, 5.4)}]
define_pdn_grid -name bands -voltage_domains CORE -macro -cells mxu_band \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid bands -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset $band_strap_offset
add_pdn_connect -grid bands -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid bands -layers {M7 M8}

define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
pdngen
