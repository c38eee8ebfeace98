# Synthesis
yosys -import

set design $::env(DESIGN)
set netlist $::env(RESULT)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir [file dirname $netlist]
puts "synth: $design"

# Read cell and macro views as black boxes
foreach lib [concat $::env(LIB_SYNTH) $::env(LIB_EXTRA)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Pick the RTL files that the design needs
# slang parses every file that it is given, so files of other units stay out of the list.
set defines {}
foreach file $::env(RTL_FILES) {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  dict set texts $file $text
  foreach {match name} [regexp -all -inline -line {^\s*(?:module|package)\s+(\w+)} $text] {
    dict set defines $name $file
  }
}
set needed [list [dict get $defines $design]]
for {set index 0} {$index < [llength $needed]} {incr index} {
  set text [dict get $texts [lindex $needed $index]]
  dict for {name file} $defines {
    if {[lsearch -exact $needed $file] < 0 && [regexp "\\m$name\\M" $text]} {
      lappend needed $file
    }
  }
}
set packages [lsearch -all -inline -regexp $needed {_pkg\.sv$}]
set rtl_files [concat $packages [lsearch -all -inline -not -regexp $needed {_pkg\.sv$}]]
puts "synth: [llength $rtl_files] RTL files"

# Read the RTL
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# Elaborate and optimize flat
# Adders become Kogge-Stone prefix trees, since the default Brent-Kung tree mapped to twice the delay on the
# 64-bit time add.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# Name each flop after its register
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*_

# Map flops
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
foreach lib $::env(LIB_SYNTH) {
  if {[string match *SEQ* $lib]} {
    dfflibmap -liberty $lib {*}$dont_use
  }
}
opt -purge
setundef -zero

# Map logic for delay
# Repeated restructuring and mapping rounds keep the logic shallow, where ABC's default script left deep chains.
set constraints [file dirname $netlist]/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
set script [file dirname $netlist]/abc.script
set handle [open $script w]
puts $handle [join {
  {&get -n} {&st} {&dch} {&nf}
  {&st} {&syn2} {&if -g -K 6} {&synch2} {&nf}
  {&st} {&syn2} {&if -g -K 6} {&synch2} {&nf}
  {&put} {buffer -c} {topo} {stime -c} {upsize -c} {dnsize -c}
} \n]
close $handle
set liberty {}
foreach lib $::env(LIB_SYNTH) {
  lappend liberty -liberty $lib
}
abc -script $script -D $::env(CLOCK_PERIOD_PS) {*}$liberty {*}$dont_use -constr $constraints

# Clean up
splitnets
opt_clean -purge
hilomap -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(MIN_BUFFER)
check -assert -mapped
tee -o $report_dir/synth_check.txt check

# Report cells
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty
set all_cells 0
set logic_cells 0
set flops 0
set handle [open $report_dir/synth_stat.txt r]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s+(\d+)\s+\S*\s+([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s*$} $line -> count cell] ||
      [regexp {^\s+(\d+)\s+([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s*$} $line -> count cell]} {
    incr all_cells $count
    if {![regexp {^(BUF|TIE|HB)} $cell]} {
      incr logic_cells $count
    }
    if {[regexp {^(DFF|SDF)} $cell]} {
      incr flops $count
    }
  }
}
close $handle
set handle [open $report_dir/synth_cells.txt w]
puts $handle "design $design"
puts $handle "all_cells $all_cells"
puts $handle "logic_cells $logic_cells"
puts $handle "flops $flops"
close $handle
puts "synth: $design has $all_cells cells, $logic_cells without buffers and ties, $flops flops"

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $netlist
puts "synth: wrote $netlist"
