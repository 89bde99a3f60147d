source [file join [file dirname [info script]] load.tcl]

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "check: FAIL $text"
}

# constraints that name nothing
foreach line $sdc_unmatched { fail "constraint names nothing: $line" }

# endpoints without a constraint
close [file tempfile report]
check_setup -unconstrained_endpoints -verbose > $report
set channel [open $report]
set text [string trim [read $channel]]
close $channel
file delete $report
if {$text ne {}} { fail "unconstrained endpoints:\n$text" }

# macros: placed and fixed, inside the die, on the manufacturing grid, apart
# from each other and from the keep-out
set die [$block getDieArea]
set keepouts [lmap blockage [$block getBlockages] {$blockage getBBox}]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name leaves the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$name is off the manufacturing grid" }
  foreach keepout $keepouts {
    if {[overlap $box $keepout]} { fail "$name lies in a placement blockage" }
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} { fail "$name overlaps [$other getName]" }
  }
}

# supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "$net: $message" }
}

puts "check: [llength $macros] macros, [llength $sdc_unmatched] unmatched names, [llength $failures] failures"
if {[llength $failures]} { exit 1 }
