# placement blockages over the port nets' M1 and M2 wires and a margin
proc block_port_wires {} {
  set shape [odb::dbShape]
  set blockages {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M1 M2}} continue
      lappend blockages [odb::dbBlockage_create $::block [expr {[$shape xMin] - 72}] [expr {[$shape yMin] - 36}] \
        [expr {[$shape xMax] + 72}] [expr {[$shape yMax] + 36}]]
    }
  }
  return $blockages
}
proc unblock {blockages} {
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
}
