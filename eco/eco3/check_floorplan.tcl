set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "$root/build/flow/results/asap7/lamu_isp/base"}]
set placed_file [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$results/3_place.odb"}]
set floorplan_file [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$results/2_floorplan.odb"}]
set failures 0

proc verdict {item passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-22s %s" $item $detail]
  } else {
    puts [format "FAIL  %-22s %s" $item $detail]
    incr failures
  }
}

proc microns {value} {
  global micron
  return [expr {$value / double($micron)}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

foreach file [list $placed_file $floorplan_file] {
  if {![file exists $file]} {
    puts "FAIL  database               $file is missing"
    exit 1
  }
}

# spare list with the state of every spare, used or free
if {![info exists ::env(SPARE_LIST)] || ![file exists $::env(SPARE_LIST)]} {
  puts "FAIL  spare_list             [expr {[info exists ::env(SPARE_LIST)] ? "$::env(SPARE_LIST) is missing" : "SPARE_LIST is not set"}]"
  exit 1
}
set spare_columns {name master x_um y_um cluster cluster_x_um cluster_y_um cluster_kind state}
set spare_states [dict create]
set spare_masters [dict create]
set list_faults {}
set header {}
set number 0
set channel [open $::env(SPARE_LIST) r]
while {[gets $channel line] >= 0} {
  incr number
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields]} {
    continue
  }
  if {[string index [lindex $fields 0] 0] eq "#"} {
    set header [regexp -all -inline {[^#\s]+} $line]
    continue
  }
  if {[llength $fields] != [llength $spare_columns] || [lindex $fields end] ni {used free}} {
    lappend list_faults "line $number has no state used or free"
    continue
  }
  if {![string match spare_* [lindex $fields 0]]} {
    lappend list_faults "line $number names [lindex $fields 0], which is no spare"
    continue
  }
  dict set spare_states [lindex $fields 0] [lindex $fields end]
  dict set spare_masters [lindex $fields 0] [lindex $fields 1]
}
close $channel
if {$header ne $spare_columns} {
  set list_faults [linsert $list_faults 0 "header has columns '$header', not '$spare_columns'"]
}
if {![dict size $spare_states]} {
  lappend list_faults "no spare listed"
}
if {[llength $list_faults]} {
  puts "FAIL  spare_list             $::env(SPARE_LIST): [llength $list_faults] faults, such as [lindex $list_faults 0]"
  exit 1
}

read_db $placed_file
set block [ord::get_db_block]

# a list written from another database leaves the scan target undefined
dict for {name master} $spare_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    lappend list_faults "$name $master is not in the database"
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $spare_states [$inst getName]]} {
    lappend list_faults "[$inst getName] is not listed"
  }
}
if {[llength $list_faults]} {
  puts "FAIL  spare_list             $::env(SPARE_LIST): [llength $list_faults] faults, such as [lindex $list_faults 0]"
  exit 1
}
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline and keep-out from the specification
set keepout_width 28
set keepout_height 22
set target_utilization 52.0
set keepout_x0 [expr {[$die xMax] - $keepout_width * $micron}]
set keepout_y0 [expr {[$die yMax] - $keepout_height * $micron}]
set keepout_x1 [$die xMax]
set keepout_y1 [$die yMax]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
verdict outline [expr {abs($die_width - 2 * $die_height) < 0.01}] \
  [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height [microns [$core dx]] [microns [$core dy]]]

# utilization at the floorplan, cells and macros over the core outside the keep-out
set floorplan_database [odb::dbDatabase_create]
odb::read_db $floorplan_database $floorplan_file
set floorplan_block [[$floorplan_database getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set keepout_core [expr {max(0, [$floorplan_core xMax] - $keepout_x0) * max(0, [$floorplan_core yMax] - $keepout_y0)}]
set free [expr {double([$floorplan_core dx]) * [$floorplan_core dy] - $keepout_core}]
set utilization [expr {100.0 * $used / $free}]
verdict utilization [expr {abs($utilization - $target_utilization) <= 2.0}] \
  [format "%.1f%% of the core outside the keep-out at the floorplan, target %.0f%%" $utilization $target_utilization]

# keep-out: no cell, row or M1 to M4 shape inside, blockages present
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
    lappend intruders "row [$row getName]"
  }
}
set low_layers {M1 M2 M3 M4}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set names [list [[$box getTechLayer] getName]]
      }
      foreach name $names {
        if {$name in $low_layers} {
          lappend intruders "[$net getName] on $name"
          break
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in $low_layers && [overlaps $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
verdict keepout_empty [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] inside, such as [lindex $intruders 0]" : "no cell, row, rail or pin on M1 to M4 in 28 x 22 um"}]

set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    set placement_blocked 1
  }
}
set routing_blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    lappend routing_blocked [[$box getTechLayer] getName]
  }
}
set missing [lmap layer $low_layers {expr {$layer in $routing_blocked ? [continue] : $layer}}]
verdict keepout_blockages [expr {$placement_blocked && ![llength $missing]}] \
  "placement blockage [expr {$placement_blocked ? "present" : "missing"}], routing blockages on [lsort -unique $routing_blocked]"

