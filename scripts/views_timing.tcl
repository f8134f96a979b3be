source flow/backend.tcl

set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set name sva_[string tolower $corner]
set model $views_dir/$name.lib

# LIBRARIES
# This corner alone: with several corners loaded, every view gets the slow
# corner's clock-to-output.
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_list {
  foreach lib [liberty_files $vt $corner] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# DESIGN AND PARASITICS
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
read_sdc constraints/sva_views.sdc

# The clock ports get the transition that sign-off's driving cell gives them
# (scripts/views_reference.tcl), without that cell's delay.
set handle [open $views_dir/reference_[string tolower $corner].txt]
set references [split [string trim [read $handle]] \n]
close $handle
foreach clock {clk ring_clk} {
  set entry [lsearch -inline -exact -index 1 [lsearch -all -inline -index 0 $references transition] $clock]
  if {[llength $entry] != 6} { error "no clock transition for $clock" }
  lassign [lrange $entry 2 end] rise_min rise_max fall_min fall_max
  set_input_transition -rise -min $rise_min [get_ports $clock]
  set_input_transition -rise -max $rise_max [get_ports $clock]
  set_input_transition -fall -min $fall_min [get_ports $clock]
  set_input_transition -fall -max $fall_max [get_ports $clock]
}

# Drivers left without a net (the tree's dummy loads) are the only ones
# allowed to lack parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "report_parasitic_annotation: no count of unannotated drivers"
}
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} continue
  set net [[get_pins $driver] net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
    lappend loaded $driver
  }
}
puts "parasitics: $unannotated drivers unannotated, [llength $loaded] of them with loads"
if {[llength $loaded]} {
  error "[llength $loaded] loaded drivers without parasitics from final.spef, first [lindex $loaded 0]"
}

# MEAN CLOCK ARRIVAL
# The budgets count from the register that sign-off's at_mean_arrival picks
# (scripts/views_reference.tcl), at its early arrival for hold and its late
# arrival for setup. The top needs these figures to place its own registers
# against the view. The arrivals come from the edges proc of sign-off's
# sdc.tcl, so that they are the ones its budgets use.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set arrivals {}
foreach clock {clk ring_clk} {
  set entry [lsearch -inline -index 0 $references $clock]
  if {$entry eq ""} { error "no reference register for $clock" }
  # Split by hand: the name carries brackets and a dollar sign
  regexp {^\S+ (\S+)$} $entry -> reference
  set pin [get_pins $reference]
  # mean_clock_arrival first, because it runs the timing that edges reads
  set mean [mean_clock_arrival $clock]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set times [dict values [::clock_arrival::edges $vertex rise $side]]
    if {![llength $times]} { error "no clock arrival at $reference" }
    set at($side) [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
  }
  lappend arrivals [format "%s mean %.1f ps, register %s early %.1f ps late %.1f ps" \
    $clock $mean $reference $at(min) $at(max)]
}

# PORTS NEXT TO A MEMORY
# A port whose combinational cone meets a memory pin has arcs that rest on
# the memories' typical view.
proc sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG|ASYNC)} [$master getName]]}]
}

proc meets_memory {net forward} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} { return 1 }
      if {[sequential $master]} continue
      foreach other [[$iterm getInst] getITerms] {
        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return 0
}

set near_memory {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk ring_clk}} continue
  if {[meets_memory $net [expr {[$bterm getIoType] eq "INPUT"}]]} {
    lappend near_memory [$bterm getName]
  }
}

# MODEL
write_timing_model -library_name $name -cell_name sva $model

# SIGN-OFF FIGURES
# write_timing_model leaves set_timing_derate out of every arc. Each arc is
# therefore moved to the figure that this session gives with sign-off's
# derates, drivers and loads, against a zero budget on the arc's clock: a
# setup or hold check at the input, and the late clock-to-output at the
# budget load. Each output keeps one arc, the late one, so the early
# clock-to-output is given as a ratio of it.
set budget_load 4.0
foreach clock {clk ring_clk} {
  set period($clock) [sta::time_sta_ui [[sta::find_clock $clock] period]]
}

# {pin related type table} -> figure in ps
set figures {}
set early_ratio 1.0
set start [clock seconds]
foreach clock {clk ring_clk} {
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk}} { set_input_delay 0 -clock $clock $port }
  }
  set_output_delay 0 -clock $clock [all_outputs]
  foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {$port_name in {clk ring_clk}} continue
    foreach edge {rise fall} {
      foreach {type side} {setup_rising max hold_rising min} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          if {[get_full_name [get_property $end endpoint_clock]] ne $clock} continue
          set slack [get_property $end slack]
          dict set figures [list $port_name $clock $type ${edge}_constraint] \
            [expr {$type eq "setup_rising" ? $period($clock) - $slack : -$slack}]
        }
      }
    }
  }
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    foreach edge {rise fall} {
      foreach late [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        if {[get_full_name [get_property $late startpoint_clock]] ne $clock} continue
        set late_arrival [expr {$period($clock) - [get_property $late slack]}]
        dict set figures [list $port_name $clock rising_edge cell_$edge] $late_arrival
        foreach early [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1 -endpoint_path_count 1] {
          if {[get_full_name [get_property $early startpoint_clock]] ne $clock} continue
          set early_ratio [expr {min($early_ratio, [get_property $early slack] / $late_arrival)}]
        }
      }
    }
  }
}
puts "sign-off figures for [dict size $figures] arc tables in [expr {[clock seconds] - $start}] s,\
  early clock-to-output at least [format %.3f $early_ratio] of the late"

