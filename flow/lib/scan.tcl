# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap, chain stitching and enable tree
# ----------------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same threshold voltage and name. The
# masters differ in pin count, so the flop is made anew on the nets of D,
# CLK and QN. SE goes to scan_en now and SI is joined by the stitch.
proc swap_scan_flops {skip} {
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
        set name [$inst getName]
        if {[matches_any $name $skip]} continue
        set nets {}
        foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped"
    return $swapped
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The net of a port, made if the netlist left the port unconnected
proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

# Chains by location, one clock domain at a time. Each group names a clock,
# the index of its first scan port and its number of chains. The domain's
# flops are cut into horizontal strips of equal count, one a chain. Each
# chain runs east along the lower half of its strip and back west along the
# upper half, so it starts and ends near the west scan pins.
proc stitch_scan_chains {groups} {
    set out [open $::build/scan_chains.rpt w]
    set stitched 0
    foreach {clock first count} $groups {
        set flops {}
        foreach cell [all_registers -clock $clock -cells] {
            set inst [[ord::get_db_block] findInst [get_full_name $cell]]
            if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
                lappend flops [list $inst {*}[centre $inst]]
            }
        }
        set flops [lsort -integer -index 2 $flops]
        set total [llength $flops]
        for {set chain 0} {$chain < $count} {incr chain} {
            set strip [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
            set half  [expr {[llength $strip] / 2}]
            set order [concat \
                [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
                [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]

            set port [expr {$first + $chain}]
            set previous [port_net "scan_in\[$port\]"]
            foreach entry $order {
                set inst [lindex $entry 0]
                [$inst findITerm SI] connect $previous
                set previous [output_net $inst QN]
            }
            drive_port "scan_out\[$port\]" $previous [lindex $order end 0]
            puts $out [format "chain %2d  %-8s %4d flops  %s .. %s" $port $clock [llength $order] \
                [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
        }
        incr stitched $total
    }
    close $out
    puts "scan: $stitched flops stitched"
}

# The RTL ties scan outputs low. The tie cell goes, and a buffer beside the
# last flop drives the port.
proc drive_port {port net last} {
    set block [ord::get_db_block]
    set port_net [port_net $port]
    foreach term [$port_net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
            $term disconnect
            if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_[string map {[ _ ] {}} $port]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [centre $last] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