# routing layers of the flow settings, and no signal shape above M7
set settings {}
set channel [open $root/flow/config.mk r]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
set minimum [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : "unset"}]
set maximum [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict routing_layers [expr {$minimum eq "M2" && $maximum eq "M7" && ![llength $high_pins]}] \
  "signals on $minimum to $maximum, [llength $high_pins] pins above M7"

# pins: side, layers and order from the pin order file
proc edge_of {box} {
  global die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set expected {}
set channel [open $root/flow/pin_order.cfg r]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "edge"} {
    set side [lindex $line 1]
    dict set edge_layers $side [lrange $line 2 3]
    continue
  }
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $line || ([string equal -length [string length "$line\["] "$line\[" $name] && [regexp {\[([0-9]+)\]$} $name -> bit])} {
      lappend names [list [expr {$name eq $line ? 0 : $bit}] $name]
    }
  }
  foreach pair [lsort -integer -index 0 $names] {
    lappend expected [list $side [lindex $pair 1]]
  }
}
close $channel

set wrong {}
set listed {}
set previous {}
foreach entry $expected {
  lassign $entry side name
  lappend listed $name
  set bterm [$block findBTerm $name]
  set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
  if {[llength $boxes] != 1} {
    lappend wrong "$name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[edge_of $box] ne $side} {
    lappend wrong "$name on the [edge_of $box] edge, not $side"
  }
  if {$layer ni [dict get $edge_layers $side]} {
    lappend wrong "$name on $layer"
  }
  if {$side eq "north" && [$box xMax] > $keepout_x0} {
    lappend wrong "$name above the keep-out"
  }
  set along [expr {$side in {north south} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
  if {[dict exists $previous $side] && $along <= [dict get $previous $side]} {
    lappend wrong "$name out of order"
  }
  dict set previous $side $along
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $listed} {
    lappend wrong "[$bterm getName] not in the pin order"
  }
}
set axi [llength [lsearch -all -glob $listed m_axi_*]]
verdict pins [expr {![llength $wrong] && $axi == 434}] \
  [expr {[llength $wrong] ? "[llength $wrong] misses, such as [lindex $wrong 0]" : "[llength $listed] ports in order, $axi AXI pins on the north edge west of the keep-out"}]

# macros: grid, orientation of the pin edge, channels, rows beside them
proc pin_side {inst} {
  set total 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set total [expr {$total + [[$iterm getBBox] xMin] / 2.0 + [[$iterm getBBox] xMax] / 2.0}]
      incr count
    }
  }
  set box [$inst getBBox]
  return [expr {$total / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
}
set macros {}
set off_grid {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {set\\?\[([01])\\?\]\.bank\\?\[([0-5])\\?\]} $name -> set bank]} {
    dict set macros bank$set$bank $inst
  } elseif {[string match *u_halo_cache* $name]} {
    dict set macros halo_cache $inst
  } elseif {[string match *u_writeback_buffer* $name]} {
    dict set macros writeback_buffer $inst
  }
  if {([$box xMin] - [$core xMin]) % 54 || ([$box yMin] - [$core yMin]) % 270 || ![$inst isFixed]} {
    lappend off_grid $name
  }
}
verdict macro_grid [expr {[dict size $macros] == 14 && ![llength $off_grid]}] \
  "[dict size $macros] macros found, [llength $off_grid] off the site grid or not fixed"

