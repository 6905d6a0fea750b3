# ----------------------------------------------------------------------------
# setup.tcl : kit, libraries and design of one stage
# ----------------------------------------------------------------------------
# Every stage script sources this first. make gives the level, the build
# folder and the thread count in the environment.

set level    $::env(FLOW_LEVEL)
set build    $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

source flow/lib/procs.tcl
source flow/$level/setup.tcl

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
read_kit_lefs

# One corner a session, SS unless FLOW_CORNER names TT or FF. A stage that
# repairs sets corners to {SS FF} before it sources this file. Scenes take
# the names slow, typical and fast.
if {![info exists corners]} {
    set corners [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
}
set scenes [lmap corner $corners { dict get {SS slow TT typical FF fast} $corner }]
define_corners {*}$scenes
foreach corner $corners scene $scenes {
    foreach vt {RVT LVT SLVT} {
        foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                          OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                          SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_$file
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $scene $platform/lib/NLDM/$master.lib
    }
    foreach view [dict get $block_libs $corner] {
        read_liberty -corner $scene $view
    }
}

# Same bars as synthesis, and no clock gate larger than ICGx1. The scan
# flops come in by the swap, not by repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}
