# floorplan
# The four slices stand in one column on the east side and all top logic lies in a band on the west.
# The die is that band and the slice column side by side, four slices and three channels high. The
# channels are 44 rows (11.88 um), so that the die is a whole number of rows. The band is as wide as
# the 1.6:1 outline leaves beside the slices, 372.6 / 1.6 - 117.3 = 115.6 um.
set band_width 115.6
set slice_channel 11.88
set row_height 0.27
set site_width 0.054

# slices
set slice_block ppu_slice
set slice_halo 1.08
set slice_track_pitch 0.064

# memories
# From the west edge: a strip for the AXI registers and copy datapath, the two swap buffers stacked at
# mid-height with their pins towards that strip, and the four remap banks stacked in one column
# with their pins towards the logic column and the slices.
set swap_macro fakeram7_256x256
set swap_buffers {*u_buffer0* north *u_buffer1* south}
set axi_strip 10.0
set remap_macro fakeram_256x64
set remap_banks {*g_bank?0?* *g_bank?1?* *g_bank?2?* *g_bank?3?*}
set remap_gap 4.0
set macro_halo 1.08
# Stacked memories stand one row apart. Abutted, the lowest pin of the upper one lay 48 nm from the M4
# blockage of the lower one, and the router left a spacing violation at every such pin.
set macro_gap 0.27

# unit regions
# Each link's registers stay at the band's end below or above its pins. The placer closes a region to
# all other cells, so each is kept to what its unit needs.
# Synthesis keeps unit names on registers alone, so a region holds a unit's registers but not its logic,
# which the placer then piles up just outside the region. The remap banks, the crossbars and the AXI4
# strip therefore have no region. With one, the crossbar logic overflowed the routes along the region's
# edges, and the copy datapath's read multiplexers landed east of the swap buffers, which doubled the
# wires across them. Their macros and pins keep these units in place.
set link_depth 30.0
set unit_regions {
  north_west {*g_link?0?.*}
  north_east {*g_link?1?.*}
  south_west {*g_link?2?.*}
  south_east {*g_link?3?.*}
}

# pins
set pin_layers_across {M4 M6}
set pin_layers_along {M5 M7}
set link_pins {
  top    {lnk_a_* lnk_b_*}
  bottom {lnk_c_* lnk_d_*}
}
# The register port, clocks, resets and scan_en enter at the mouth of the middle channel. The scan
# pins would crowd that mouth, so each slice's chains use the mouth of the outer channel beside it, and
# the top's chains of a domain that is not listed here are split between the two outer mouths.
set east_pins {clk rst_n reg_* scan_en}
set middle_scan_domains {reg_clk}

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

# placement
set place_density 0.55

# clock tree
set clock_wire_layer M5

# repair
set hold_margin 10
set eco_hold_margin 5

# fill
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# clock structure
# The trunk runs from the clk pin along the middle channel to a spine just inside the band's east
# edge. The spine feeds the band's tree at the channel's mouth and one branch to each slice pin.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step 40.0
set spine_offset 3.0
set spine_buffer BUFx12f_ASAP7_75t_L
set spine_step 45.0
set delay_buffer BUFx2_ASAP7_75t_R
# The slice pin is the root of its tree, so its delay cell must keep the edge sharp.
set slice_delay_buffer BUFx6f_ASAP7_75t_R
set clock_max_skew 30
set clock_cluster_size 24
set clock_cluster_diameter 25
set memory_buffer_offset 1.5
set balance_tolerance 8
set delay_step 20.0
set balance_sample 200
set balance_rounds 40
