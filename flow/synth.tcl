yosys -import
source [file join [file dirname [info script]] common.tcl]

set primary [lindex $vt_list 0]
set primary_tag [vt_tag $primary]
set map_libs [liberty_files $primary SS]
set seq_lib [lindex $map_libs end]

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# CELL VIEWS
foreach vt $vt_list {
  foreach lib [liberty_files $vt SS] {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
  }
}
foreach lib $macro_libs {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# ELABORATE
# SYNTH_TOP names another top, for the ECO patch of eco/, with the same settings.
set top $design
if {[info exists ::env(SYNTH_TOP)]} {
  set top $::env(SYNTH_TOP)
}
read_slang -D SYNTHESIS --top $top --keep-hierarchy --compat=vcs --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC
# Hierarchy stays until the flops are named and mapped. Flattened earlier, a
# register takes whichever alias sorts first (u_bist.g_linebuf[0].u_collar.select
# rather than u_bist.select_q), and the SDC could not find it.
synth -top $top -noabc
splitnets
yosys rename -wire
opt_clean -purge

# FLOPS
dfflibmap -liberty $seq_lib {*}$dont_use_args
flatten
opt -purge
setundef -zero

# LOGIC
# No adder map, so ABC builds adders from fast gates rather than FAx1 and HAxp5.
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

set abc_lib_args {}
foreach lib $map_libs {
  lappend abc_lib_args -liberty $lib
}
abc {*}$abc_lib_args {*}$dont_use_args -D $clock_period_ps -constr $constraint_file

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_tag H -locell TIELOx1_ASAP7_75t_$primary_tag L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y

# REPORTS
set all_libs {}
foreach vt $vt_list {
  foreach lib [liberty_files $vt SS] {
    lappend all_libs -liberty $lib
  }
}
foreach lib $macro_libs {
  lappend all_libs -liberty $lib
}
tee -o $build_dir/reports/1_synth_check.rpt check -mapped
tee -o $build_dir/reports/1_synth_stat.rpt stat {*}$all_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
