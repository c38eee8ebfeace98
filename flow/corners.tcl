# Slow and fast views for the back-end stages
# Hold is repaired at both corners, so each list is read for its own corner and setup.tcl, sourced after this
# file, is left none to read.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set slow_libs $::env(LIB_FILES)
set ::env(LIB_FILES) {}
set ::repair_stage 1
source [file dirname [info script]]/setup.tcl

# Repair hold with the level's hold cells
# The kit's delay cells HB1xp67 to HB4xp67 fall under the platform's bar on *xp* cells, so hold repair strings
# BUFx2 cells, 11 ps each at FF. A level may free cells for hold repair alone ($hold_cells); the repair takes the
# one of most delay for its area (HB4xp67: 28.6 ps at FF for 1.4 times a BUFx2's area), and the bar stands again
# for every other repair.
proc repair_hold {args} {
  set freed {}
  if {[info exists ::hold_cells]} {
    foreach pattern $::hold_cells {
      lappend freed {*}[get_lib_cells -quiet */$pattern]
    }
  }
  if {$freed ne ""} {
    unset_dont_use $freed
  }
  repair_timing -hold {*}$args
  if {$freed ne ""} {
    set_dont_use $freed
  }
}
