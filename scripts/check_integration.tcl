set model $::env(INTEGRATION_LIB)
set cases tests/cases/integration

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# LIBRARIES AND TOP
read_liberty -max $cases/boundary_late.lib
read_liberty -min $cases/boundary_early.lib
read_liberty $model
read_verilog $cases/integration_top.v
link_design integration_top

# SIGN-OFF CONSTRAINTS
# Periods, uncertainty and budgets are those of the func mode's files. They
# are read in an interpreter of their own, in which the SDC commands of
# interest only record their arguments and all others do nothing.
set reader [interp create]
$reader eval {
  set recorded {}
  proc unknown {args} {}
  proc source {file} {}
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc get_ports {patterns} { return $patterns }
  proc set_input_delay {args} { lappend ::recorded [list input {*}$args] }
  proc set_output_delay {args} { lappend ::recorded [list output {*}$args] }
  proc set_clock_uncertainty {args} { lappend ::recorded [list uncertainty {*}$args] }
}
foreach sdc {constraints/sva_func.sdc constraints/sva_common.sdc constraints/sva_budgets.sdc} {
  set handle [open $sdc]
  $reader eval [read $handle]
  close $handle
}
foreach name {clk_period ring_clk_period} {
  set $name [$reader eval [list set $name]]
}
set budgets [$reader eval {set recorded}]
interp delete $reader
foreach entry $budgets {
  if {[lindex $entry 0] eq "uncertainty"} { set uncertainty([string trimleft [lindex $entry 1] -]) [lindex $entry 2] }
}
if {![info exists uncertainty(setup)] || ![info exists uncertainty(hold)]} {
  error "no setup and hold uncertainty in constraints/sva_common.sdc"
}

# Figures of a boundary cell in one of its Liberty files
proc cell_figure {file cell type} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "cell ($cell)" $text]
  set end [string first "\n  \}\n" $text $start]
  set pattern {timing_type : TYPE;\s*\w+ \(scalar\) \{ values \("([-0-9.]+)"\)}
  if {$start < 0 || ![regexp [string map [list TYPE $type] $pattern] [string range $text $start $end] -> value]} {
    error "$file: no $type figure for $cell"
  }
  return $value
}

proc budget_of {pin direction} {
  global budgets
  set found {}
  foreach entry $budgets {
    lassign $entry kind
    if {$kind ne $direction} continue
    set ports [lindex $entry end]
    foreach pattern $ports {
      # Brackets in a port pattern are bus bits, not a glob class
      if {[string match [string map {[ \\[ ] \\]} $pattern] $pin]} {
        set clock [lindex $entry [expr {[lsearch $entry -clock] + 1}]]
        set side [expr {"-max" in $entry ? "max" : "min"}]
        dict set found $side [lindex $entry end-1]
        dict set found clock $clock
      }
    }
  }
  return $found
}

foreach instance [get_cells -filter "ref_name=~*_launch || ref_name=~*_capture"] {
  set cell [get_property $instance ref_name]
  set register [get_full_name $instance]
  set data [expr {[string match *_launch $cell] ? "Q" : "D"}]
  set pin [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $register/$data]] -filter "full_name=~u_sva/*"] 0]]
  set pin [string range $pin [string length u_sva/] end]
  set budget [budget_of $pin [expr {$data eq "Q" ? "input" : "output"}]]
  if {![dict exists $budget max] || ![dict exists $budget min]} {
    fail "$pin has no budget in sva_budgets.sdc"
    continue
  }
  set clock [get_full_name [get_nets -of_objects [get_pins $register/CK]]]
  if {$clock ne [dict get $budget clock]} { fail "$register is clocked by $clock, $pin's budget by [dict get $budget clock]" }
  if {$data eq "Q"} {
    set figures [list [cell_figure $cases/boundary_late.lib $cell rising_edge] [cell_figure $cases/boundary_early.lib $cell rising_edge]]
  } else {
    set figures [list [cell_figure $cases/boundary_late.lib $cell setup_rising] [expr {-[cell_figure $cases/boundary_late.lib $cell hold_rising]}]]
  }
  set wanted [list [dict get $budget max] [dict get $budget min]]
  if {[lmap value $figures {expr {double($value)}}] ne [lmap value $wanted {expr {double($value)}}]} {
    fail "$register ($cell) stands for $figures ps, $pin's budget is $wanted ps"
  }
}

