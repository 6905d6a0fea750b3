# ----------------------------------------------------------------------------
# bundles.tcl : top's share of the band port bundles
# ----------------------------------------------------------------------------
# A band pin is hierarchical and has no arrival of its own, so each pin is
# timed at the leaf pins on the band's side of its port net: the loads of an
# input, the driver of an output. The whole port net is thereby charged to
# the outside, which for the band's buffers at its pins is well under 1 ps.
#
# A max session reads the latest arrivals at the slow corner against the
# band's max budgets, a min session the earliest at the fast corner against
# its min budgets. Both count from the band's mean clock arrival, so a share
# does not depend on the period.

set grade   $::env(GRADE)
set mode    $::env(BUNDLES_MODE)
set check   $::env(BUNDLES_CHECK)
set corner  [dict get {max SS min FF} $check]
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source flow/lib/flat_read.tcl

# ----------------------------------------------------------------------------
# Flat session
# ----------------------------------------------------------------------------
set scene [dict get {SS slow TT typical FF fast} $corner]
read_flat $corner $scene $::env(BUNDLES_BAND_NETLIST) $::env(BUNDLES_TOP_NETLIST) \
    $::env(BUNDLES_BAND_SPEF) $::env(BUNDLES_TOP_SPEF)
read_sdc $::env(BUNDLES_CONSTRAINTS)

proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }

set instances {u_band_0 u_band_1 u_band_2 u_band_3}
set period [get_property [get_clocks core_clk] period]
set uncertainty 28
set hold_uncertainty 8

# ----------------------------------------------------------------------------
# Bundles of each mode
# ----------------------------------------------------------------------------
# Name, direction, port pattern and the name of its budget in the band's
# grade table. scan_en and test_mode are held by case analysis in both
# modes and have no timed path.
set bundles [dict get {
    func {
        col_in    in   col_in_*   col_in
        col_out   out  col_out_*  col_out
        ctl       in   ctl_*      ctl
        core_rst  in   core_rst   reset
        sum       out  sum_*      sum
        scan_in   in   scan_in*   scan_in
        scan_out  out  scan_out*  scan_out
    }
    shift {
        scan_in   in   scan_in*   scan_in
        scan_out  out  scan_out*  scan_out
    }
} $mode]
if {[info exists ::env(BUNDLES)]} { set bundles $::env(BUNDLES) }

