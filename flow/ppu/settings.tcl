# floorplan
# The four slices stand in one row along the south edge, u_slice0 at the west, with their pins on
# their north edges. All top logic lies in a band that runs the full width north of them. The die is
# four slices and three channels wide, and 1.6 times as wide as it is high, in whole rows.
set outline_ratio 1.6
set slice_channel 11.88
set row_height 0.27
set site_width 0.054

# slices
# A slice's pins lie on its own M5 tracks, so each slice's origin is put on the top's M5 track pitch.
set slice_block ppu_slice
set slice_halo 1.08
set slice_track_pitch 0.048

# memories
# The two swap buffers stand side by side at the band's west end, flush with the north edge, with
# their pins to the west. The AXI4 strip lies west of buffer 0, and buffer 1's logic in the channel
# between the two. The four remap banks form a row in the middle of the band, each with its pins
# towards a channel of its own on the east.
set swap_macro fakeram7_256x256
set swap_buffers {*u_buffer0* *u_buffer1*}
set axi_strip 10.0
set swap_channel 12.0
set remap_macro fakeram_256x64
set remap_banks {*g_bank?0?* *g_bank?1?* *g_bank?2?* *g_bank?3?*}
set remap_gap 8.0
set remap_centre 0.63
set macro_halo 1.08

# unit regions
# Each link's registers stay next to its pins, A and B under theirs on the north edge, and C and D at
# the band's south edge above the channel that brings their wires up from the south edge. The placer
# closes a region to all other cells, so each is kept to what its unit needs.
# Synthesis keeps unit names on registers alone, so a region holds a unit's registers but not its logic,
# which the placer then piles up just outside the region. The remap banks, the crossbars and the AXI4
# strip therefore have no region. With one, the crossbar logic overflowed the routes along the region's
# edges. Their macros and pins keep these units in place.
set link_width 60.0
set link_depth 24.0
set north_links {
  {lnk_a_*} {*g_link?0?.*} 0.34
  {lnk_b_*} {*g_link?1?.*} 0.86
}
# C and D take the mouths of the channels east of u_slice1 and u_slice2.
set south_links {
  {lnk_c_*} {*g_link?2?.*} 2
  {lnk_d_*} {*g_link?3?.*} 3
}

# pins
set pin_layers_across {M4 M6}
set pin_layers_along {M5 M7}
# The register port, clocks, resets and scan pins are on the band's east edge, clk at its south end
# where the clock trunk starts.
set east_pins {reg_* rst_n scan_*}
set clock_pin_offset 4.0

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
# Signals stay on M1 to M7, so M8 and M9 carry power alone. M5 to M7 straps join the rails and the
# slices' M6 supply pins to that mesh.
set rail_width 0.018
set m5_width 0.12
set m5_pitch 10.8
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 21.6
set m8_width 1.6
set m8_pitch 21.6
set m9_width 1.6
set m9_pitch 21.6

# routing
set min_routing_layer M2
set max_routing_layer M7
set clock_layers M4-M7
set routing_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# scan
# Chains 0 to 31 belong to the slices. The top's own flops take the next 24 on clk and the last on reg_clk.
set scan_cell_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_excluded {*sync_stage*}
set scan_chain_limit 400
set scan_band 4.32
set scan_domains [dict create clk {} reg_clk {56}]
for {set chain 32} {$chain < 56} {incr chain} {
  dict lappend scan_domains clk $chain
}

# spare cells
# Islands are spread so that every free point of the rows lies within spare_reach of one along x plus
# y. The island's own width, legalization and the grid of points added up to 4.3 um to that here, so
# 24 um leaves the 30 um that a metal-only change may span. The memories and the slice channels cut
# the band into strips, and a wider reach than the slice's saves islands.
set spare_reach 24.0
set spare_step 2.0
set spare_keepout $macro_halo
set spare_channel_width 6.0
set spare_clock clk

# placement
set place_density 0.55
# The read data registers of the AXI4 port load in every cycle, and in the AXI4 strip's north end they
# drew the worst static drop of the die, over 2% on the ground net.
set spread_registers {u_axi.r_data*}
set spread_padding 4

# clock tree
set clock_wire_layer M5

# repair
# The port paths have a narrow window between hold at FF and setup at SS, and the two longest hold
# buffers overshot it in one step.
set repair_dont_use {*/HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
set hold_margin 10
set eco_hold_margin 10
# allowance for a hold buffer's own delay at FF when the ECO takes one out
set hold_trim 20
set trim_passes 2
set eco_setup_margin 20

# fill
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# clock structure
# The trunk runs west from the clk pin along the band's south edge, a buffer every trunk step. Each
# slice pin and the band's root in the middle of the band tap it.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 40.0
set tap_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_R
# The slice pin is the root of its tree, so its delay cell must keep the edge sharp.
set slice_delay_buffer BUFx6f_ASAP7_75t_R
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 25
set clock_gate_cells ICG*
set memory_gate_offset 1.5
set balance_tolerance 8
set delay_step 20.0
set balance_sample 200
set balance_rounds 40
# two cells, about 50 ps at SS, with the insertion at 532 ps before them (flat clock check)
set clock_root_delays 2