# CLOCK ARRIVAL OF THE VIEW
# The view's comment gives the register that the budgets count from, with
# its early and late arrival after the clock pin.
set handle [open $model]
set text [read $handle]
close $handle
foreach clock {clk ring_clk} {
  if {![regexp "$clock mean (\[0-9.\]+) ps, register \\S+ early (\[0-9.\]+) ps late (\[0-9.\]+) ps" $text -> mean early($clock) late($clock)]} {
    error "$model gives no arrival for $clock"
  }
  puts "$clock: budgets count from $early($clock) ps (hold) and $late($clock) ps (setup) after the clock pin"
}
if {![regexp {at least ([0-9.]+) times the arc \(early ratio\)} $text -> early_ratio]} {
  error "$model gives no early ratio for its clock-to-output arcs"
}

# CLOCKS
# The view's arcs count from its clock pins and carry the tree inside the
# block, so the clocks are propagated. On an ideal clock OpenSTA takes the
# view's min_clock_tree_path off every arc (about 360 ps at SS). The boundary
# registers get their arrival from set_clock_latency on their pins below.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $uncertainty(setup) [all_clocks]
set_clock_uncertainty -hold $uncertainty(hold) [all_clocks]

# Timed like sign-off's func mode: test logic held off
set_case_analysis 0 [get_pins {u_sva/test_mode u_sva/scan_en}]

# scan_in reaches SI pins only, which take data in shift mode alone, where
# both clocks run at 10 ns. Bounded as in sva_scan.sdc, which also covers
# scan_in[6], whose chain starts on ring_clk flops.
set_max_delay 5000 -from [get_pins host_scan_in_*/CK]

# The view's clock-to-output arcs are late ones. Early analysis scales them
# down to the least early-to-late ratio that the view reports.
set_timing_derate -early -cell_delay $early_ratio [get_cells u_sva]

proc boundary_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins */CK] {
    set net [get_nets -of_objects $pin]
    if {[get_full_name $net] eq $clock} { lappend pins $pin }
  }
  return $pins
}

# The worst path, and the worst of each boundary (fabric, ring, host)
proc worst {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return {} }
  set first [lindex $ends 0]
  set by_boundary {}
  foreach end $ends {
    set names "[get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
    if {![regexp {(?:^| )(fabric|ring|host)_(\S+)/} $names -> boundary pin]} { error "path $names meets no boundary register" }
    set slack [get_property $end slack]
    if {![dict exists $by_boundary $boundary] || $slack < [lindex [dict get $by_boundary $boundary] 0]} {
      dict set by_boundary $boundary [list $slack $pin]
    }
  }
  return [list [get_property $first slack] [get_full_name [get_property $first startpoint]] \
    [get_full_name [get_property $first endpoint]] [llength $ends] $by_boundary]
}

# Every boundary register that captures, and every input of the view that
# is not held by case analysis, must end a timed path.
set expected [llength [get_pins */D]]
foreach pin [get_pins u_sva/*] {
  if {[get_property $pin direction] eq "input" && [get_full_name $pin] ni {u_sva/clk u_sva/ring_clk u_sva/test_mode u_sva/scan_en}} {
    incr expected
  }
}

# SETUP AND HOLD
# Sign-off times the budgets from the late arrival of that register for
# setup and from its early arrival for hold, so each check gets its own pass.
foreach {check side pass} {setup max late hold min early} {
  foreach clock {clk ring_clk} {
    set_clock_latency [set ${pass}($clock)] [boundary_clock_pins $clock]
  }
  lassign [worst $side] slack from to count by_boundary
  if {$slack eq ""} {
    fail "$check: no path timed"
    continue
  }
  puts [format "%s: worst slack %.1f ps from %s to %s, %d endpoints" $check $slack $from $to $count]
  if {$count != $expected} { fail "$check: $count endpoints timed, not $expected" }
  dict for {boundary found} $by_boundary {
    puts [format "%s %s: worst slack %.1f ps at %s" $check $boundary {*}$found]
  }
  if {$slack < 0} { fail [format "%s slack %.1f ps from %s to %s" $check $slack $from $to] }
  report_checks -path_delay $side -group_path_count 4 -format end
  report_checks -path_delay $side -format full_clock_expanded
}

# UNCONSTRAINED
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -no_clock }
puts $unconstrained
if {[string trim $unconstrained] ne ""} { fail "check_setup finds unconstrained endpoints or unclocked registers" }

if {$failures} {
  puts "check_integration: $failures failures"
  exit 1
}
puts "check_integration: all passed"
