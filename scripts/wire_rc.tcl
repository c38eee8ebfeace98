# Net bounding boxes of a layout

read_db $::env(ODB)
set report [open $::env(REPORT) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] -> x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set box [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
  puts $report "[$net getName] [llength $xs] $box"
  incr count
}
close $report
puts "wire_rc: $count net boxes written to $::env(REPORT)"
