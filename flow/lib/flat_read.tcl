# ----------------------------------------------------------------------------
# flat_read.tcl : both levels' netlists and parasitics, read flat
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
