# Layout picture
read_db $::env(INPUT)
set block [ord::get_db_block]

# Colour the largest units
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit] || ([[$inst getMaster] isBlock] && [regexp {^u_} $name unit])} {
    dict incr units $unit
  }
}
set ranked [lsort -stride 2 -index 1 -integer -decreasing $units]
set group 0
foreach {unit count} [lrange $ranked 0 15] {
  select -type Inst -name "$unit*" -highlight $group
  puts "colour $group: $unit, $count instances"
  incr group
}

# Save the whole die
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 480 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(RESULT)
puts "wrote $::env(RESULT)"
exit
