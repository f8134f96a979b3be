set failures 0
set report ""
proc say {text} {
  global report
  puts $text
  if {$report ne ""} { puts $report $text }
}
proc fail {message} {
  global failures
  say "FAIL $message"
  incr failures
}
proc stop {message} {
  global report
  say "FAIL $message"
  say "report_capture: FAIL"
  if {$report ne ""} { close $report }
  exit 1
}

# INPUTS
foreach name {CAPTURE_DESIGN CAPTURE_SPEF CAPTURE_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
}
set design_file $::env(CAPTURE_DESIGN)
set spef_file $::env(CAPTURE_SPEF)
set out_dir $::env(CAPTURE_OUT)
set script_dir [file dirname [info script]]
set constraint_dir [file normalize [file join $script_dir .. constraints]]
if {[info exists ::env(CAPTURE_CONSTRAINTS)] && $::env(CAPTURE_CONSTRAINTS) ne ""} {
  set constraint_dir $::env(CAPTURE_CONSTRAINTS)
}
file mkdir $out_dir
set report [open [file join $out_dir report_capture.rpt] w]
if {![file exists $design_file]} { stop "no database: $design_file does not exist" }
if {$spef_file ne "placement" && ![file exists $spef_file]} { stop "no SPEF: $spef_file does not exist" }
say "report_capture: design $design_file, [expr {$spef_file eq "placement" ? "placement estimates" : "SPEF $spef_file"}],\
 constraints from $constraint_dir"

# SDC SESSIONS
# One session holds one set of constraints, so each set is timed in an
# openroad of its own, at both corners. The capture session runs before the
# flow session, which is handed the capture endpoints.
set session_script [file join $script_dir report_capture_session.tcl]
set endpoint_file [file join $out_dir capture_endpoints.txt]
file delete -force $endpoint_file
set results {}
foreach {session sdc_names} {
  shift   {sva_shift.sdc}
  capture {sva_capture.sdc}
  flow    {sva_flow.sdc sva_scan.sdc}
} {
  set sdc_files [lmap name $sdc_names {file join $constraint_dir $name}]
  set log [file join $out_dir $session.log]
  set result_file [file join $out_dir $session.dict]
  file delete -force $result_file
  set ::env(CAPTURE_SESSION) $session
  set ::env(CAPTURE_SDC) $sdc_files
  unset -nocomplain ::env(CAPTURE_ENDPOINTS)
  if {$session eq "flow" && [file exists $endpoint_file]} { set ::env(CAPTURE_ENDPOINTS) $endpoint_file }
  set begin [clock seconds]
  set status [catch {exec openroad -no_init -exit -threads [sta::thread_count] $session_script >& $log}]
  set seconds [expr {[clock seconds] - $begin}]

  set handle [open $log]
  set log_lines [split [read $handle] \n]
  close $handle
  set ended [lsearch -all -inline -regexp $log_lines {^FAIL }]
  if {$status || ![file exists $result_file]} {
    fail "$session session did not finish after $seconds s: [expr {[llength $ended] ? [lindex $ended end] : [lindex [lsearch -all -inline -not -exact $log_lines {}] end]}] (see $log)"
    continue
  }
  # A warning that a constraint or name matched nothing is an error, as in
  # the flow. STA-1111 only says that a fast view has an arc the slow one lacks.
  foreach line $log_lines {
    if {[regexp {\[WARNING STA-[0-9]+\].*not found} $line] && ![string match {*STA-1111*} $line]} {
      fail "$session session: $line"
    }
  }
  set handle [open $result_file]
  dict set results $session [read $handle]
  close $handle
  set result [dict get $results $session]
  say "session $session: SDC [dict get $result sdc], [dict get $result parasitics],\
 [dict get $result clocks] clocks, SS and FF, $seconds s, log $log"
  if {[dict exists $result coverage]} { say "session $session: [dict get $result coverage]" }
  if {[dict get $result unclocked]} {
    say [format "session %s: %d of %d register clock pins see no rising clock edge and are not timed (%d of them collar bypass registers), first: %s" \
      $session [dict get $result unclocked] [dict get $result registers] [dict get $result unclocked_bypass] \
      [join [dict get $result unclocked_examples] {, }]]
  }

  if {$session eq "capture"} {
    set handle [open $endpoint_file w]
    dict for {scene slacks} [dict get $result endpoints] {
      foreach name [dict keys $slacks] {
        puts $handle [list $scene $name]
      }
    }
    close $handle
  }
}
set corners {slow SS fast FF}

