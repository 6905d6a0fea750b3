# ----------------------------------------------------------------------------
# bundles.tcl : top's delay on band port bundles, budgets derived
# ----------------------------------------------------------------------------
# A band pin is hierarchical and has no arrival of its own, so each pin is
# timed at the leaf pins on the band's side of its port net: the loads of an
# input, the driver of an output. The whole port net is thereby charged to
# the outside, which for the band's buffers at its pins is well under 1 ps.

set folder  $::env(HANDOFF_DIR)
set grade   $::env(GRADE)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set periods [expr {[info exists ::env(BUNDLES_PERIODS)] ? $::env(BUNDLES_PERIODS) : {869 943}}]
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source flow/lib/flat_read.tcl

# ----------------------------------------------------------------------------
# Flat session of the hand-off folder
# ----------------------------------------------------------------------------
set scene [dict get {SS slow TT typical FF fast} $corner]
read_flat $corner $scene $folder/mxu_band.v $folder/lahn_mxu.v $folder/mxu_band.spef $folder/lahn_mxu.spef
read_sdc $folder/top_${grade}_${mode}_$corner.sdc

proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }

set instances {u_band_0 u_band_1 u_band_2 u_band_3}
set period [get_property [get_clocks core_clk] period]
set uncertainty 28

# ----------------------------------------------------------------------------
# Bundles and their present budgets
# ----------------------------------------------------------------------------
# Name, direction, port pattern and the name of its budget in the band's
# table of speed grades
set bundles {
    col_in    in   col_in_*   col_in
    col_out   out  col_out_*  col_out
    ctl       in   ctl_*      ctl
    core_rst  in   core_rst   reset
    sum       out  sum_*      sum
    scan_in   in   scan_in*   scan_in
    scan_en   in   scan_en    col_in
    test_mode in   test_mode  col_in
    scan_out  out  scan_out*  scan_out
}
if {[info exists ::env(BUNDLES)]} { set bundles $::env(BUNDLES) }

