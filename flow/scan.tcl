source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build_dir/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# scan_replace crashes on this platform, so each flop is rebuilt by hand with
# the same name and nets. SE goes to scan_en now. SI is looped to the flop's
# own QN until the chains are stitched after placement, which costs no tie cells.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(L|R|SL)$} $master_name -> plain vt]} continue
  if {![dict exists $scan_pairs $plain]} {
    error "$master_name has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_pairs $plain]_ASAP7_75t_$vt]
  set name [$inst getName]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient $orient
  $scan setLocation $x $y
  $scan setPlacementStatus $status
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# CHECK
set flops 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr flops
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL|ASYNC)} $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left]} {
  error "flops without scan: [lrange $left 0 9]"
}
puts "SCAN swapped $swapped flops, $flops scan flops in all"

global_connect

set handle [open [report_file 3_scan.rpt] w]
puts $handle "scan_flops $flops"
puts $handle "swapped $swapped"
close $handle

write_db $build_dir/3_scan.odb