set faults {}
for {set bank 0} {$bank < 6} {incr bank} {
  set ping [dict get $macros bank0$bank]
  set pong [dict get $macros bank1$bank]
  if {[pin_side $ping] ne "east" || [pin_side $pong] ne "west"} {
    lappend faults "bank $bank pins [pin_side $ping] and [pin_side $pong]"
  }
  set gap [microns [expr {[[$pong getBBox] xMin] - [[$ping getBBox] xMax]}]]
  if {$gap < 18.0 || [[$ping getBBox] yMin] != [[$pong getBBox] yMin]} {
    lappend faults [format "bank %d channel %.2f um" $bank $gap]
  }
}
set writeback [dict get $macros writeback_buffer]
if {[pin_side $writeback] ne "west" || [[$writeback getBBox] yMax] > $keepout_y0 || [$core xMax] - [[$writeback getBBox] xMax] > 54} {
  lappend faults "write-back buffer not against the east edge below the keep-out with its pins west"
}
set lowest [lindex [lsort -integer [lmap key [dict keys $macros bank*] {[[dict get $macros $key] getBBox] yMin}]] 0]
set highest [lindex [lsort -integer [lmap key [dict keys $macros bank*] {[[dict get $macros $key] getBBox] yMax}]] end]
if {$lowest != [$core yMin]} {
  lappend faults "lower bank row not flush with the core's south edge"
}
if {[[[dict get $macros halo_cache] getBBox] yMin] < $highest} {
  lappend faults "halo cache not north of the tile buffer"
}
verdict macro_orientation [expr {![llength $faults]}] \
  [expr {[llength $faults] ? "[lindex $faults 0]" : "pings face east and pongs west across 18 um channels, write-back buffer faces west"}]

# macro spacing: every signal pin and the wire leaving it keep the wide-metal spacing from other macros
# Supply pins are joined from above by vias, so no M4 wire leaves them.
set wide_spacing [expr {round(0.072 * $micron)}]
set stub [expr {round(0.048 * $micron)}]
proc box_distance {a b} {
  set dx [expr {max(0, max([lindex $a 0] - [lindex $b 2], [lindex $b 0] - [lindex $a 2]))}]
  set dy [expr {max(0, max([lindex $a 1] - [lindex $b 3], [lindex $b 1] - [lindex $a 3]))}]
  return [expr {hypot($dx, $dy)}]
}
set crowded {}
set closest ""
foreach {name inst} $macros {
  set own [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set shape [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    if {[$pin xMin] == [$own xMin]} {
      lset shape 0 [expr {[$pin xMin] - $stub}]
    } elseif {[$pin xMax] == [$own xMax]} {
      lset shape 2 [expr {[$pin xMax] + $stub}]
    }
    foreach {other_name other} $macros {
      if {$other eq $inst} {
        continue
      }
      set box [$other getBBox]
      set distance [box_distance $shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      if {$closest eq "" || $distance < [lindex $closest 0]} {
        set closest [list $distance $name [[$iterm getMTerm] getName] $other_name]
      }
      if {$distance < $wide_spacing} {
        lappend crowded [format "%s/%s %.3f um from %s" $name [[$iterm getMTerm] getName] [microns $distance] $other_name]
      }
    }
  }
}
verdict macro_spacing [expr {![llength $crowded] && $closest ne ""}] \
  [expr {[llength $crowded] ? "[llength $crowded] pins too close, such as [lindex $crowded 0]" : \
    [format "closest pin %s/%s %.3f um from %s, at least %.3f um" [lindex $closest 1] [lindex $closest 2] \
      [microns [lindex $closest 0]] [lindex $closest 3] [microns $wide_spacing]]}]

set narrow {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < 14 * $micron} {
    lappend narrow [$row getName]
  }
}
verdict row_width [expr {![llength $narrow]}] \
  [expr {[llength $narrow] ? "[llength $narrow] rows under 14 um, such as [lindex $narrow 0]" : "[llength [$block getRows]] rows, none under 14 um"}]

# scan chains, traced from scan_in to scan_out
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# next scan stop from a net, through buffers and inverters
proc scan_stops {net inversions} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stops [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend stops [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set step [expr {[string match INV* $master] ? 1 : 0}]
        lappend stops {*}[scan_stops $output [expr {$inversions + $step}]]
      }
    }
  }
  return $stops
}

