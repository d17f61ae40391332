set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set views $::env(VIEW_DIR)
set abstract [file join $views lamu_isp.lef]
set failures {}
puts "abstract read-back: $abstract"
puts "abstract read-back: against $::env(VIEW_DB)"

# The routed database goes into a database of its own, so that the session's own database holds
# only what the SoC reads: the technology LEF and the abstract.
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(VIEW_DB)
set block [[$reference getChip] getBlock]
set block_micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $block_micron}]
set die_height [expr {[$die dy] / $block_micron}]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $abstract
set master [[ord::get_db] findMaster lamu_isp]
if {$master eq "NULL"} {
  utl::error FLW 60 "$abstract has no macro lamu_isp"
}
set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]

# a box in microns, rounded to the nanometre
proc microns {box scale} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {$value / $scale}]
  }
}

# area of the union of rectangles, clipped to a window
proc covered_area {rectangles window} {
  lassign $window left bottom right top
  set clipped {}
  set columns [list $left $right]
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set x0 [expr {max($x0, $left)}]
    set y0 [expr {max($y0, $bottom)}]
    set x1 [expr {min($x1, $right)}]
    set y1 [expr {min($y1, $top)}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend columns $x0 $x1
    }
  }
  set columns [lsort -real -unique $columns]
  set area 0.0
  foreach x0 [lrange $columns 0 end-1] x1 [lrange $columns 1 end] {
    set spans {}
    foreach rectangle $clipped {
      if {[lindex $rectangle 0] <= $x0 && [lindex $rectangle 2] >= $x1} {
        lappend spans [list [lindex $rectangle 1] [lindex $rectangle 3]]
      }
    }
    set reach -inf
    set height 0.0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      set y0 [expr {max($y0, $reach)}]
      if {$y1 > $y0} {
        set height [expr {$height + $y1 - $y0}]
        set reach $y1
      }
    }
    set area [expr {$area + $height * ($x1 - $x0)}]
  }
  return $area
}

# outline
set width [expr {[$master getWidth] / $micron}]
set height [expr {[$master getHeight] / $micron}]
if {[$die xMin] != 0 || [$die yMin] != 0 || abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  lappend failures [format "outline %.3f x %.3f um, die %s" $width $height [microns $die $block_micron]]
}
puts [format "abstract read-back: outline %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]

# ports of the routed netlist
set channel [open [file join $views lamu_isp.v]]
set ports [dict create]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range high low name]} {
    if {$range eq ""} {
      dict set ports $name [string toupper $direction]
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$name\[$bit\]" [string toupper $direction]
      }
    }
  }
}
close $channel

# pins of the abstract, counted as written
set channel [open $abstract]
set text [read $channel]
close $channel
set written [dict create]
foreach {-> name} [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} $text] {
  dict incr written $name
}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
dict for {name count} $written {
  if {![dict exists $ports $name] && !($name in $supplies)} {
    lappend failures "pin $name is not a port of the netlist"
  }
  if {$count != 1} {
    lappend failures "pin $name written $count times"
  }
}

# each port once, with its direction, on the database's own shapes
set edges [dict create]
dict for {name direction} $ports {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || ![dict exists $written $name]} {
    lappend failures "port $name has no pin"
    continue
  }
  if {[$mterm getIoType] ne $direction} {
    lappend failures "pin $name is [$mterm getIoType], the netlist has $direction"
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[microns $box $micron]]
    }
  }
  set expected {}
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] {*}[microns $box $block_micron]]
    }
  }
  if {[lsort $shapes] ne [lsort $expected]} {
    lappend failures "pin $name at $shapes, the database has $expected"
  }

  # the edge that every shape of the pin touches
  set sides {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set touching {}
    if {$y1 == $height} { lappend touching north }
    if {$y0 == 0} { lappend touching south }
    if {$x0 == 0} { lappend touching west }
    if {$x1 == $width} { lappend touching east }
    lappend sides {*}$touching
    if {![llength $touching] || $x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
      lappend failures "pin $name shape $shape is not on the outline"
    }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1} {
    lappend failures "pin $name touches edges {$sides}"
    continue
  }
  set along [expr {$sides in {north south} ? ([lindex $shape 1] + [lindex $shape 3]) / 2.0 : ([lindex $shape 2] + [lindex $shape 4]) / 2.0}]
  dict set edges $name [list $sides $along]
}

