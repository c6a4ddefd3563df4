# Top flow settings

# Libraries
set flow_vt_list {LVT RVT SLVT}
# The slices are read as their routed views, the slow one at SS, the fast one at FF.
set flow_extra_lef [list build/rtx_slice/abstract/rtx_slice.lef]
set flow_extra_lib {}
set flow_corner_libs {
  SS build/rtx_slice/abstract/rtx_slice_ss.lib
  TT build/rtx_slice/abstract/rtx_slice_tt.lib
  FF build/rtx_slice/abstract/rtx_slice_ff.lib
}
set flow_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*}

# Floorplan
# Six slices stand in one column on the die's west edge, south to north. The east strip
# holds the crossbar and ack distribution, the south strip the register bank, bridge,
# clock root, gates and test control; strips and channels are whole rows.
set floorplan_core_margin 0.54
set floorplan_site asap7sc7p5t
set floorplan_tap_cell TAPCELL_ASAP7_75t_R
set floorplan_tap_distance 25
set floorplan_slice_count 6
set floorplan_south_rows 72
set floorplan_channel_rows 30
set floorplan_north_rows 4

# The east strip is sized for the signals that cross it at mid-height: 3,724 of them
# behind the clock tree at 80 um, against 2,100 in the plan. At half occupancy of the
# vertical tracks (32.1 wires per um) they need 116 um. At 80 um, with a quarter of the
# tracks held back for detailed routing, global routing found 9,084 nets to cross the
# edges of the strip beside the middle slices against 7,249 tracks; at 66 um, with all
# tracks counted, 8,124 against 7,870.
set floorplan_east_strip 120.0

# A lane between the die's west edge and the slices holds the intake ports' buffers,
# each in the rows level with its pin, and takes each intake valid on to its wake
# register in the channel; the slices' pins are shut in on every other side. The
# slices' intake pins stand on every other M4 track, 264 of them in 25 um, about three
# to a row; beyond the slices' halo the lane's rows are 60 sites wide. It is a whole
# number of M5 tracks and sites.
set floorplan_west_lane 4.32

# Macros
set macro_halo 1.08
set macro_pin_pitch 0.048

# Routing layers
set routing_layer_min M2
set routing_layer_max M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set east_pin_size {0.084 0.024}

# Only part of each layer's tracks counts as free to the placer and the global router.
# Counting all of them, the global routes passed with the middle of the east strip at
# 137 to 151% of what the router rates detailed routing able to fill, and detailed
# routing stalled at 405,600 violations, most of them M7 shorts of more nets than
# tracks at x = 300-340 um. The placer keeps the kit's own quarter back on every layer.
# With a quarter on the horizontal layers too, global routing left 1,060 gcell edges
# one track over, all of them with free tracks, in the port columns along the east
# edge, so it keeps a fifth back there. A placement that kept a fifth back on the
# horizontal layers ended 46 ps slower and still left 293 such edges.
set place_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set routing_layer_adjustments {M2 0.20 M3 0.25 M4 0.20 M5 0.25 M6 0.20 M7 0.25}

# The clock trunks run some 500 um up the strip and keep to M5 to M7, where the tree
# priced them; on the lower layers the first global route read a trunk stage at 320 ps.
set routing_clock_layers M5-M7

# Power grid
# The top drops M7, M8 and M9 over the whole die into the slices' M6 straps. M8 and M9
# carry no signals, so they take straps just under the width at which the kit asks for
# 0.5 um of spacing, 46% of each layer for each rail; the bumps, 50 um apart, feed the
# die through them. With 1.6 um straps every 25 um the static drop read 8.0% at the
# slices against the top's 1.9%, with 2 um straps every 6 um 4.4%.
set pdn_pin_layer M9
set pdn_strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300}
set pdn_strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set pdn_strap_m7 {-width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0}
set pdn_strap_m8 {-width 0.48 -spacing 0.04 -pitch 1.04 -offset 1.0}
set pdn_strap_m9 {-width 0.48 -spacing 0.04 -pitch 1.04 -offset 1.0}