# A used spare flip-flop counts as one of the design's own. Free ones stay off the chains.
set scan_flops 0
set used_flops {}
set free_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $spare_states $name]} {
    incr scan_flops
  } elseif {[dict get $spare_states $name] eq "used"} {
    incr scan_flops
    lappend used_flops $name
  } else {
    lappend free_flops $inst
  }
}
set chain_faults {}
set chained 0
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set expected_clock [expr {$chain < 15 ? "clk" : "reg_clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set inversions 0
  set last ""
  while {$net ne "NULL"} {
    set stops [scan_stops $net 0]
    if {[llength $stops] != 1} {
      lappend chain_faults "chain $chain branches or breaks after $length flip-flops"
      break
    }
    lassign [lindex $stops 0] kind object steps
    incr inversions $steps
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on $object"
      }
      break
    }
    incr length
    incr inversions
    set last $object
    dict set on_chain [$object getName] $chain
    set clock [clock_port [$object findITerm CLK]]
    if {$clock ne $expected_clock} {
      lappend chain_faults "chain $chain holds [$object getName] in '$clock'"
      break
    }
    if {$length > $scan_flops} {
      lappend chain_faults "chain $chain loops"
      break
    }
    set net [[$object findITerm QN] getNet]
  }
  if {$last ne "" && [regexp {u_[^.]*sync[^.]*\.stage1} [$last getName]]} {
    lappend chain_faults "chain $chain ends on the first stage [$last getName]"
  }
  if {$inversions % 2} {
    lappend chain_faults "chain $chain inverts"
  }
  incr chained $length
  lappend lengths $length
}
if {$chained != $scan_flops} {
  lappend chain_faults "$chained of $scan_flops scan flip-flops on the chains"
}
verdict scan_chains [expr {![llength $chain_faults] && $scan_flops > 0}] \
  [expr {[llength $chain_faults] ? "[llength $chain_faults] faults, such as [lindex $chain_faults 0]" : "16 chains, $scan_flops flip-flops with [llength $used_flops] used spares, lengths [join $lengths { }]"}]

# spare flip-flops: used ones on a chain, free ones with SI and SE on a tie-low cell and QN open
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set spare_faults {}
foreach name $used_flops {
  if {![dict exists $on_chain $name]} {
    lappend spare_faults "used spare $name is on no chain"
  }
}
foreach inst $free_flops {
  set name [$inst getName]
  if {[dict exists $on_chain $name]} {
    lappend spare_faults "free spare $name is on chain [dict get $on_chain $name]"
  }
  foreach pin {SI SE} {
    if {![tied_low [$inst findITerm $pin]]} {
      lappend spare_faults "free spare $name has $pin off its tie cell"
    }
  }
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
    lappend spare_faults "free spare $name drives [$output getName]"
  }
}
verdict spare_flops [expr {![llength $spare_faults]}] \
  [expr {[llength $spare_faults] ? "[llength $spare_faults] faults, such as [join [lrange $spare_faults 0 2] {; }]" : "[llength $used_flops] used on the chains, [llength $free_flops] free with SI and SE tied low and QN open"}]

# supplies: every power and ground pin of every instance on a supply net of its kind
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr {![llength $unconnected] && $supply_pins > 0}] \
  [expr {[llength $unconnected] ? "[llength $unconnected] of $supply_pins supply pins unconnected, such as [lindex $unconnected 0]" : "$supply_pins supply pins on VDD and VSS"}]

puts [expr {$failures ? "floorplan check: $failures items missed" : "floorplan check: all items met"}]
exit [expr {$failures ? 1 : 0}]
