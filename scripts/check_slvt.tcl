set slvt_limit 0.25
set design_file $::env(CHECK_DESIGN)

# Physical-only cells carry no logic and are left out of the count.
set physical {^(TAPCELL|FILLER|DECAP)}

proc finish {status message} {
  puts "check_slvt: $status $message"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

if {![file exists $design_file]} { finish FAIL "$design_file does not exist" }

# CELL NAMES
set masters {}
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
  set block [ord::get_db_block]
  if {$block eq "NULL"} { finish FAIL "$design_file holds no block" }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    lappend masters [$master getName]
  }
} elseif {[file extension $design_file] eq ".v"} {
  set handle [open $design_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> master]} {
      lappend masters $master
    }
  }
  close $handle
} else {
  finish FAIL "$design_file is neither a database (.odb) nor a netlist (.v)"
}

# SHARE
set cells 0
set slvt 0
set unknown {}
foreach master $masters {
  if {[regexp $physical $master]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> flavour]} {
    lappend unknown $master
    continue
  }
  incr cells
  if {$flavour eq "SL"} { incr slvt }
}
if {[llength $unknown]} { finish FAIL "[llength $unknown] cells of no known Vt, first [lindex $unknown 0]" }
if {$cells == 0} { finish FAIL "no standard cells in $design_file" }

set share [expr {100.0 * $slvt / $cells}]
set summary [format "SLVT %d of %d standard cells, %.2f%% (limit %.0f%%) in %s" $slvt $cells $share [expr {100 * $slvt_limit}] $design_file]
if {$slvt > $slvt_limit * $cells} { finish FAIL $summary }
finish PASS $summary
