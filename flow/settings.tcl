proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# platform
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs [list \
  [file join $lef_dir asap7sc7p5t_28_L_1x_220121a.lef] \
  [file join $lef_dir asap7sc7p5t_28_SL_1x_220121a.lef]]
set macro_lefs [list [file join $lef_dir fakeram_256x64.lef]]
set corner_libs [dict create]
foreach corner {SS FF TT} {
  set libs {}
  foreach vt {LVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $group _] kind date
      lappend libs {*}[glob -directory $lib_dir asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${date}.lib*]
    }
  }
  lappend libs [file join $lib_dir fakeram_256x64.lib]
  dict set corner_libs $corner $libs
}
set slow_libs [dict get $corner_libs SS]
set site_name asap7sc7p5t
set thread_count [setting LAYOUT_THREADS 4]

# design
set design_top tse
set netlist_file [setting LAYOUT_NETLIST build/synth/tse.v]
set sdc_files [setting LAYOUT_SDC constraints/func.sdc]
set shift_sdc_files [setting LAYOUT_SHIFT_SDC constraints/shift.sdc]
set flow_dir [setting LAYOUT_DIR build/flow]

# floorplan: outline
set core_utilization 0.54
# a grade that must fit a given place at the top keeps that outline
set fixed_die_width ""
set notch_width_share 0.40
set notch_height_share 0.45
# a notch of a given size in um, width and height, in place of the shares
set fixed_notch ""
set hold_buffer_count 1500
set hold_buffer_cell BUFx2_ASAP7_75t_L
set plain_flop_cell DFFHQNx1_ASAP7_75t_L
set scan_flop_cell SDFHx1_ASAP7_75t_L

# floorplan: macros, with positions in shares of the die width and gaps in um
set macro_cell fakeram_256x64
set macro_halo 1.0
set res_buffers {u_res_buf0 u_res_buf1}
set res_buffer_west 0.0
set res_buffer_channel 6.0
set plane_macros {u_plane_a0 u_plane_b0 u_plane_c0 u_plane_a1 u_plane_b1 u_plane_c1}
set plane_row_west 0.04
set plane_channel 7.0
set plane_pair_gap 2.0

# floorplan: spare cells, none unless a table places them
set spare_table ""
set spare_prefix spare_

# floorplan: taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25.0
set tap_reach 30.0

# floorplan: pins, spans in shares of the die width; a port takes the first
# group that it matches
set pin_layer_west M4
set pin_layer_south M5
set pin_groups {
  west  {res_*}                                                 0.56 0.74
  south {ring_si ring_shift ring_update ring_capture ring_so}   0.10 0.36
  south {clk rst_n ring_clk ring_rst_n scan_*}                  0.40 0.54
  south {dec_*}                                                 0.58 0.96
}
set strap_clearance 0.05

# power grid; the M8 straps lie in the gaps between M6 straps, since a
# stacked via from M5 to M8 is dropped where its M6 pad meets the other net
set rail_width 0.018
set straps {
  M5 {width 0.12 spacing 0.192 pitch 4.32 offset 1.08}
  M6 {width 0.288 spacing 0.224 pitch 4.32 offset 1.08}
  M8 {width 1.2 spacing 3.12 pitch 8.64 offset 3.496}
  M9 {width 1.2 spacing 1.6 pitch 10.8 offset 2.0}
}
set macro_straps {
  M5 {width 0.12 spacing 0.192 pitch 2.16 offset 0.54}
}
set cut_pitch_m5_m8 0.078

# a stack's M6 and M7 pads are as tall as its cut array, and the deck allows
# M6 at most 640 nm in that direction, so a stack under an M8 strap takes
# six rows of cuts, not the fifteen that the strap's width gives room for
set stack_rows_m5_m8 6
set cut_pitch_m8_m9 0.114
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# scan
set scan_chains {clk 8 ring_clk 1}
set scan_band_height 5.4
set sync_first_stage {(^|\.)stage1($|[$\[])}

# lane slots: row lanes run north to south in the arm, column lanes west to
# east under the planes; the bands in um stay free for the logic around them
set row_lanes {^u_row\.lane\[(\d+)\]\.u_lane\.}
set column_lanes {^u_col\.group\[(\d+)\]\.lane\[(\d+)\]\.u_lane\.}
set lane_registers {product accumulator result}
set row_lane_bands {west 2.0 east 2.0 south 8.0 north 6.0}
set column_lane_bands {west 2.0 east 2.0 south 10.0 north 6.0}
set slot_fill 0.6
set slot_tolerance 1.0

# global placement and the routing estimate, with more room kept on the
# layers that the cell pins crowd
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set port_buffer_cell BUFx2_ASAP7_75t_L
set place_density 0.60
set place_timing_driven 1
set place_routability_driven 0
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M2 0.3 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# repair
set slvt_limit 0.25
set hold_port_nets 0

# clock tree, built at the slow corner and timed at both
# The estimate takes M5's resistance for clock wires, about a third of the
# platform's figure. The trunks route on M4 to M7 (clock_layers), whose
# resistance is a half to a quarter of M2's and M3's.
set timing_corners {ss SS ff FF}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set macro_clock_buffer BUFx12f_ASAP7_75t_L
# macro clock lead at the slow corner, ahead of the branch next to the macro
# (leaf) or of the registers that launch into it (launch)
set macro_clock_lead 55
set macro_lead_reference leaf
# a plane macro's clock buffer beside its pin, fed from the tap through
# repeaters at most this far apart in um; empty: the buffer alone, halfway
set macro_feed_distance ""
# a clock port's wire to its tree's root, fed through repeaters at most this
# far apart in um, the first beside the pin; empty: the wire alone
set clock_root_feed_distance ""
# 1: the root buffer of each gated branch beside its clock gate
set clock_gate_root_beside 0
set macro_lead_scene ss
set clock_max_skew 20
set clock_max_slew 55
set clock_buffer_distance ""
set clock_trunk_buffer ""
set port_register_spread 30
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_trunk_buffer BUFx12f_ASAP7_75t_L
set scan_enable_fanout 32
set scan_enable_trunk_fanout 4
set case_ports {scan_en 0}
# hold margin: flat timing at the top was seen to read a block's hold 4 to 6 ps
# worse than the block alone, so the block keeps 6 ps at every end
set hold_margin 6
set hold_repair_options [setting LAYOUT_HOLD_OPTIONS ""]

# routing, where detailed routing starts only from global routes without
# overflow and with timing close to met
set route_setup_floor -10.0
set route_hold_floor -5.0
set route_iterations 64
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# the ECO keeps the hold margin on the extracted wires, plus the picosecond
# that sign-off was seen to read worse than this extraction
set eco_hold_margin 7
# off: the port budgets keep the reference pin chosen on the routed estimate
set port_reference_after_parasitics 0

# the global router keeps back less of each layer than the placer's estimate,
# and nothing of M6, whose straps already take their tracks out of its capacity
set route_layer_adjustments {M2 0.2 M3 0.2 M4 0.1 M5 0.1 M6 0.0 M7 0.1}
# a clock pin slew in ps on the global routes above which the tree buffer
# that drives it is sized up; empty: none
set clock_pin_slew_target ""

# checks
set utilization_ceiling 0.70

# pictures: the window east of the plane row whose cells the units picture
# counts, in um
set units_window {134.0 69.0 189.54 104.22}

# a speed grade runs these stages with its own settings over the ones above
set grade_settings [setting LAYOUT_GRADE ""]
if {$grade_settings ne ""} {
  source $grade_settings
}