# pin order as handed over, each entry a port or every bit of a bus in bit order
set channel [open [file join $views pin_order.cfg]]
set order [dict create]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "edge"} {
    set side [lindex $line 1]
    continue
  }
  set bits {}
  dict for {name direction} $ports {
    if {$name eq $line} {
      set bits [list [list 0 $name]]
      break
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $line} {
      lappend bits [list $bit $name]
    }
  }
  if {![llength $bits]} {
    lappend failures "pin order entry $line matches no port"
  }
  foreach pair [lsort -integer -index 0 $bits] {
    dict lappend order $side [lindex $pair 1]
  }
}
close $channel

# every pin on its edge, west to east or south to north in the order of the file
set listed [dict create]
dict for {side names} $order {
  set previous -inf
  set placed 0
  foreach name $names {
    dict incr listed $name
    if {![dict exists $edges $name]} {
      continue
    }
    lassign [dict get $edges $name] edge along
    if {$edge ne $side} {
      lappend failures "pin $name is on the $edge edge, the pin order has it on the $side edge"
      continue
    }
    if {$along <= $previous} {
      lappend failures "pin $name at $along um is out of order on the $side edge"
    }
    set previous $along
    incr placed
  }
  puts "abstract read-back: $placed of [llength $names] pins in order on the $side edge"
}
dict for {name direction} $ports {
  if {![dict exists $listed $name]} {
    lappend failures "port $name is not in the pin order"
  } elseif {[dict get $listed $name] > 1} {
    lappend failures "port $name is [dict get $listed $name] times in the pin order"
  }
}

# keep-out from the database's routing blockages, at the size that the floorplan takes
set channel [open $root/flow/floorplan.mk]
regexp -line {^export KEEPOUT_SIZE = (\S+) (\S+)$} [read $channel] -> keepout_width keepout_height
close $channel
set window [list [expr {$die_width - $keepout_width}] [expr {$die_height - $keepout_height}] $die_width $die_height]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend blocked [[$box getTechLayer] getName]
  if {[microns $box $block_micron] != [lmap value $window {format %.3f $value}]} {
    lappend failures "routing blockage [microns $box $block_micron] is not the keep-out $window"
  }
}
if {![llength $blocked]} {
  lappend failures "the database has no routing blockage for the keep-out"
}
puts "abstract read-back: keep-out $keepout_width x $keepout_height um at $window, blocked in the database on $blocked"

# layers above the blocked ones that the block uses over the keep-out: its signal layers and its straps
set tech [$reference getTech]
set top_blocked [tcl::mathfunc::max {*}[lmap name $blocked {[$tech findLayer $name] getRoutingLevel}]]
set used {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level > $top_blocked && $level >= [$block getMinRoutingLayer] && $level <= [$block getMaxRoutingLayer]} {
    lappend used [$layer getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[covered_area [list [microns $box $block_micron]] $window] > 0} {
        if {[$layer getRoutingLevel] <= $top_blocked} {
          lappend failures "the database has [$net getName] on [$layer getName] inside the keep-out"
        } elseif {!([$layer getName] in $used)} {
          lappend used [$layer getName]
        }
      }
    }
  }
}

# the abstract's shapes over the keep-out, layer by layer
set shapes [dict create]
foreach box [$master getObstructions] {
  dict lappend shapes [[$box getTechLayer] getName] [microns $box $micron]
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        dict lappend shapes [[$box getTechLayer] getName] [microns $box $micron]
      }
    }
  }
}
set keepout_area [expr {$keepout_width * $keepout_height}]
foreach layer [lsort -unique [concat $blocked $used]] {
  set rectangles [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
  set area [covered_area $rectangles $window]
  set share [expr {100.0 * $area / $keepout_area}]
  if {$layer in $blocked && $area > 0} {
    lappend failures [format "the abstract covers %.1f%% of the keep-out on %s" $share $layer]
  }
  if {!($layer in $blocked) && $area < $keepout_area - 0.001} {
    lappend failures [format "the abstract leaves %.1f%% of the keep-out open on %s, which the block uses" [expr {100.0 - $share}] $layer]
  }
  puts [format "abstract read-back: keep-out %5.1f%% obstructed on %s (%s)" $share $layer \
    [expr {$layer in $blocked ? "kept free" : "used by the block"}]]
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "abstract read-back: $failure"
  }
  utl::error FLW 61 "[llength $failures] faults in $abstract"
}
puts "abstract read-back: [dict size $ports] ports, each once with its direction, on its edge in order at the database's place"
