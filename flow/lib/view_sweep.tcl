# ----------------------------------------------------------------------------
# view_sweep.tcl : band timed alone over port loads and slews
# ----------------------------------------------------------------------------
# Runs in OpenSTA, the timer of sign-off and of flat timing.

# Kit Liberty of one corner, the band's netlist, parasitics and constraints
# as the timing view sees them: no port drivers, clocks propagated
proc read_band {build corner} {
    set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set scene [dict get {SS slow TT typical FF fast} $corner]
    define_corners $scene
    foreach vt {RVT LVT SLVT} {
        foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                          OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                          SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty -corner $scene $library/asap7sc7p5t_$file
        }
    }
    read_liberty -corner $scene $library/fakeram7_128x64.lib
    read_verilog $build/final.v
    link_design mxu_band
    read_spef $build/final.spef

    set ::timing_view 1
    set ::clock_tree_built 1
    read_sdc constraints/band_func.sdc
    set_propagated_clock [all_clocks]

    # Inputs count from the ideal clock edge at core_clk and the checks carry
    # no uncertainty, as in the view: the top adds its own.
    set_clock_uncertainty 0 [all_clocks]
    set_input_delay 0 -clock core_clk [data_inputs]
}

proc data_inputs {} {
    set clocks [lmap clock [all_clocks] { get_name [get_property $clock sources] }]
    lmap port [all_inputs] { if {[get_name $port] in $clocks} continue; set port }
}

# Early and late derates of constraints/band_func.sdc. The top applies the
# same ones to the view's arcs, so the arcs are written without them.
set view_derate {min 0.95 max 1.05}

proc port_vertex {port} {
    lindex [[sta::get_port_pin $port] vertices] 0
}

proc arrival {vertex rf min_max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
    if {$path eq "NULL"} { return nan }
    sta::time_sta_ui [$path arrival]
}

proc property {pin name} {
    set value [get_property $pin $name]
    if {![string is double -strict $value] || abs($value) > 1e20} { return nan }
    return $value
}

# One line for each output and each timing point: arrivals and port slews,
# min and max, rise and fall. One line for each data input: setup and hold
# constraint, rise and fall. Loads pair with data slews, which leave the
# output arcs alone, so each point takes one timer update for both.
#
# With separable set, the clock slews are swept at the first load and data
# slew, and the loads and data slews at the first clock slew. The clock
# edge reaches the output buffers and the input registers' data pins with
# the same slew whatever the clock slew at the port, so the band's arcs and
# checks are sums of one term for each axis (equal to 0.0001 ps on a 13 by
# 13 sweep of the slow corner).
proc sweep_band {file clock_slews loads data_slews {separable 0}} {
    set out [open $file w]
    puts $out [join [concat axis clock_slew $clock_slews] \t]
    puts $out [join [concat axis load $loads] \t]
    puts $out [join [concat axis data_slew $data_slews] \t]
    puts $out [join [concat derate $::view_derate] \t]
    puts $out [join [list mode [expr {$separable ? "separable" : "full"}]] \t]
    if {$separable} {
        sweep_loads $out [lrange $loads 0 0] [lrange $data_slews 0 0] $clock_slews
        sweep_loads $out [lrange $loads 1 end] [lrange $data_slews 1 end] [lrange $clock_slews 0 0]
    } else {
        sweep_loads $out $loads $data_slews $clock_slews
    }
    close $out
}

proc sweep_loads {out loads data_slews clock_slews} {
    set clock [get_ports core_clk]
    set data [data_inputs]
    foreach load $loads data_slew $data_slews {
        # The timer keeps a port net's reduced parasitics when its load
        # changes, which left arcs up to 0.4 ps off, so the parasitics are
        # read again for each load.
        set_load $load [all_outputs]
        read_spef $::env(FLOW_BUILD)/final.spef
        set_input_transition $data_slew $data
        foreach clock_slew $clock_slews {
            set_input_transition $clock_slew $clock
            sta::find_timing_cmd 0
            sta::find_requireds
            write_point $out $clock_slew $load $data_slew
        }
    }
}

proc write_point {out clock_slew load data_slew} {
    set period [get_property [get_clocks core_clk] period]
    foreach port [all_outputs] {
        set pin [sta::get_port_pin $port]
        set vertex [port_vertex $port]
        set values {}
        foreach min_max {min max} {
            foreach rf {rise fall} { lappend values [arrival $vertex $rf $min_max] }
            foreach rf {rise fall} { lappend values [property $pin slew_${min_max}_$rf] }
        }
        puts $out [join [concat out [get_name $port] $clock_slew $load $values] \t]
    }
    foreach port [data_inputs] {
        set pin [sta::get_port_pin $port]
        set values {}
        foreach rf {rise fall} {
            set slack [property $pin slack_max_$rf]
            lappend values [expr {$slack eq "nan" ? "nan" : $period - $slack}]
        }
        foreach rf {rise fall} {
            set slack [property $pin slack_min_$rf]
            lappend values [expr {$slack eq "nan" ? "nan" : -$slack}]
        }
        puts $out [join [concat check [get_name $port] $clock_slew $data_slew $values] \t]
    }
}
