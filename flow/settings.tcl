# DESIGN
set design sva
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)

# The first Vt gives the flops, tie cells and all of synthesis. SLVT may be
# added last, and check_floorplan holds it to 25% of the cells.
set vt_list {LVT RVT}

# SYNTHESIS
set clock_period_ps 889
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# DFFHQx4 is the flop Yosys likes best, but it has no scan twin. Only the
# DFFHQN family may remain, so that each flop can become an SDFH.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*
}
set scan_pairs {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# FLOORPLAN
set target_util 0.54
set util_tolerance 0.01
set fixed_die_width 328.32
set fixed_die_height 164.16
set core_margin 4.32               ;# die edge to core, 16 rows and 80 sites
set site_width 0.054
set row_height 0.270

set linebuf_master fakeram_256x64
set transpose_master fakeram_256x128
set macro_width 16.72
set linebuf_height 42.00
set transpose_height 84.00
set channel_width 9.0              ;# pin edge to pin edge
set min_middle_gap 30.0            ;# ring interface and BIST controller
set min_south_band 60.0             ;# about 64 um of rows planned
set macro_halo 1.0                 ;# row keep-out around every macro
# The lower macro of each line-buffer bank stands this far below the upper
# one. Abutted, the upper macro's lowest pin (48 nm above its edge) could be
# reached on M4 only along the lower macro's obstruction (5 router markers).
set linebuf_gap 0.480              ;# ten M4 tracks

set pin_layer M5
set south_pin_pitch 0.960
set north_pin_pitch 0.960
# M5 pins are one minimum width (24 nm) wide: the deck forbids even
# multiples of the minimum width on M5 (M5.W.3).
set pin_size {0.024 0.400}

set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25.0

# PDN
# M1/M2 rails, M5 and M6 straps over the cells, M7 straps that join M6 to
# M8, and an M8/M9 mesh of power alone. Each strap width is one of the
# widths that the technology LEF lists for its layer. The first grid
# stacked vias from M5 straight to M8, which left 1.6 um tall M6 and M7
# pads (M6.W.2, V7.M7.EN.1) and fed the M5 straps only every 20 um
# (static drop 3.8% on VDD and 4.2% on VSS against 3%).
set pdn_rail_width 0.018
set m5_width 0.120
set m5_spacing 0.072
set m5_pitch 5.400
set m5_offset 0.300
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.400
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 10.800
set m7_offset 1.200
set m8_width 1.600
set m8_spacing 0.500
set m8_pitch 10.000
set m8_offset 2.000
set m9_width 1.600
set m9_spacing 0.500
set m9_pitch 20.000
set m9_offset 2.000

# pdngen's default via arrays between M6 and M7 and between M8 and M9 are
# too dense for the deck's cut spacing, so the cuts are spread.
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Extraction rules' values for the layers that the platform leaves without RC
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# PLACE
set place_density 0.62
set signal_min_layer M2
set signal_max_layer M7
set clock_min_layer M4
set setup_margin_ps 0
# Placement repairs setup to this margin on placement estimates: global
# routing took 36 to 62 ps of setup slack on the routed runs.
set place_setup_margin_ps 50
set repair_passes 20
