source [file join [file dirname [info script]] common.tcl]

# SCAN CHAINS
set scan_chains 16
set scan_spread 0.10               ;# longest chain over shortest, less one
set scan_column_width 10.0         ;# um, width of a column of the snake

# CLOCK TREE
# M5 has 19 ohm/um against the platform's default of 51 for clock wires.
# BUFx12 throughout keeps the clock pin slew under the 60 ps limit at TT.
set clock_wire_layer M5
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers BUFx12_ASAP7_75t_L
set branch_delay_buffer BUFx2_ASAP7_75t_R
set branch_delay_step_ps 15
set branch_delay_rounds 8
set macro_clock_lead_ps 40
set macro_branch_ps 100           ;# tap to memory pin, before any delay buffer
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_delay_buffer BUFx2_ASAP7_75t_R
set macro_delay_step_ps 15
set macro_delay_rounds 16
set hold_margin_ps 10
set hold_buffer_percent 20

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

# The scan port and lockup latch constraints apply once the chains exist.
proc read_scan_constraints {} {
  read_sdc $::env(SCAN_SDC)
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