# Over each slice, where the top routes few signals, M7 straps stand as close as the
# kit allows and take the slice's current up from its M6 straps, a ground and a power
# strap every 2.176 um; the drop rose each time they were thinned. Pairs set closer
# together round the drop analysis' feed point of each slice read 0.4 points lower in the own
# solve, but left a gcell edge at slice 0's south pins over its full track count, and
# they suit the analysis' single feed point rather than a slice's spread current, so
# the straps keep even spacing. The grid keeps a macro halo clear round each slice, so
# that the M5 straps of the channels end short of the slice's south-edge pins.
set pdn_slice_strap_m7 {-width 0.544 -spacing 0.544 -pitch 2.176 -offset 1.485}
set pdn_slice_halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

# Via arrays
# pdngen's vias stand 34 nm apart where the kit's deck wants 45 nm between V6 cuts. A
# cut pitch of 0.078 um both ways leaves 46 nm and fills each crossing of a 0.544 um M7
# strap with a 0.288 um M6 strap with 7 x 4 cuts inside the 11 nm enclosure, where a
# pitch of 0.34 by 0.08 um left 2 x 3 cuts of 8.2 ohm each.
set pdn_cut_pitch_m6_m7 {0.078 0.078}
set pdn_cut_pitch_m8_m9 0.114

# Scan
# Chains by clock port, named by their scan_in and scan_out bits; bits 0 to 23 belong
# to the slices' own chains, which the RTL joins to the top's ports.
set scan_chains {clk {24 25 26 27 28 29 30 31} hclk {32}}
set scan_first_place_density 0.60
set scan_band_height 5.0
set scan_sync_first_stage {*sync*stage?0?*}
set scan_buffer_cell BUFx4_ASAP7_75t_R
set scan_tree_fanout 24

# Placement
set place_density 0.60
set place_wire_layer_clock M5
set place_port_register_inset 2.0
set place_unpinned_ports {*scan*}

