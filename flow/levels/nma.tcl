# released levels nma and nma_fast: one layout, built at 833 ps in the outline fixed at RTL freeze
namespace eval level {
    # outline, derived from the first synthesis at 53% and 1.2:1
    variable core_width 163.296
    variable core_height 136.080

    # macro rows, from the core's west edge: the 64x64 row past the west band, the 128x64 row over the lanes and the
    # decoder; rows closer than the gap would leave row pieces under 14 um between them
    variable macro_west_band 22.14
    variable macro_data_row_start 97.362
    variable macro_row_gap_min 18.0
    variable macro_pin_channel 6.0

    # soft blockages under the macro pin edges: half width, depth, clearance to the macro
    variable blockage_half_width 3.0
    variable blockage_depth 6.0
    variable blockage_clearance 2.0

    # register file slices: fill, width over height, channel between slices, depth below the 128x64 row, and the
    # shift of the slices' centre east of the 128x64 row's centre
    variable slice_fill 0.55
    variable slice_aspect 1.25
    variable slice_channel 8.0
    variable slice_depth 6.0
    variable slice_offset 0.0

    # macro pin ties, one for each pin, and no cap on the cell density of the channels between the slices
    variable macro_tie_group 0
    variable macro_tie_offset 3.0
    variable channel_density 0

    variable port_margin 0

    # global placement target density
    variable place_density 0.70
    variable place_route_adjustment 0

    # clock trunk: largest distance between its buffers
    variable trunk_hop 70.0

    # global routing capacity adjustment on M2 to M7
    variable route_adjustment 0.25
    # tracks over the adjusted capacity that the repaired global route may leave for the detailed route
    variable route_overflow_limit 0

    # spare grid: pitches, unit window, cover target, and the units that take the dense grid and SLVT gates
    # the execute pipeline is timed at one cycle through the lanes, so its spares are SLVT
    variable spare_dense_pitch 11.5
    variable spare_base_pitch 15.0
    variable spare_window 8.0
    variable spare_cover 12.0
    variable spare_slvt_units {lanes opsel rf exec}
    variable spare_dense_units {lanes opsel rf exec dec enc olt}


    # decap: every free gap in the clock and lane zones, with no charge ratio; a clock zone is the buffer's row and
    # one row above and below, 2 um to either side
    variable decap_charge_ratio ""
    variable decap_reach 2.0
    variable decap_gap_fill 0
    variable decap_rows 1

    # floorplan check: utilization window of the core, the most that cells may take of the free rows, width over height
    variable check_utilization {52 60}
    variable check_free_density 64
    variable check_aspect {1.18 1.22}
}
