source flow/common.tcl

set lef $::env(INTEGRATION_LEF)
set model $::env(INTEGRATION_LIB)
set supply_layers {M8 M9}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# PIN LISTS
# The fabric order and the north pins are those of check_floorplan.tcl,
# taken from its commands rather than written out again here.
set handle [open scripts/check_floorplan.tcl]
set command ""
foreach line [split [read $handle] \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^(proc bus |set south_order |set north_pins )} $command]} {
    eval $command
  }
  set command ""
}
close $handle
if {![info exists south_order] || ![info exists north_pins]} {
  error "scripts/check_floorplan.tcl no longer sets south_order and north_pins"
}

# VIEWS
read_lef [lindex $lef_files 0]
read_lef $lef
read_liberty $model
set master [[ord::get_db] findMaster sva]
if {$master eq "NULL"} { error "$lef has no macro sva" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set height [$master getHeight]

# PINS ON THE EDGES
set south {}
set north {}
set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    fail "$name has no shape"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    if {$layers ne $supply_layers} { fail "supply pin $name is on $layers, not $supply_layers" }
    continue
  }
  lappend lef_pins $name
  set box [lindex $boxes 0]
  if {[llength $boxes] != 1} { fail "$name has [llength $boxes] shapes" }
  if {[[$box getTechLayer] getName] ne $pin_layer} { fail "$name is on [[$box getTechLayer] getName], not $pin_layer" }
  if {[$box yMin] == 0} {
    lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
  } elseif {[$box yMax] == $height} {
    lappend north $name
  } else {
    fail "$name is on neither the north nor the south edge"
  }
}

set names [lmap pin [lsort -integer -index 0 $south] {lindex $pin 1}]
if {[llength $names] != [llength $south_order]} {
  fail "[llength $names] south pins, not [llength $south_order]"
}
for {set i 0} {$i < [llength $south_order]} {incr i} {
  if {[lindex $names $i] ne [lindex $south_order $i]} {
    fail "south pin $i is [lindex $names $i], not [lindex $south_order $i]"
    break
  }
}
set pitch [expr {round($south_pin_pitch * $dbu)}]
set south [lsort -integer -index 0 $south]
for {set i 1} {$i < [llength $south]} {incr i} {
  if {[lindex $south $i 0] - [lindex $south [expr {$i - 1}] 0] != $pitch} {
    fail "south pitch broken after [lindex $south [expr {$i - 1}] 1]"
    break
  }
}
if {[lsort $north] ne [lsort $north_pins]} {
  fail "north pins differ from the floorplan's: [llength $north] in the LEF, [llength $north_pins] planned"
}

# LEF AGAINST LIBERTY
# The Liberty lists each bus by its name as well as bit by bit
set lib_pins [lmap pin [get_lib_pins -of_objects [get_lib_cells */sva]] {get_property $pin name}]
set lib_pins [lmap pin $lib_pins {
  if {"$pin\[0\]" in $lib_pins} continue
  set pin
}]
foreach pin $lef_pins {
  if {$pin ni $lib_pins} { fail "$pin is in the LEF and not in [file tail $model]" }
}
foreach pin $lib_pins {
  if {$pin ni $lef_pins} { fail "$pin is in [file tail $model] and not in the LEF" }
}

if {$failures} {
  puts "check_integration_lef: $failures failures"
  exit 1
}
puts "check_integration_lef: [llength $names] south pins in fabric order on $pin_layer at $south_pin_pitch um,\
  [llength $north] north pins, supplies on [join $supply_layers /], [llength $lef_pins] signal pins as in [file tail $model]"