# Late inputs and placement regions
# egr_ready and ack_valid arrive 530 and 580 ps into the cycle, so the registers that
# they steer stand in the rows round their pins. Each child's port logic keeps to a
# column along its pin section, and each slice's crossbar buffer to one beside the
# slice, clear of a lane along the slices' edge. The arbitration is free in the middle
# of the strip. The register bus stage and its responses gather in the channel halfway
# up the column. The acknowledgment bus that every slice reads is registered in a band
# level with that channel, so that no slice's pins lie more than half the column away.
set place_late_inputs {egr_ready* ack_valid*}
set place_late_input_rows 5
set place_child_region_width 22.0
set place_child_registers {^u_(?:crossbar|ack_dist)\.(port_entry|port_write_pointer|port_read_pointer|port_fill|port_pop_q|port_valid|grant_q|egr_valid|probe_port_hit|skid_entry|skid_write_pointer|skid_read_pointer|skid_fill|ack_ready)\[(\d+)\]}
# A child's launch decision reads its credit count with every slice, so those counts,
# indexed by slice and then by child, stand in the child's column too.
set place_child_credit_registers {^u_ack_dist\.(credits|credit_available)\[\d+\]\[(\d+)\]}
set place_slice_lane 5.0
set place_slice_region_width 14.0
set place_slice_registers {^u_crossbar\.(slice_entry|write_pointer|read_pointer|probe_slice_hit|probe_seen|holds_group)\[(\d+)\]}
set place_response_registers {^u_cfg_bridge\.(?:response|forward)_}
set place_ack_bus_registers {^u_ack_dist\.slice_ack_(?:group|seq)\[}
set place_ack_bus_height 40.0
set place_response_margin 10.0

# Root clock gates
# The gates of the clock control stand this many rows below the south edge of the
# slice that they clock, with their enable registers beside them.
set place_root_clock clk
set place_root_gates {u_clock_ctrl.*}
set place_root_gate_rows 3

# Timing corners
# Stages behind placement time setup at the first corner and hold at the last.
set flow_corners {SS FF}

# Clock tree
# The tree is built of low-Vt buffers and priced on M5, as in the slices. The slices'
# clock pins carry their own insertion delay in their views, which the tree balances
# against the top's registers.
set cts_wire_layer M5
set cts_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_max_skew 30
set cts_memory_buffer BUFx12_ASAP7_75t_L
set cts_setup_margin 0
set cts_hold_margin 4
set cts_slew_margin 25

# From the clock tree on, wires are estimated by the kit's extraction rules. With the
# layers' values alone, global routing read the crossbar gate's sinks 39 ps later than
# the tree's own estimate and 46 ps later than the extracted routes, at SS, and its hold
# repair put 13,639 buffers on the slices' egress paths into the crossbar against a
# lateness that the routes did not have.
set estimate_by_extraction 1

# Hold is repaired once, on the global routes, and the ECO mends what extraction leaves
# under the margin. The tree's own hold repair is left out, and hold repair pads only
# the ends that miss the margin: padding ends that met it took 6,393 of 7,885 buffers.
set cts_repair_hold 0
set hold_repair_missed_only 1

# The tree meets a slice's clock pin at the slice's latest register, so the slices'
# registers ran 41 ps (SS) and 24 ps (FF) ahead of the top's in flat timing, and every
# port budget moved by that much between the top's timing and flat timing. Each slice's
# clock pin gets buffers for half the spread of the slice's own tree.
set cts_block_clock_to_middle 1
set cts_block_delay_buffer BUFx4_ASAP7_75t_L

# Every port keeps a buffer of its own through the repairs. Placement's repairs had left
# res_valid[1] to res_valid[3] on a slice's pin beside a buffer, and the tree's repairs
# took the lone buffers of hresetn and ack_group[69] out again.
set cts_keep_port_buffers 1
set cts_port_buffer_cell BUFx2_ASAP7_75t_R

# Routing
# Signals route on M2 to M7; detailed routing starts only when the global routes leave
# setup and hold within these limits, in ps.
set route_setup_margin 0
set route_setup_limit 20
set route_hold_limit 2
set route_detail_iterations 64

# Leave out the router's buffering against crosstalk at global routing. With it, the
# slew and load repair buffered 37,551 nets whose routes ran into or over the slices,
# 39,463 buffers in all; no limit asks for them, and without it the repair inserted 92.
set route_noise_cures 0

# Keep global routing to the layers' tracks, so that its overflow stops the flow. After
# the repairs it cut an overflow of 28,147 to one gcell edge, and detailed routing
# then found more nets than tracks on M7 where global routing had seen room.
set route_keep_to_tracks 1

# Detailed routing starts once no gcell edge holds more wires than all of its tracks.
# Edges over the held-back capacity alone are left to it: the port columns along the
# east edge ended with 366 and 432 such edges in two layouts, each a track or two over
# with a fifth of the tracks held back, and detailed routing cleared both to no
# violation.
set route_overflow_capacity full

# ECO
set eco_setup_target 0
set eco_hold_target $cts_hold_margin

# Finish
# The kit's technology LEF has no antenna rules and its library no diode cell.
set finish_diode_cell {}

# Fill the rows with decap cells first
# The east strip is mostly empty rows. Two-site fillers alone put 2.7 million cells there,
# and the layout database grew from 0.26 to 0.9 GB. Decap cells up to ten sites wide
# need 0.35 million, and the router's check after fill finds no violation with them.
set finish_fill_cells {}
foreach vt {L R SL} {
  foreach width {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend finish_fill_cells ${width}_ASAP7_75t_$vt
  }
}
set finish_spef_corners {SS TT FF}
