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

