source [file join [file dirname [info script]] load.tcl]

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} { return $master }
  }
  error "scan: no master $name"
}

# scan enable net, made if the netlist leaves the port unread
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# every plain flop becomes its scan twin under the same name; the two
# asynchronous flops of each reset synchronizer have none and stay
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [find_master SDFHx${size}_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

# clock gates whose test enable the RTL ties off are opened by scan_en too
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_en} continue
  set driver {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
    }
  }
  if {$net ne "NULL" && ($driver eq {} || ![string match TIE* [$driver getName]])} {
    error "scan: [$inst getName] has its test enable on [$net getName]"
  }
  $enable disconnect
  $enable connect $scan_en
  incr opened
}

# tie cells left without loads go
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

puts "scan: $swapped flops swapped to scan flops, $opened clock gates opened by scan_en"
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