# Budgets of each grade's period, from the table in the band's constraints:
# a comment naming the columns, then one row a grade
set sdc [expr {[info exists ::env(BUNDLES_SDC)] ? $::env(BUNDLES_SDC) : "constraints/band_func.sdc"}]
set in [open $sdc]
set text [read $in]
close $in
set present {}
if {[regexp -line {^#\s+(grade\s+period\s.*)$} $text -> columns] &&
    [regexp {set grades \{(.*?)\n\}} $text -> table]} {
    dict for {grade row} $table {
        foreach column [lrange $columns 1 end] value $row { dict set present $grade $column $value }
    }
}

# Every bundle must match pins of the right direction on every band
set matched {}
foreach {bundle direction pattern name} $bundles {
    foreach instance $instances {
        set pins [get_pins -quiet $instance/$pattern]
        if {![llength $pins]} { error "bundles: $bundle ($instance/$pattern) matches no pins" }
        foreach pin $pins {
            if {[get_property $pin direction] ne "${direction}put"} {
                error "bundles: [get_full_name $pin] of $bundle is no ${direction}put"
            }
        }
        dict set matched $bundle $instance $pins
    }
}

# ----------------------------------------------------------------------------
# Mean clock arrival at each band's registers
# ----------------------------------------------------------------------------
# Midway between early and late rising arrival at each register, as the
# flat run reports it
set times {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    if {![regexp {^(u_band_\d)/} [get_full_name $pin] -> instance]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} continue
    dict lappend times $instance [expr {($early + $late) / 2}]
}
set mean {}
foreach instance $instances {
    if {![dict exists $times $instance]} { error "bundles: no clocked registers in $instance" }
    set arrivals [dict get $times $instance]
    dict set mean $instance [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# ----------------------------------------------------------------------------
# Per pin figures
# ----------------------------------------------------------------------------
# Leaf pins of a band pin's port net inside the band, loads of an input and
# drivers of an output
proc crossing {pin} {
    set name [get_full_name $pin]
    set net [get_nets -quiet $name]
    if {[llength $net] != 1 || [get_full_name $net] ne $name} { error "bundles: no port net $name inside the band" }
    set direction [get_property $pin direction]
    set leaves {}
    foreach leaf [get_pins -quiet -of_objects $net] {
        if {[get_property $leaf direction] eq $direction} { lappend leaves $leaf }
    }
    return $leaves
}

# Outside share and the band's own use for one pin, the worst of rise and
# fall at its leaf pins. An input's share is I, its arrival after the mean
# clock. An output's share is O, what the outside needs of the period after
# the band's clock-to-pin.
proc pin_figures {pin direction reference limit} {
    set outside ""
    set own ""
    foreach leaf [crossing $pin] {
        foreach edge {rise fall} {
            set arrival [get_property $leaf arrival_max_$edge]
            set slack [get_property $leaf slack_max_$edge]
            if {![finite $arrival] || ![finite $slack]} continue
            set before [expr {$arrival - $reference}]
            set after [expr {$limit - $slack - $before}]
            if {$direction eq "in"} {
                lassign [list $before $after] share use
            } else {
                lassign [list $after $before] share use
            }
            if {$outside eq "" || $share > $outside} { set outside $share }
            if {$own eq "" || $use > $own} { set own $use }
        }
    }
    list $outside $own
}

# ----------------------------------------------------------------------------
# Paths through each bundle
# ----------------------------------------------------------------------------
# The worst path to every endpoint through any pin of the bundle. W is the
# delay on the outside alone, between the band pin and the top's register
# or the other band's pin. Returns W, its far side (top or the other band)
# and the path count.
proc bundle_paths {instance pins direction} {
    set count [expr {4 * [llength $pins] + 100}]
    set ends [find_timing_paths -through $pins -path_delay max -group_path_count $count \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set sides {}
    foreach end $ends {
        set names {}
        set arrivals {}
        foreach point [get_property $end points] {
            lappend names [get_full_name [get_property $point pin]]
            lappend arrivals [get_property $point arrival]
        }
        set inside [lmap name $names { string match $instance/* $name }]
        if {$direction eq "in"} {
            set at [lsearch $inside 1]
            set far [lindex $names 0]
            set from 0
            for {set index [expr {$at - 1}]} {$index >= 0} {incr index -1} {
                if {[regexp {^u_band_\d/} [lindex $names $index]]} { set from $index; break }
            }
            set delay [expr {[lindex $arrivals $at] - [lindex $arrivals $from]}]
        } else {
            set at [expr {[llength $inside] - 1 - [lsearch [lreverse $inside] 1]}]
            set far [lindex $names end]
            set to [expr {[llength $names] - 1}]
            for {set index [expr {$at + 1}]} {$index < [llength $names]} {incr index} {
                if {[regexp {^u_band_\d/} [lindex $names $index]]} { set to $index; break }
            }
            set delay [expr {[lindex $arrivals $to] - [lindex $arrivals $at]}]
        }
        set side [expr {[regexp {^(u_band_\d)/} $far -> band] ? $band : "top"}]
        if {$side ni $sides} { lappend sides $side }
        if {$worst eq "" || $delay > $worst} { set worst $delay }
    }
    list $worst [join [lsort $sides] ,] [llength $ends]
}

set limit [expr {$period - $uncertainty}]
set rows {}
foreach {bundle direction pattern name} $bundles {
    foreach instance $instances {
        set pins [dict get $matched $bundle $instance]
        set reference [dict get $mean $instance]
        set worst ""
        set worst_pin ""
        set own ""
        set timed 0
        set untimed {}
        foreach pin $pins {
            lassign [pin_figures $pin $direction $reference $limit] outside use
            if {$outside eq ""} {
                lappend untimed [get_full_name $pin]
                continue
            }
            incr timed
            if {$worst eq "" || $outside > $worst} {
                set worst $outside
                set worst_pin [get_full_name $pin]
            }
            if {$own eq "" || $use > $own} { set own $use }
        }
        set wire ""
        set side ""
        set paths 0
        if {$timed} { lassign [bundle_paths $instance $pins $direction] wire side paths }
        dict set rows $bundle $instance [dict create pins [llength $pins] timed $timed worst $worst \
            worst_pin $worst_pin own $own wire $wire side $side paths $paths untimed $untimed]
    }
}

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# Band to band, the period less the uncertainty and the channel is split
# equally. Against the top, the budget is the measured share and a margin
# for a rerouted top. The margin is 10 ps unless set, about a quarter of one
# repeater stage, because the flat timing matches sign-off within 0.5 ps and
# only the top's detours and sizing can move.
set margin [expr {[info exists ::env(BUNDLES_MARGIN)] ? $::env(BUNDLES_MARGIN) : 10}]

proc budget {row target} {
    global margin uncertainty
    if {![dict get $row timed]} { return "" }
    if {[regexp {^u_band_\d$} [dict get $row side]]} {
        return [expr {int(ceil(($target - $uncertainty + [dict get $row wire]) / 2.0))}]
    }
    expr {int(ceil([dict get $row worst])) + $margin}
}

proc number {value {digits 1}} {
    if {$value eq ""} { return "-" }
    format %.${digits}f $value
}

# Present budget of a bundle at a period, where a grade runs at it
proc present_budget {name target} {
    global present
    dict for {grade row} $present {
        if {[dict get $row period] == $target && [dict exists $row $name]} { return [dict get $row $name] }
    }
    return "-"
}

set out [open $::env(BUNDLES_REPORT) w]
puts $out "Band port budgets from the flat hand-off, $mode mode, $scene corner"
puts $out "folder $folder"
puts $out [format "period %.0f ps, setup uncertainty %d ps, margin against the top %d ps" $period $uncertainty $margin]
puts $out ""
puts $out [format "%-8s %8s %6s" band mean sinks]
foreach instance $instances {
    puts $out [format "%-8s %8.1f %6d" $instance [dict get $mean $instance] [llength [dict get $times $instance]]]
}
puts $out ""

set title [format "%-9s %-3s %-8s %4s %5s %-8s %6s %6s %6s" bundle dir band pins timed far I|O W band]
foreach target $periods { append title [format " | %4s %5s %5s" now b$target s$target] }
puts $out "$title  worst pin"
set notes {}
set short {}
foreach {bundle direction pattern name} $bundles {
    set highest {}
    set widest ""
    set needed ""
    set used ""
    foreach instance $instances {
        set row [dict get $rows $bundle $instance]
        if {[llength [dict get $row untimed]] && [dict get $row timed]} {
            lappend notes "$instance $bundle untimed: [join [dict get $row untimed] { }]"
        }
        if {![dict get $row timed]} {
            puts $out [format "%-9s %-3s %-8s %4d %5d  no timed path, nothing to derive" $bundle $direction $instance \
                [dict get $row pins] 0]
            continue
        }
        set line [format "%-9s %-3s %-8s %4d %5d %-8s %6s %6s %6s" $bundle $direction $instance \
            [dict get $row pins] [dict get $row timed] [dict get $row side] [number [dict get $row worst]] \
            [number [dict get $row wire]] [number [dict get $row own]]]
        foreach target $periods {
            set value [budget $row $target]
            append line [format " | %4s %5d %5d" [present_budget $name $target] $value [expr {$target - $uncertainty - $value}]]
            if {![dict exists $highest $target] || $value > [dict get $highest $target]} { dict set highest $target $value }
        }
        puts $out "$line  [dict get $row worst_pin]"
        foreach {key variable} {wire widest worst needed own used} {
            set value [dict get $row $key]
            if {[set $variable] eq "" || $value > [set $variable]} { set $variable $value }
        }
    }
    if {![dict size $highest]} continue
    set line [format "%-9s %-3s %-8s %4s %5s %-8s %6s %6s %6s" $bundle $direction band "" "" "" \
        [number $needed] [number $widest] [number $used]]
    set checks {}
    foreach target $periods {
        set value [dict get $highest $target]
        set share [expr {$target - $uncertainty - $value}]
        set current [present_budget $name $target]
        append line [format " | %4s %5d %5d" $current $value $share]
        if {$share < $used} { lappend checks "s$target short of the band's use by [number [expr {$used - $share}]]" }
        if {$current ne "-" && $current < $needed} {
            lappend checks "now$target short of I|O by [number [expr {$needed - $current}]]"
            lappend short "$bundle at $target ps"
        }
    }
    puts $out "$line  [expr {[llength $checks] ? [join $checks {; }] : {fits}}]"
}
puts $out ""
foreach note $notes { puts $out $note }
puts $out ""
puts $out "I|O  worst I of an input or O of an output, ps after the band's mean clock"
puts $out "W    worst delay on the outside, band pin to the top's register or the other band's pin"
puts $out "band worst use of the band's own side (clock-to-pin of an output, pin-to-register of an input)"
puts $out "now  budget of the grade at that period in $sdc"
puts $out "bT   derived budget at period T, the worst over the bands on the band row"
puts $out "sT   the band's share at period T, T - $uncertainty - bT"
close $out

set in [open $::env(BUNDLES_REPORT)]
puts [read $in]
close $in

# A present budget under the top's measured share fails the session
if {[llength $short]} {
    error "bundles: budgets under the routed top's share: [join $short {, }]"
}
