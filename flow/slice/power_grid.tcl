source [file join [file dirname [info script]] load.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, then straps on M5 and M6, whose shapes are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
dict with m5_strap {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with m6_strap {
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers [list [lindex $rail_layers 0] [lindex $rail_layers end]]
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] M5]
add_pdn_connect -grid core -layers {M5 M6}

# macros: horizontal M4 supply bars under the M5 straps
define_pdn_grid -name macro_upright -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo $macro_halo -default
add_pdn_connect -grid macro_upright -layers {M4 M5}

pdngen

# pdngen also makes pins of the rail ends at the die edge, which the top
# never joins; only the shapes on the supply pin layer stay pins
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $kept { odb::dbBox_create $bpin {*}$shape }
      $bpin setPlacementStatus FIRM
    }
  }
}

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
