# floorplan
set row_height 0.27
set site_width 0.054
set width_step 0.432

# core height
# Standard cells are to fill 53% of the core outside the macros after the first placement. Scan flops,
# taps and repair add to the synthesized cell area A first, by the factor cell_growth, so
# height = (A * cell_growth / 0.53 + 8 * 16.72 * 42.0) / width, rounded up to whole rows. The width
# is that of the memory block, 4 * 16.72 um and two pin channels, rounded up to a whole step.
# The outline is fixed at release 1.0's 462 rows, which that rule gave for 1.0's cell area, because
# integration keeps it. The clock gates add about 1% of cell area inside it.
set target_utilization 0.53
set cell_growth 1.18
set core_rows 462

# memories
set counter_macro fakeram_256x64
set west_group {*u_sub0_*}
set east_group {*u_sub1_*}
set low_column {*_lo*}
set near_row {*pair0*}
set macro_channel 5.6
set macro_halo 0.54
# Abutted, the lowest pin of the north row lay 48 nm from the M4 blockage of the south row, and the
# router left a spacing violation at every such pin. The gap is five M4 tracks, which keeps the north
# row's pins on track.
set macro_gap 0.24

# pins
set pin_layer M5
set pin_cross_layer M6
set pin_edge top
# The top reaches each pin through a via stack from M7. Packed four M5 tracks apart, the stacks'
# M6 pads and V6 cuts of neighbouring pins broke the spacing rules at every slice, 2,089 markers.
set pin_spacing 10
set pin_groups {
  samples       {smp_*}
  reads         {crd_*}
  configuration {cfg_*}
  events        {evt_*}
  epoch         {epo_*}
  candidates    {cnd_*}
  clock         {clk rst_n}
  scan          {scan_*}
}

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set grid_pin_layer M6
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4

# routing
set min_routing_layer M2
set max_routing_layer M6
set clock_layers M4-M6
set routing_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}

# scan
set scan_cell_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_excluded {*sync_stage*}
set scan_chain_limit 400
set scan_band 4.32
set scan_domains {clk {0 1 2 3 4 5 6 7}}

# spare cells
# Islands are spread so that every free point of the rows lies within spare_reach of one along x plus
# y. The island's own width, legalization and the grid of points add about 2.5 um to that, which
# leaves room under the 30 um that a metal-only change may span.
set spare_reach 22.0
set spare_step 2.0
set spare_keepout $macro_halo
set spare_channel_width 6.0
set spare_clock clk

# placement
set place_density 0.62
set spread_registers {}
set spread_padding 0

# clock tree
# Clock wires are estimated on M5, whose resistance is far below the platform's default for clocks.
# Each counter memory hangs on its own clock gate, placed beside its clock pin.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_gate_cells ICG*
set clock_max_skew 25
set clock_cluster_size 24
set clock_cluster_diameter 25
set memory_gate_offset 1.5

# repair
set repair_dont_use {}
set hold_margin 10
set eco_hold_margin 15
set hold_trim 20
set trim_passes 1
set eco_setup_margin 0

# fill
set filler_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