# SCAN CAPTURE HOLD
say ""
say "SCAN CAPTURE HOLD (capture SDC against the flow SDC)"
if {![dict exists $results capture] || ![dict exists $results flow]} {
  fail "capture hold not compared: the capture or the flow session did not finish"
} else {
  set capture [dict get $results capture]
  set flow [dict get $results flow]
  set limit [dict get $capture hold_list_ps]
  set count [dict get $capture hold_list_count]
  foreach {scene corner} {fast FF slow SS} {
    set capture_slacks [dict get $capture endpoints $scene]
    if {![dict size $capture_slacks]} {
      fail "$corner: no hold path in the capture session"
      continue
    }
    if {![dict exists $flow compared $scene]} {
      fail "$corner: the flow session did not report the capture endpoints"
      continue
    }
    set flow_slacks [dict get $flow compared $scene]
    set rows [lsort -real -stride 2 -index 1 $capture_slacks]
    if {$corner eq "FF"} {
      say "Endpoints are listed at FF. At SS they are only counted in the summary."
      say [format "%-70s %12s %12s %14s" "endpoint ($corner, below $limit ps or among the $count worst)" capture_ps flow_ps flow-capture_ps]
    }
    set under 0
    set negative 0
    set unchecked {}
    set optimistic 0
    set worst_difference ""
    set worst_endpoint ""
    set index 0
    foreach {name slack} $rows {
      incr index
      if {$slack >= $limit && $index > $count} break
      if {$slack < $limit} { incr under }
      if {$slack < 0} { incr negative }
      if {[dict exists $flow_slacks $name]} {
        set flow_slack [dict get $flow_slacks $name]
        set difference [expr {$flow_slack - $slack}]
        if {$difference >= 0.05} { incr optimistic }
        if {$worst_difference eq "" || $difference > $worst_difference} {
          set worst_difference $difference
          set worst_endpoint $name
        }
        set flow_text [format %.1f $flow_slack]
        set difference_text [format %+.1f $difference]
      } else {
        if {$slack < $limit} { lappend unchecked $name }
        set flow_text none
        set difference_text -
      }
      if {$corner eq "FF"} { say [format "%-70s %12.1f %12s %14s" $name $slack $flow_text $difference_text] }
    }
    foreach name $unchecked {
      fail [format "%s: %s has capture hold slack %.1f ps and no hold check in the flow SDC" $corner $name [dict get $capture_slacks $name]]
    }
    set worst_text [expr {$worst_difference eq "" ? "none" : [format "%+.1f ps at %s" $worst_difference $worst_endpoint]}]
    say [format "summary %s: %d capture hold endpoints under %.0f ps (%d below 0 ps), %d of them without a hold check in the flow SDC,\
 %d with more slack in the flow SDC, worst difference (flow minus capture) %s" \
      $corner $under $limit $negative [llength $unchecked] $optimistic $worst_text]
  }
}

