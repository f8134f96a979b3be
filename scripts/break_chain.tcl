source [file join [file dirname [info script]] .. flow backend.tcl]

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

# Cut chain 0 in the middle, at the SI of its flop in position 400
set handle [open $build_dir/scan_chains.txt]
set victim ""
while {[gets $handle line] >= 0} {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "0" && [lindex $fields 1] eq "400"} {
    set victim [lindex $fields 2]
  }
}
close $handle
set inst [$block findInst $victim]
if {$inst eq "NULL"} {
  error "no flop at position 400 of chain 0"
}
set iterm [$inst findITerm SI]
$iterm disconnect
$iterm connect [[$inst findITerm QN] getNet]
puts "cut chain 0 at $victim"
write_db $::env(BAD_DESIGN)
