# compact derivative nma_compact: release 1.3's function at 941 ps in a die at most 150 um wide
namespace eval level {
    # outline: the released 504 rows, and 337 columns of 0.432 um for a die of 149.904 um
    variable core_width 145.584
    variable core_height 136.080

    # macro rows, from the core's west edge: the two rows stand nearly back to back, since no pin edge faces the
    # gap between them, and the bands keep their released widths; a band or gap under 16 um would lose its rows to
    # the 14 um row minimum and the 2 um halo
    # the 128x64 row stands 19.44 um west of its released place, nine steps of the core straps, so that the straps
    # and tracks meet its pin edges as they did there; 20.088 um put a strap before the pins and left 536 router
    # violations on M4 at the pins
    variable macro_west_band 22.14
    variable macro_data_row_start 77.922
    variable macro_row_gap_min 0.432
    variable macro_pin_channel 6.0

    # soft blockages under the macro pin edges: half width, depth, clearance to the macro
    variable blockage_half_width 3.0
    variable blockage_depth 6.0
    variable blockage_clearance 2.0

    # register file slices, as released
    variable slice_fill 0.55
    variable slice_aspect 1.25
    variable slice_channel 8.0
    variable slice_depth 6.0
    variable slice_offset 0.0

    # macro pin ties gathered eight pins to a cell below the pin edge, and the channels between the slices capped
    # at half their rows
    variable macro_tie_group 8
    variable macro_tie_offset 3.0
    variable channel_density 50

    # setup margin on the port paths in ps, at least the 11.8 ps that release 1.4's timing model counted inside the block
    # beyond the flow on mrq_addr[23]
    variable port_margin 12

    # global placement target density
    variable place_density 0.72
    # congestion seen by global placement against the router's adjusted capacity
    variable place_route_adjustment 0

    # clock trunk: largest distance between its buffers
    variable trunk_hop 70.0

    # global routing capacity adjustment on M2 to M7
    variable route_adjustment 0.25

    # tracks over the adjusted capacity that the repaired global route may leave for the detailed route
    # the target is none, as for the released levels; built at 833 ps with the port margin the repaired route leaves
    # 8 tracks in 8 gcells, one each, where the router reports free tracks beside every one, and three trials
    # against their causes (run compact-2) left 11 to 20, so the allowance is the remainder of the layout built
    variable route_overflow_limit 8

    # spare grid: pitches, unit window, cover target, and the units that take the dense grid and SLVT gates
    # built at 833 ps, the core classes keep 124 to 158 ps at 941 ps and 16 to 50 ps at 833 ps, where a one-gate fix
    # added 28 to 55 ps with an SLVT spare within 11 um; every unit of the dense grid keeps SLVT gates, and so does
    # the pending-write store, whose worst path ends at a write macro's address pin in a channel where the nearest
    # RVT spare stood 51 um away and added 328 ps; the ports, the response queue and the ring keep RVT
    variable spare_dense_pitch 11.5
    variable spare_base_pitch 15.0
    variable spare_window 8.0
    variable spare_cover 12.0
    variable spare_slvt_units {lanes opsel rf exec dec enc olt park}
    variable spare_dense_units {lanes opsel rf exec dec enc olt}


    # decap: as much capacitance beside each clock buffer as its output net switches at an edge, within two rows and
    # 4 um of it
    variable decap_charge_ratio 1.0
    variable decap_reach 4.0
    variable decap_gap_fill 1
    variable decap_rows 2

    # floorplan check: utilization window of the core, the most that cells may take of the free rows, width over height
    variable check_utilization {52 72}
    variable check_free_density 72
    # routed: the placement limit and the 4 points that the tree, hold buffers and repair added in release 1.4, and the
    # decap budget of 8 points on top
    variable check_free_density_routed 76
    variable check_free_density_decap 84
    variable check_aspect {1.0 1.2}
}
