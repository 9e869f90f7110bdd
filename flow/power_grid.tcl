# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 rails, M5 to M7 straps that leave most tracks to signals, and M8 and M9 as the block's share of the chip grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
# M8 and M9 carry no signals, so their straps take the largest width the layers allow at the least spacing for it
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.8 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.8 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# cut pitches keep the via arrays within the V6, V7 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# the register files draw two thirds of the current through their M4 rails, so each gets its own M5, M6 and M7 straps
# at 2.16 um, M7 over M5, fed from the core M8; the core M5 to M7 stop at the halo, and M6 is included so that no cut
# core M7 ends on a core M6 strap, where the two grids' via arrays overlapped and broke the V6 spacing
define_pdn_grid -name macro -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -orient {R0 MY} \
    -voltage_domains CORE -starts_with POWER -halo 1.0
add_pdn_stripe -grid macro -layer M5 -width 0.408 -spacing 0.672 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid macro -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid macro -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.472
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
add_pdn_connect -grid macro -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macro -layers {M7 M8} -cut_pitch 0.078

pdngen