# HEADER
set notes [list \
  "Timing view of sva at the ASAP7 $corner corner, from the routed database and its extraction, clocks propagated." \
  "Arcs count from the clock pins, tree included, without uncertainty, with the clock pins at the transition that sign-off's driving cell gives them." \
  "write_timing_model leaves the derates out, so the script sets every arc to the figure of the same session with 5% derates, 10% on the memories, a BUFx4 driver on each data input and 4 fF on each port. Output tables give that figure at 4 fF beyond the pin." \
  [format "Each output has one arc, the late one, and the early clock-to-output is at least %.3f times the arc (early ratio)." $early_ratio] \
  "Port budgets count from the clock arrival at a register near the mean: [join $arrivals {; }]."]
if {[llength $near_memory]} {
  lappend notes "Arcs of [join $near_memory {, }] pass a memory with a typical-only view and are estimates."
} else {
  lappend notes "No port arc passes a memory. The clock tree figures include the memory clock pins, whose view is typical only."
}

# FIXES
# write_timing_model gives the area of the cells, writes the supplies as
# plain inputs and leaves the comment empty. The area becomes the die's, and
# the supplies become pg_pin with a voltage map.
set handle [open $model]
set text [read $handle]
close $handle

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} { error "$model has no nom_voltage" }

set edits [list \
  {comment\s*:\s*"";} "comment : \"[join $notes { }]\";" \
  {(nom_voltage\s*:\s*[0-9.]+;)} "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);" \
  {area : [0-9.]+ *\n} "area : $area;\n" \
  {pin\("VDD"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} \
    "pg_pin(\"VDD\") {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }" \
  {pin\("VSS"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} \
    "pg_pin(\"VSS\") {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }"]
foreach {pattern replacement} $edits {
  if {[regsub $pattern $text $replacement text] != 1} {
    error "$model: no single match for $pattern"
  }
}

# Every timing table of a port arc is moved to its sign-off figure, a
# scalar check to the figure itself and a load table by the difference at
# the budget load. The table's index is the whole net, so the output pin's
# own capacitance (the wire inside the block) counts in with the budget load.
# Transitions stay as written.
proc at_load {index values load} {
  set points [lmap value [split $index ,] {string trim $value}]
  set values [lmap value [split $values ,] {string trim $value}]
  set last [expr {[llength $points] - 1}]
  for {set i 0} {$i < $last - 1 && [lindex $points [expr {$i + 1}]] < $load} {incr i} {}
  lassign [lrange $points $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set edited {}
set pin ""
set pin_cap ""
set related ""
set type ""
set table ""
set index ""
set moved {}
set largest 0.0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set pin_cap ""
  } elseif {$pin_cap eq "" && [regexp {^\s*capacitance : ([0-9.]+);} $line -> pin_cap]} {
  } elseif {[regexp {^\s*related_pin : "(\w+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\((?:scalar|template_\d+)\)} $line -> table]} {
    set index ""
  } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]
            && $type in {setup_rising hold_rising rising_edge}
            && $table in {rise_constraint fall_constraint cell_rise cell_fall}} {
    set key [list $pin $related $type $table]
    if {![dict exists $figures $key]} { error "no sign-off figure for $key" }
    set now [expr {$index eq "" ? [string trim $numbers] : [at_load $index $numbers [expr {$budget_load + $pin_cap}]]}]
    set shift [expr {[dict get $figures $key] - $now}]
    set largest [expr {max($largest, abs($shift))}]
    set numbers [join [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $shift}] }] ,]
    set line "$head$numbers$tail"
    lappend moved $key
  }
  lappend edited $line
}
set text [join $edited \n]
foreach key [dict keys $figures] {
  if {$key ni $moved} { error "$key has a sign-off figure and no arc in the model" }
}
puts [format "%d arc tables moved to the sign-off figures, by up to %.1f ps" [llength $moved] $largest]

set handle [open $model w]
puts $handle "/* Generated by scripts/views_timing.tcl (make views) with OpenROAD write_timing_model. */"
puts -nonewline $handle $text
close $handle

puts "$model: [join $notes "\n  "]"
