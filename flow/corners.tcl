set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform/lib/NLDM

# slow and fast corners
# the register file macros have a typical view only, so the same file serves both corners
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt $::env(NMA_VT) {
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $liberty_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $liberty_dir/fakeregfile_64x64.lib
}

# cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# hold repair with the kit's delay cells
# the pattern *xp* bars the weakest drives from setup repair and with them the HB delay cells, so hold repair built
# every delay from BUFx2 chains; it alone takes them, since an HB4xp67 gives the delay of three BUFx2 at the fast
# corner in 1.4 times the area of one
proc repair_hold {args} {
    unset_dont_use {HB*xp67_ASAP7*}
    repair_timing -hold {*}$args
    set_dont_use {HB*xp67_ASAP7*}
}

# layer values
source $platform/setRC.tcl
# the platform leaves M8 and M9 without resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -signal -layers {M2 M3 M4}
set_wire_rc -clock -layer M5
