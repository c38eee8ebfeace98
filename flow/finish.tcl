# Fill and final views

source [file dirname [info script]]/setup.tcl
puts "$design: fill and final views"
set block [ord::get_db_block]

# Fill every row
# Taps and end caps stay where they are; the fillers take only the free sites.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
set free {}
foreach row [$block getRows] {
  dict incr free [[$row getBBox] yMin] [[$row getBBox] dx]
}
foreach inst [$block getInsts] {
  set cell [$inst getBBox]
  if {![[$inst getMaster] isBlock] && [dict exists $free [$cell yMin]]} {
    dict incr free [$cell yMin] [expr {-[$cell getDX]}]
  }
}
set empty [llength [dict keys [dict filter $free value {[1-9]*}]]]
if {$empty > 0} {
  error "rows at $empty heights keep free sites after fill"
}
puts "$design: every row is filled"

# Connect the supplies of every cell
global_connect
check_supplies 1

# Write the database, DEF and netlist
# They are written before any extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v
puts "wrote $build/final.odb, final.def and final.v"

# Write the stream's technology with the layout's own LEFs
# KLayout reads relative LEF paths from the DEF's folder, so the run-time copy names them in full.
set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lefs [concat $platform/lef/asap7_tech_1x_201209.lef $::env(LEF_FILES)]
set entries [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
regsub {<base-path>.*?</base-path>} $technology "<base-path>$platform/KLayout/</base-path>" technology
set copy [open $build/final.lyt w]
puts -nonewline $copy $technology
close $copy

# Stream the layout with the cells as instances
# The SRAM views have no layout, so their cells stay empty in the stream.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set log $build/logs/finish_stream.log
exec klayout -zz -rd design_name=$design -rd in_def=$build/final.def -rd in_files=$::env(GDS_FILES) \
  -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$build/final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $log 2>@1
set stream [open $log]
set messages [read $stream]
close $stream
if {[regexp -line {^.*(ERROR|WARNING).*via.*$} $messages line]} {
  error "the stream lost vias: $line"
}
puts "wrote $build/final.gds"
stage_done "fill and final views"
