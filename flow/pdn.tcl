# Power grid
source [file dirname [info script]]/setup.tcl
puts "$design: power grid"
set block [ord::get_db_block]

# Create the supply nets
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

# Connect supply pins by their use in the cell and macro views
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set supply_pins {}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    switch [$mterm getSigType] {
      POWER { dict set supply_pins [$mterm getName] VDD }
      GROUND { dict set supply_pins [$mterm getName] VSS }
    }
  }
}
dict for {pin net} $supply_pins {
  add_global_connection -net $net -pin_pattern "^$pin\$" [expr {$net eq "VDD" ? "-power" : "-ground"}]
  puts "supply pins $pin go to $net"
}
global_connect

# Define the core grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pins
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connect $grid_connects {
  lassign $connect lower upper cut_pitch
  add_pdn_connect -grid core -layers [list $lower $upper] {*}[expr {$cut_pitch eq "" ? "" : [list -cut_pitch $cut_pitch]}]
}

# Join macros to the straps that cross them
foreach macro_grid $macro_grids {
  lassign $macro_grid name pattern halo connects macro_straps
  set instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend instances [$inst getName]
    }
  }
  if {$instances eq ""} {
    error "macro grid $name finds no instance of $pattern"
  }
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances $instances -halo $halo
  foreach strap $macro_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  foreach connect $connects {
    lassign $connect lower upper cut_pitch
    add_pdn_connect -grid $name -layers [list $lower $upper] {*}[expr {$cut_pitch eq "" ? "" : [list -cut_pitch $cut_pitch]}]
  }
  puts "macro grid $name joins [llength $instances] instances of $pattern"
}

# Build and check the grid
pdngen
check_supplies 0

write_db $::env(RESULT)
stage_done pdn