# The band's budgets of this grade, from the table in its constraints of the
# mode: a comment naming the columns, then one row a grade. Every min budget
# of the band is 0 ps.
set sdc [expr {[info exists ::env(BUNDLES_SDC)] ? $::env(BUNDLES_SDC) : "constraints/band_$mode.sdc"}]
set in [open $sdc]
set text [read $in]
close $in
if {![regexp -line {^#\s+(grade\s+period\s.*)$} $text -> columns] ||
    ![regexp {set grades \{(.*?)\n\}} $text -> table] || ![dict exists $table $grade]} {
    error "bundles: no grade $grade in the grade table of $sdc"
}
set budgets {}
foreach column [lrange $columns 1 end] value [dict get $table $grade] { dict set budgets $column $value }
foreach {line value} [regexp -all -inline {set_(?:input|output)_delay\s+\{\*\}\$core\s+-min\s+(\S+)} $text] {
    if {$value ne "0"} { error "bundles: min budget $value ps in $sdc, not 0" }
}

# Every bundle must match pins of the right direction on every band
set matched {}
foreach {bundle direction pattern name} $bundles {
    if {![dict exists $budgets $name]} { error "bundles: no budget $name for $bundle in $sdc" }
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
# Midway between early and late rising arrival at each register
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

# The outside's share and the band's own use for one pin, the worst of rise
# and fall at its leaf pins.
# max: an input's share is its latest arrival after the mean clock, an
# output's what the outside needs of the period after the band's latest
# clock-to-pin. The largest is the worst.
# min: an input's share is its earliest arrival after the mean clock, an
# output's the hold slack left outside were the band to switch the pin as
# early as its own hold check allows, the hold uncertainty after the mean
# clock. The smallest is the worst.
proc pin_figures {pin direction reference limit} {
    global check hold_uncertainty
    set outside ""
    set own ""
    foreach leaf [crossing $pin] {
        foreach edge {rise fall} {
            set arrival [get_property $leaf arrival_${check}_$edge]
            set slack [get_property $leaf slack_${check}_$edge]
            if {![finite $arrival] || ![finite $slack]} continue
            set before [expr {$arrival - $reference}]
            if {$check eq "max"} {
                set after [expr {$limit - $slack - $before}]
                if {$direction eq "in"} {
                    lassign [list $before $after] share use
                } else {
                    lassign [list $after $before] share use
                }
                if {$outside eq "" || $share > $outside} { set outside $share }
                if {$own eq "" || $use > $own} { set own $use }
            } else {
                set share [expr {$direction eq "in" ? $before : $slack - $before + $hold_uncertainty}]
                if {$outside eq "" || $share < $outside} { set outside $share }
                if {$own eq "" || $before < $own} { set own $before }
            }
        }
    }
    list $outside $own
}

# ----------------------------------------------------------------------------
# Paths through each bundle
# ----------------------------------------------------------------------------
# The worst max path to every endpoint through any pin of the bundle. W is
# the delay on the outside alone, between the band pin and the top's
# register or the other band's pin. Returns W, its far side (top or the
# other band) and the path count.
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
            if {$worst eq "" || ($check eq "max" ? $outside > $worst : $outside < $worst)} {
                set worst $outside
                set worst_pin [get_full_name $pin]
            }
            if {$own eq "" || ($check eq "max" ? $use > $own : $use < $own)} { set own $use }
        }
        set wire ""
        set side ""
        set paths 0
        if {$timed && $check eq "max"} { lassign [bundle_paths $instance $pins $direction] wire side paths }
        dict set rows $bundle $instance [dict create pins [llength $pins] timed $timed worst $worst \
            worst_pin $worst_pin own $own wire $wire side $side paths $paths untimed $untimed]
    }
}

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# A max budget must stand at least the margin over the top's measured share,
# so that a rerouted top keeps within it. The margin is 10 ps unless set,
# about a quarter of one repeater stage. Band to band, the derived budget
# splits the period less the uncertainty and the channel equally.
set margin [expr {[info exists ::env(BUNDLES_MARGIN)] ? $::env(BUNDLES_MARGIN) : 10}]

proc derived {row} {
    global margin uncertainty period
    if {[regexp {^u_band_\d$} [dict get $row side]]} {
        return [expr {int(ceil(($period - $uncertainty + [dict get $row wire]) / 2.0))}]
    }
    expr {int(ceil([dict get $row worst])) + $margin}
}

proc number {value {digits 1}} {
    if {$value eq ""} { return "-" }
    format %.${digits}f $value
}

set out [open $::env(BUNDLES_REPORT) w]
puts $out "Band port bundles timed flat, grade $grade, $mode mode, $check delay at the $scene corner"
puts $out "top netlist $::env(BUNDLES_TOP_NETLIST)"
puts $out "band netlist $::env(BUNDLES_BAND_NETLIST)"
puts $out "constraints $::env(BUNDLES_CONSTRAINTS), budgets $sdc"
if {$check eq "max"} {
    puts $out [format "period %.0f ps, setup uncertainty %d ps, margin over the share %d ps" $period $uncertainty $margin]
} else {
    puts $out "min budget 0 ps on every bundle"
}
puts $out ""
puts $out [format "%-8s %8s %6s" band mean sinks]
foreach instance $instances {
    puts $out [format "%-8s %8.1f %6d" $instance [dict get $mean $instance] [llength [dict get $times $instance]]]
}
puts $out ""

