read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set channel [open $::env(LAYOUT_DUMP) w]

proc box_line {channel kind box} {
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

box_line $channel die [$block getDieArea]
box_line $channel core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  box_line $channel [expr {[$blockage isSoft] ? "soft" : "blockage"}] [$blockage getBBox]
}

# cells by unit, the top-level instance their name starts with
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box_line $channel macro [$inst getBBox]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  regexp {^(u_[a-z_]+|lane)} [$inst getName] -> unit
  if {![info exists unit] || ![regexp {^(u_[a-z_]+|lane)} [$inst getName]]} {
    set unit other
  }
  box_line $channel "cell $unit" [$inst getBBox]
  unset unit
}

# cells to mark, one name a line in the first column
if {[info exists ::env(LAYOUT_MARK)]} {
  set marked [open $::env(LAYOUT_MARK)]
  foreach line [split [read $marked] \n] {
    if {[llength $line] == 0} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$inst eq "NULL"} {
      puts stderr "no instance [lindex $line 0]"
      exit 1
    }
    box_line $channel mark [$inst getBBox]
  }
  close $marked
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      box_line $channel pin $box
    }
  }
}
close $channel
