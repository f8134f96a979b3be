source [file join [file dirname [info script]] settings.tcl]

proc vt_tag {vt} {
  return [string map {VT ""} $vt]
}

proc liberty_files {vt corner} {
  global platform_dir
  set dir $platform_dir/lib/NLDM
  return [list \
    $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

set macro_libs [list \
  $platform_dir/lib/NLDM/$linebuf_master.lib \
  $platform_dir/lib/NLDM/$transpose_master.lib]

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_list {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/$linebuf_master.lef $platform_dir/lef/$transpose_master.lef

# The slow corner (WC in the platform) is the only one loaded before the tree.
proc read_libraries {} {
  global lef_files vt_list macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lef $lef_files {
    read_lef $lef
  }
  foreach vt $vt_list {
    foreach lib [liberty_files $vt SS] {
      read_liberty $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

proc set_flow_dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {$pattern in {SDF* ICG*}} continue
    set_dont_use [get_lib_cells */$pattern]
  }
  set_dont_use [get_lib_cells {*/SDFL* */ICG*}]
}

proc set_flow_rc {} {
  global platform_dir m8_resistance m9_resistance
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
  set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
}

proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
}

# Each macro, with its group (linebuf or transpose) and index, from the
# hierarchical name. The flattened separator may be '.' or '/', and the collar
# may hold the memory in a generate block (g_narrow, g_wide).
proc flow_macros {} {
  global linebuf_master transpose_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $linebuf_master} {
      set group linebuf
    } elseif {$master eq $transpose_master} {
      set group transpose
    } else {
      continue
    }
    if {![regexp {g_(linebuf|transpose)\\?\[(\d+)\\?\][./]u_collar[./](?:g_\w+[./])?u_sram[./]u_ram$} $name -> kind index]} {
      error "macro $name ($master) does not follow the u_bist.g_$group\[i\].u_collar...u_sram.u_ram naming"
    }
    if {$kind ne $group} {
      error "macro $name is a $master but sits in g_$kind"
    }
    lappend found [list $group $index $inst]
  }
  return $found
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first: [lrange $open 0 9]"
  }
}

proc report_file {name} {
  return $::build_dir/reports/$name
}
