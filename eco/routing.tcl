proc unwire {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

proc unwire_cell {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    incr count [unwire [$iterm getNet]]
  }
  return $count
}

proc unwire_around {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set reach [$block getDbUnitsPerMicron]
  set count 0
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach} continue
    if {[$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} continue
    incr count [unwire_cell $other]
  }
  return $count
}

proc marker_count {report} {
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set count [llength [regexp -all -inline {violation type} [read $handle]]]
  close $handle
  return $count
}

# The markers of a report as a sorted list of their boxes and layers.
proc marker_boxes {report} {
  set handle [open $report]
  set boxes [regexp -all -inline -line {bbox = .*$} [read $handle]]
  close $handle
  return [lsort $boxes]
}

proc unwire_markers {report} {
  set block [ord::get_db_block]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count 0
  foreach {all kind name} [regexp -all -inline {(net|inst):(\S+)} $text] {
    if {$kind eq "net"} {
      incr count [unwire [$block findNet $name]]
    } elseif {[set inst [$block findInst $name]] ne "NULL"} {
      incr count [unwire_cell $inst]
    }
  }
  return $count
}

# DETAILED ROUTE OF THE NETS WITHOUT WIRES
# The router keeps every wire it finds and routes the nets without one. It
# does not move the wires of nets that it was not given, so a base wire
# next to a new cell's pin can stay as a short or a spacing marker. The
# first try therefore stops after route_probe_iterations, by which the
# markers have settled on such wires. The nets that they name, and the nets
# of the cells that they name, lose their wires and the router runs again
# in full. A stop on a pin without an access point (DRT-1231) is treated the
# same way, with the nets of the cells within a micron of that pin.
# Returns the markers left, the minutes and the markers of each try.
set route_tries 4
set route_probe_iterations 5
set retry_iterations 12

proc route_eco {report {resume 0}} {
  global route_tries route_probe_iterations retry_iterations route_end_iteration
  set block [ord::get_db_block]
  set minutes {}
  set tries {}
  set previous {}
  set iterations $route_probe_iterations
  if {$resume} {
    puts "ECO resuming: [unwire_markers $report] nets of the markers lose their wires"
    set iterations $retry_iterations
  }
  for {set try 1} {$try <= $route_tries} {incr try} {
    file delete -force $report
    set start [clock seconds]
    set status [catch {
      tee -variable route_log [list detailed_route -output_drc $report \
        -droute_end_iter $iterations -drc_report_iter_step 5 -verbose 1]
    } message]
    lappend minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
    set iterations [expr {$try == 1 && !$resume ? $route_end_iteration : $retry_iterations}]
    if {$status} {
      set stops [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $route_log]
      if {![llength $stops] || $try == $route_tries} { error $message }
      set count 0
      foreach line $stops {
        puts "ECO route try $try stopped: $line"
        foreach word [split $line " "] {
          set iterm [$block findITerm [string trimright $word ".,:;"]]
          if {$iterm ne "NULL"} { incr count [unwire_around [$iterm getInst]] }
        }
      }
      if {!$count} { error "DRT-1231 on pins not found in the database: $stops" }
      puts "ECO route try $try: $count nets around the stop lose their wires"
      lappend tries stop
      continue
    }
    set markers [marker_count $report]
    lappend tries $markers
    puts "ECO route try $try: $markers router markers"
    if {!$markers || $try == $route_tries} break
    # A full try that ends on the markers of the try before will end on them
    # again (the first ECO's tries 2 to 4 did, for 81 minutes): they are
    # left to the repair step, which opens their neighbourhood.
    set signature [marker_boxes $report]
    if {$try > 1 && $signature eq $previous} {
      puts "ECO route try $try: the same markers as try [expr {$try - 1}], left to the repair step"
      break
    }
    set previous $signature
    puts "ECO route try $try: [unwire_markers $report] nets of its markers lose their wires"
  }
  return [list [marker_count $report] $minutes $tries]
}

# Extraction of a routed database in an OpenROAD session of its own, because
# extraction drops the router's patches from the database it runs on.
proc eco_extract {odb spef} {
  global eco_dir eco_build
  set name [file rootname [file tail $spef]]
  set script $eco_build/extract_$name.tcl
  set handle [open $script w]
  puts $handle "source [file join $eco_dir .. flow backend.tcl]"
  puts $handle "read_db $odb"
  puts $handle "extract_parasitics -ext_model_file \$platform_dir/rcx_patterns.rules"
  puts $handle "write_spef $spef"
  close $handle
  file delete -force $spef
  exec openroad -no_init -exit -threads $::env(THREADS) $script >& $eco_build/logs/extract_$name.log
  if {![file exists $spef]} { error "extraction of $odb wrote no $spef" }
}
