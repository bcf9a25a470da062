# revision B: revision A's scan-inserted netlist in a die 5% narrower, at most 66% starting utilization

# netlist: revision A's after scan swap and stitching, so neither step runs again
set netlist_scan_inserted 1

# floorplan; the die is revision A's less an east strip of at least 5% of its width, on whole sites
# (2,212 of 0.054 um), and the reference width is revision A's, which keeps the keep-out, the
# macros and the west, north and south pins where they are in revision A. The utilization is a
# ceiling here, since the outline is fixed.
set die_width 119.448
set utilization 0.66
set aspect_ratio 2.0
set core_margin 1.08
set reference_width 125.766
set east_strip 0.05

# monitor keep-out, centred at shares of the reference die
set keepout_size 18.0
set keepout_x 0.40
set keepout_y 0.65

# monitor exit: a band of 1.6 um from 7.084 um above the keep-out's south edge, in the 3.8 um gap
# between the 1.6 um M8 straps at y = 159.68 and 165.08 um, 1.1 um clear of each, since M8 asks
# 1.0 um beside so wide a strap and the grid cut both straps back at 0.4 um
set monitor_band_offset 7.084
set monitor_band_height 1.6

# macros
set macro_halo 1.08
set macro_channel 4.32
set array_row_channel 6.48
set merge_array_x 0.38
set merge_array_y 0.18
set staging_array_gap 4.32
set tlb_bank_gap 17.28
set tlb_y_from_top 15.12

# pins
set pin_edge_margin 4.0

# power grid and taps
set tap_distance 25.0
set strap_share_limit 0.10
set macro_straps {M5 0.216 2.40 0.60}
set macro_stack_cuts 7

# placement; setup repair sizes and buffers but rebuilds no logic, which the frozen check of
# the sign-off allows
set setup_repair_args {-skip_pin_swap}
# on ideal clocks the setup repair only sizes cells: in a trial of release 1.5's RTL its buffering
# added 3,725 buffers (about 110 um2) after its sizing pass had failed
set place_setup_repair_args {-skip_buffering}
# input ports that feed only flip-flop data inputs are buffered with the largest delay cell, whose
# 34 ps at FF is about what each input register lacks of hold
set input_delay_cell HB4xp67_ASAP7_75t_R
set place_density 0.70

# spare cells: the netlist brings revision A's groups, which are fixed at the points of the same
# columns and rows of this floorplan's grid, so the pitch and the group are revision A's
set spare_pitch {20.0 25.0}
set spare_search 5.0
set spare_group {
  nand2 NAND2xp5_ASAP7_75t_R
  nor2 NOR2xp67_ASAP7_75t_R
  aoi22 AOI22xp5_ASAP7_75t_R
  oai22 OAI22xp5_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# the builder holds back about 50 ps for legalizing and routing, so a limit below that reserve
# leaves it no room and the tree's size swings with the placement
set clock_max_skew 70
set clock_max_slew 60
set clock_macro_buffer BUFx16f_ASAP7_75t_L
# the store buffer's macros are clocked a tree stage early, because their write inputs need 50 ps
# of hold and have over 300 ps of setup slack at SS. The merge buffer stays balanced, since its read
# address is among revision B's worst setup paths, and the TLB too, which put north port registers
# 23 ps off their edge's mean when it was early
set early_macros {u_slots.u_store_buffer.*}
# default width with double spacing: the kit's wide widths are five times the default, and the
# layout's extraction read them with far more capacitance and less resistance than sign-off's
set trunk_width {M5 0.024 M6 0.032}
set trunk_spacing {M5 0.048 M6 0.064}
set cts_setup_margin 15
# padding on estimated wires, which the routed repair below completes
set hold_margin 7.0

# routing
set global_route_adjustment 0.25
set route_setup_margin 15
set slew_margin 10
set routed_setup_margin 10
# above the largest gap between this flow's final hold slack and sign-off's at any end within 40 ps
# of the limit, 8.54 ps at a merge buffer write input of revision B on release 1.4's layouts (7.39
# ps on release 1.3's), with about a picosecond of room
set routed_hold_margin 9.5