if {$check eq "max"} {
    puts $out [format "%-9s %-3s %-8s %4s %5s %-8s %6s %6s %6s %6s %6s %6s  %s" \
        bundle dir band pins timed far I|O W band budget derive share "worst pin"]
} else {
    puts $out [format "%-9s %-3s %-8s %4s %5s %6s %6s %6s  %s" bundle dir band pins timed I|O band budget "worst pin"]
}
set notes {}
set failures {}
foreach {bundle direction pattern name} $bundles {
    set budget [dict get $budgets $name]
    set needed ""
    set derive ""
    foreach instance $instances {
        set row [dict get $rows $bundle $instance]
        if {[llength [dict get $row untimed]] && [dict get $row timed]} {
            lappend notes "$instance $bundle untimed: [join [dict get $row untimed] { }]"
        }
        if {![dict get $row timed]} {
            puts $out [format "%-9s %-3s %-8s %4d %5d  no timed path" $bundle $direction $instance [dict get $row pins] 0]
            continue
        }
        set worst [dict get $row worst]
        if {$check eq "max"} {
            set value [derived $row]
            puts $out [format "%-9s %-3s %-8s %4d %5d %-8s %6s %6s %6s %6s %6d %6d  %s" $bundle $direction $instance \
                [dict get $row pins] [dict get $row timed] [dict get $row side] [number $worst] \
                [number [dict get $row wire]] [number [dict get $row own]] [number $budget 0] $value \
                [expr {int($period) - $uncertainty - $value}] [dict get $row worst_pin]]
            if {$needed eq "" || $worst > $needed} { set needed $worst }
            if {$derive eq "" || $value > $derive} { set derive $value }
        } else {
            puts $out [format "%-9s %-3s %-8s %4d %5d %6s %6s %6s  %s" $bundle $direction $instance \
                [dict get $row pins] [dict get $row timed] [number $worst] [number [dict get $row own]] 0 \
                [dict get $row worst_pin]]
            if {$needed eq "" || $worst < $needed} { set needed $worst }
        }
    }
    if {$needed eq ""} continue
    if {$check eq "max"} {
        set spare [expr {$budget - $needed}]
        set verdict [expr {$spare >= $margin ? "fits" : "FAILS"}]
        puts $out [format "%-9s %-3s %-8s %4s %5s %-8s %6s %6s %6s %6s %6d %6d  %s, %s ps spare" $bundle $direction band \
            "" "" "" [number $needed] "" "" [number $budget 0] $derive [expr {int($period) - $uncertainty - $derive}] \
            $verdict [number $spare]]
        if {$spare < $margin} { lappend failures "$bundle share [number $needed] ps, budget [number $budget 0] ps" }
    } else {
        set verdict [expr {$needed >= 0 ? "fits" : "FAILS"}]
        puts $out [format "%-9s %-3s %-8s %4s %5s %6s %6s %6s  %s" $bundle $direction band "" "" [number $needed] "" 0 $verdict]
        if {$needed < 0} { lappend failures "$bundle share [number $needed] ps under its min budget of 0 ps" }
    }
}
puts $out ""
foreach note $notes { puts $out $note }
puts $out ""
if {$check eq "max"} {
    puts $out "I|O     latest arrival of an input, or what an output leaves the outside, ps after the band's mean clock"
    puts $out "W       worst delay on the outside, band pin to the top's register or the other band's pin"
    puts $out "band    worst use of the band's own side (clock-to-pin of an output, pin-to-register of an input)"
    puts $out "budget  the band's max budget of grade $grade in $sdc"
    puts $out "derive  budget derived from this top, the share and margin, or half the channel path band to band"
    puts $out "share   the band's side at the derived budget, period - $uncertainty - derive"
} else {
    puts $out "I|O     earliest arrival of an input after the band's mean clock, or the hold slack that an output"
    puts $out "        leaves outside were the band to switch it $hold_uncertainty ps after its mean clock"
    puts $out "band    earliest arrival at the pin after the band's mean clock"
}
puts $out ""
puts $out [expr {[llength $failures] ? "bundles: FAIL, [join $failures {; }]" : "bundles: PASS"}]
close $out

set in [open $::env(BUNDLES_REPORT)]
puts [read $in]
close $in

if {[llength $failures]} { error "bundles: [join $failures {; }]" }
