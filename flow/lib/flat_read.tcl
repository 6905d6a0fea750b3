# ----------------------------------------------------------------------------
# flat_read.tcl : both levels read flat, slack of the top's paths
# ----------------------------------------------------------------------------

# Kit and macro Liberty for each corner, then the band's parasitics once for
# each of its four instances
proc read_flat {corners scenes band_netlist top_netlist band_spef top_spef} {
    set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    define_corners {*}$scenes
    foreach corner $corners scene $scenes {
        foreach vt {RVT LVT SLVT} {
            foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                              OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                              SEQ_${vt}_${corner}_nldm_220123.lib] {
                read_liberty -corner $scene $library/asap7sc7p5t_$file
            }
        }
        # Typical views only, the same file at every corner
        foreach master {fakeram_256x128 fakeram7_128x64} {
            read_liberty -corner $scene $library/$master.lib
        }
    }
    read_verilog $band_netlist
    read_verilog $top_netlist
    link_design lahn_mxu
    read_spef $top_spef
    foreach instance {u_band_0 u_band_1 u_band_2 u_band_3} {
        read_spef -path $instance $band_spef
    }
}

# Worst slack of the paths that the top's sign-off sees through the bands'
# timing views: those that start at the top's registers or ports, or leave a
# band through its pins. A path that stays inside one band is the band's own.
proc top_path_slack {delay} {
    # A path from one band's register that passes any band's output pin has
    # left its own band, so one search serves all four.
    set bands [lmap band [get_cells * -filter "ref_name == mxu_band"] { get_full_name $band }]
    set own {}
    set inside {}
    foreach register [all_registers -cells] {
        if {[lindex [split [get_full_name $register] /] 0] in $bands} {
            lappend inside $register
        } else {
            lappend own $register
        }
    }
    set outputs [concat {*}[lmap band $bands { get_pins $band/* -filter "direction == output" }]]
    set searches [list [list -from [concat [all_inputs] $own]] [list -from $inside -through $outputs]]

    set worst ""
    foreach search $searches {
        foreach path [find_timing_paths {*}$search -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { error "flat_read: no $delay path from the top's registers or ports" }
    return $worst
}

# Worst slack of a corner, of all paths and of the top's, with the negative
# total of all paths, to the thousandth of a ps because the comparison with
# sign-off allows half a ps
proc write_flat_slack {file scene} {
    set out [open $file w]
    puts $out [format "%-8s %10s %10s %10s %10s %10s %10s" \
        corner setup_wns setup_tns hold_wns hold_tns top_setup top_hold]
    puts $out [format "%-8s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" $scene \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
        [top_path_slack max] [top_path_slack min]]
    close $out
    puts [read_file $file]
}