# WORST HOLD PATHS AT FF
foreach {session label title} {
  capture worst  "worst hold path, capture SDC, FF"
  capture bypass "worst hold path from a collar bypass register, capture SDC, FF"
  flow    bypass "worst hold path from a collar bypass register, flow SDC, FF"
} {
  say ""
  say [string toupper $title]
  if {![dict exists $results $session]} {
    fail "$title: no $session session"
    continue
  }
  set result [dict get $results $session]
  if {$label eq "bypass" && [dict get $result bypass_registers] == 0} {
    fail "$title: no collar bypass register (u_bist.*u_collar.bypass_q*) in $design_file"
    continue
  }
  set path [dict get $result path_$label]
  if {$path eq ""} {
    if {$label eq "bypass" && [dict get $result unclocked_bypass] == [dict get $result bypass_registers]} {
      # test_mode holds each bypass gate open, and OpenSTA then passes no
      # rising edge through it; sign-off times these registers.
      say "NOTE $title: no path, [dict get $result unclocked_bypass] of [dict get $result bypass_registers] bypass registers see no rising clock edge in OpenSTA (gate held open by case analysis)"
    } else {
      fail "$title: no path found"
    }
    continue
  }
  lassign $path slack required start end
  say [format "slack %.1f ps, required %.1f ps, from %s to %s" $slack $required $start $end]
  set handle [open [dict get $result report_$label]]
  foreach line [split [string trimright [read $handle]] \n] {
    if {![string match {\[WARNING*} $line]} { say $line }
  }
  close $handle
}

# SCAN HOPS INTO CROSSING DESTINATIONS
say ""
say "SCAN HOPS INTO CROSSING DESTINATIONS (SI of u_ring.u_sync_*.first_q*, u_ring.held_config_q*, u_ring.status_capture_q*, u_ring.count_capture_q*)"
set modes {}
foreach mode {shift capture flow} {
  if {[dict exists $results $mode]} { lappend modes $mode } else { fail "scan hops: no $mode session" }
}
set found 0
set no_hold {}
set no_setup {}
set gated_hops {}
set wrong_start {}
if {[llength $modes]} {
  set hops [dict get $results [lindex $modes 0] hops]
  say [format "%-58s %-8s %17s %17s %17s %17s  %s" "SI pin (slack/required ps)" mode "SS setup" "SS hold" "FF setup" "FF hold" "start point"]
  foreach cell [lsort -dictionary [dict keys $hops]] {
    set hop [dict get $hops $cell]
    if {[dict get $hop pin] eq ""} {
      say "$cell has no SI pin"
      continue
    }
    if {![dict get $hop driven]} {
      say "[dict get $hop pin] has no driver"
      continue
    }
    incr found
    set pin [dict get $hop pin]
    foreach mode $modes {
      set mode_hop [dict get $results $mode hops $cell]
      set fields {}
      set starts {}
      foreach {scene corner} $corners {
        foreach {side check} {max setup min hold} {
          set path [dict get $mode_hop $scene $side]
          if {$path eq ""} {
            lappend fields none
            if {[llength [dict get $mode_hop unclocked_sources]] == [llength [dict get $mode_hop sources]]} {
              # Every source sits behind a clock gate that case analysis
              # holds open: untimed in OpenSTA, timed by sign-off.
              say "NOTE $mode $corner: $pin (from [join [dict get $mode_hop sources] {, }], behind a gate held open in $mode) has no $check check in OpenSTA"
              dict set gated_hops $pin 1
            } else {
              fail "$mode $corner: $pin (from [join [dict get $mode_hop sources] {, }]) has no $check check"
              if {$check eq "hold"} { dict set no_hold $pin 1 } else { dict set no_setup $pin 1 }
            }
            continue
          }
          lassign $path slack required start
          lappend fields [format %.1f/%.1f $slack $required]
          lappend starts $start
          # The check must be the scan hop's own: its path starts at the
          # register that drives the SI pin through the chain.
          set start_cell [file dirname $start]
          if {![llength [lsearch -all -exact [lmap source [dict get $mode_hop sources] {file dirname $source}] $start_cell]]} {
            fail "$mode $corner: the $check check of $pin starts at $start, not at its chain driver ([join [dict get $mode_hop sources] {, }])"
            dict set wrong_start $pin 1
          }
        }
      }
      say [format "%-58s %-8s %17s %17s %17s %17s  %s" $pin $mode {*}$fields [join [lsort -unique $starts] {, }]]
    }
  }
}
if {!$found} { fail "scan hops: no SI pin with a driver on the crossing destinations" }
say [format "summary scan hops: %d SI pins with a driver, %d of them without a hold check in some mode, %d without a setup check in some mode, %d with a check that starts elsewhere than at the chain driver, %d fed only from behind gates that a mode holds open (modes %s, SS and FF)" \
  $found [dict size $no_hold] [dict size $no_setup] [dict size $wrong_start] [dict size $gated_hops] [join $modes {, }]]

# VERDICT
say ""
if {$failures} {
  say "report_capture: FAIL ($failures failures), report in [file join $out_dir report_capture.rpt]"
  close $report
  exit 1
}
say "report_capture: PASS, report in [file join $out_dir report_capture.rpt]"
close $report
