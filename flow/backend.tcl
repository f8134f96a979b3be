source [file join [file dirname [info script]] common.tcl]

# SCAN CHAINS
set scan_chains 16
set scan_spread 0.10               ;# longest chain over shortest, less one
set scan_column_width 10.0         ;# um, width of a column of the snake
set scan_segment_height 20.0       ;# um, a column's stretch in which each branch runs together
set scan_end_slack_um 20.0         ;# an ungated chain end may lie this much further from scan_out

# CLOCK TREE
# M5 has 19 ohm/um against the platform's default of 51 for clock wires.
# BUFx12 throughout keeps the clock pin slew under the 60 ps limit at TT.
set clock_wire_layer M5
# Limits of scripts/check_clock_tree.tcl on the final layout, derived in
# doc/plan.rst ("Clock tree")
set tree_insertion_ss_ps 460
set tree_insertion_ff_ps 290
set tree_skew_ss_ps 110
set tree_skew_ff_ps 80
set macro_lead_tolerance_ps 25
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers BUFx12_ASAP7_75t_L
set branch_delay_buffer BUFx2_ASAP7_75t_R
set branch_delay_step_ps 30         ;# BUFx2 into a gate or a root buffer, slow corner
set branch_delay_rounds 4
set macro_clock_lead_ps 40
set macro_branch_ps 100           ;# tap to memory pin through the BUFx12 at the tap, the wire and the buffer at the pin
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_pin_buffer BUFx6f_ASAP7_75t_L   ;# at the memory clock pin (25 fF)
set macro_delay_buffer BUFx2_ASAP7_75t_R
set macro_delay_step_ps 24          ;# BUFx2 into a buffer input, slow corner (22.6 to 24.6 ps on the tree of af84fe9)
set macro_delay_rounds 4
set macro_retap_rounds 3
set hold_margin_ps 10
# The ECO stage repairs setup to this margin. At 0 ps, on the clean-checkout
# run of commit 15593db, each full route of a pass gave back 3 to 5 ps: pass
# 2 met setup before its route and read -3.3 ps after it.
set eco_setup_margin_ps 10
# The tree stage repairs setup on placement estimates to this margin, since
# global routing took 36 to 75 ps of it on the routed runs.
set cts_setup_margin_ps 40
# Leaf nets whose sinks see more slew than this at the slow corner (placement
# estimate) get a buffer for each group of sinks within leaf_group_um. The
# first routed run read 225 ps at TT on collar flops strung along a memory's
# pin edge, against sign-off's 60 ps at TT.
set leaf_slew_limit_ps 45
set leaf_group_um 16.0
set leaf_buffer BUFx4_ASAP7_75t_L
# A gated branch whose flops come later than the ungated mean by more than
# this has its gate fed from an earlier tap through a buffer of its own.
# The first routed run had the fabric output flops, behind one gate, 115 ps
# after the mean of the port flops (sign-off's port_skew, limit 44.45 ps).
set branch_advance_min_ps 12
set branch_buffer BUFx12_ASAP7_75t_L
set branch_buffer_ps 35           ;# tap to gate clock pin, buffer and wire
set gate_master ICGx1_ASAP7_75t_R
set large_gate_master ICGx4_ASAP7_75t_R
set large_branch_sinks 200
set hold_buffer_percent 20
set eco_slew_margin_pct 25
set port_skew_window_pct 4.0     ;# of sign-off's 5%: the ECO acts only on flops near the limit
set port_skew_rounds 8
set eco_cap_margin_pct 10

# The memories have no layout and stay black boxes in the GDS.
set gds_files {}
foreach vt $vt_list {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
}

# From the clock tree on, the slow and fast corners are timed together. The
# memories have only a typical view, which serves both.
proc read_corner_libraries {} {
  global lef_files vt_list macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lef $lef_files {
    read_lef $lef
  }
  define_corners slow fast
  foreach {corner suffix} {slow SS fast FF} {
    foreach vt $vt_list {
      foreach lib [liberty_files $vt $suffix] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# The hold delay cells (HB1xp67 to HB4xp67) fall under the flow's *xp*
# don't-use pattern. Hold repair may use them from the clock tree on.
proc free_hold_cells {} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
}

# Clock pins of the registers that launch a memory's inputs in the
# functional mode: the case analysis of constraints/sva_func.sdc (test_mode
# and scan_en low, the BIST select off) is set while the fan-in is traced,
# as scripts/check_clock_tree.tcl measures the lead on that SDC. With the
# flow SDC alone, the BIST registers count too (86 launches into a line
# buffer memory against 74).
proc memory_launch_pins {name} {
  set held_ports [get_ports {test_mode scan_en}]
  set held_pins [get_pins {u_bist.select_q$_*/QN}]
  set_case_analysis 0 $held_ports
  set_case_analysis 1 $held_pins
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction==input"]
  set pins {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    set pin_name [get_full_name $pin]
    if {[string match */CLK $pin_name]} { lappend pins $pin_name }
  }
  unset_case_analysis $held_ports
  unset_case_analysis $held_pins
  if {![llength $pins]} { error "no register launches the inputs of $name" }
  return $pins
}

# The scan port and lockup latch constraints apply once the chains exist.
proc read_scan_constraints {} {
  read_sdc $::env(SCAN_SDC)
}

# Pin objects for a list of pin names. get_pins given the whole list finds
# none of the names that carry escaped brackets, so each is looked up alone.
proc pins_of {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins $name]
  }
  return $pins
}

# Own extraction with the platform's rules. extract_parasitics alone leaves
# the timer's corners unannotated when two corners are defined (every wire
# then reads 0 fF), so the result goes through a SPEF that each corner reads.
# The kit has one set of rules, so both corners read the same file.
proc extract_for_corners {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Setup and hold at each corner, and slew and capacitance. The fanout count
# crashes after global routing, and the SDC sets no fanout limit.
proc write_timing_report {name} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      lappend lines [format "%s_%s_wns_ps %.1f" $check $corner [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      lappend lines [format "%s_%s_tns_ps %.1f" $check $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  lappend lines "max_slew_violations [sta::max_slew_violation_count]"
  lappend lines "max_capacitance_violations [sta::max_capacitance_violation_count]"
  set handle [open [report_file $name] w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}


# ROUTE
set primary_tag [vt_tag [lindex $vt_list 0]]
set route_layer_adjustment 0.25
set route_congestion_iterations 50
set route_end_iteration 64
set fill_cells {
  FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_
  DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_
}
