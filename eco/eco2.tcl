source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco2_start.odb 5_4_eco2_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [file normalize [info script]]] .. flow global_route.tcl]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set core [$block getCoreArea]

# cluster contents
set cluster_cells {
  flop   SDFHx1_ASAP7_75t_L
  inv1   INVx1_ASAP7_75t_SL
  inv2   INVx2_ASAP7_75t_SL
  buf    BUFx2_ASAP7_75t_SL
  nand1  NAND2x1_ASAP7_75t_SL
  nand2  NAND2x1_ASAP7_75t_SL
  nor1   NOR2x1_ASAP7_75t_SL
  nor2   NOR2x1_ASAP7_75t_SL
  and    AND2x2_ASAP7_75t_SL
  or     OR2x2_ASAP7_75t_SL
  aoi22  AOI22x1_ASAP7_75t_SL
  oai21  OAI21x1_ASAP7_75t_SL
  xor    XOR2x1_ASAP7_75t_SL
}
set clock_gate_master ICGx1_ASAP7_75t_L
set clock_gate_every 10
set tie_master TIELOx1_ASAP7_75t_L
set grid_pitch 20.0

# obstacles: macros with their row halos, and placement blockages (the keep-out)
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $micron)}]
set obstacles {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros $inst
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "eco: [llength $macros] macros, [llength [$block getBlockages]] placement blockages"

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

proc on_row {x y} {
  foreach box $::row_boxes {
    if {[inside $x $y $box]} {
      return 1
    }
  }
  return 0
}

proc free_point {x y} {
  foreach box $::obstacles {
    if {[inside $x $y $box]} {
      return 0
    }
  }
  return [on_row $x $y]
}

# grid points at the centres of about 20 um squares over the core
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round($width / ($grid_pitch * $micron)))}]
set rows [expr {max(1, round($height / ($grid_pitch * $micron)))}]
set points {}
set skipped 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $width / $columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $height / $rows)}]
    if {[free_point $x $y]} {
      lappend points [list $x $y grid]
    } else {
      incr skipped
    }
  }
}
puts [format "eco: grid of %d x %d at %.2f x %.2f um, %d points on macros, halos or the keep-out" \
  $columns $rows [expr {$width / $columns / double($micron)}] [expr {$height / $rows / double($micron)}] $skipped]

# one more point halfway along each channel between the two banks of a pair
set banks [dict create]
foreach inst $macros {
  if {[regexp {set\\?\[([01])\\?\]\.bank\\?\[([0-5])\\?\]\.u_sram} [$inst getName] -> set bank]} {
    dict set banks $bank $set $inst
  }
}
set channels 0
dict for {bank pair} $banks {
  if {[dict size $pair] != 2} {
    utl::error FLW 111 "eco: bank $bank has [dict size $pair] macros"
  }
  set left [[dict get $pair 0] getBBox]
  set right [[dict get $pair 1] getBBox]
  if {[$left xMin] > [$right xMin]} {
    lassign [list $right $left] left right
  }
  set x [expr {([$left xMax] + [$right xMin]) / 2}]
  set y [expr {([$left yMin] + [$left yMax]) / 2}]
  if {![on_row $x $y]} {
    utl::error FLW 112 "eco: the channel of bank pair $bank has no row at its middle"
  }
  lappend points [list $x $y channel]
  incr channels
}
if {$channels != 6} {
  utl::error FLW 113 "eco: expected six bank channels, found $channels"
}

# Spares squeezed into the gaps of dense logic made the router move the wires of their neighbours,
# so each cluster goes to the emptiest window within a few microns of its point.
set window_x [expr {round(2.0 * $micron)}]
set window_y [expr {round(1.08 * $micron)}]
set search [expr {round(5.0 * $micron)}]
set step [expr {round(1.0 * $micron)}]
set cells [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

proc occupied {x y nearby} {
  set x0 [expr {$x - $::window_x}]
  set y0 [expr {$y - $::window_y}]
  set x1 [expr {$x + $::window_x}]
  set y1 [expr {$y + $::window_y}]
  set area 0.0
  foreach box $nearby {
    lassign $box bx0 by0 bx1 by1
    set width [expr {min($x1, $bx1) - max($x0, $bx0)}]
    set height [expr {min($y1, $by1) - max($y0, $by0)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return [expr {$area / (4.0 * $::window_x * $::window_y)}]
}

set moved_points {}
set point_report [open [file join $reports 5_5_eco2_clusters.txt] w]
puts $point_report "# cluster kind point_x_um point_y_um place_x_um place_y_um occupied_at_point occupied_at_place"
foreach point $points {
  lassign $point x y kind
  set reach [expr {$search + 2 * $window_x}]
  set nearby [lmap box $cells {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 < $x - $reach || $bx0 > $x + $reach || $by1 < $y - $reach || $by0 > $y + $reach} continue
    set box
  }]
  set at_point [occupied $x $y $nearby]
  set best [list [expr {$at_point}] $x $y]
  for {set dx -$search} {$dx <= $search} {incr dx $step} {
    for {set dy -$search} {$dy <= $search} {incr dy $step} {
      set cx [expr {$x + $dx}]
      set cy [expr {$y + $dy}]
      set score [expr {[occupied $cx $cy $nearby] + 0.01 * hypot($dx, $dy) / $micron}]
      if {$score >= [lindex $best 0]} {
        continue
      }
      if {[free_point [expr {$cx - $window_x}] [expr {$cy - $window_y}]] &&
          [free_point [expr {$cx + $window_x}] [expr {$cy + $window_y}]] &&
          [free_point [expr {$cx - $window_x}] [expr {$cy + $window_y}]] &&
          [free_point [expr {$cx + $window_x}] [expr {$cy - $window_y}]]} {
        set best [list $score $cx $cy]
      }
    }
  }
  lassign $best score place_x place_y
  puts $point_report [format "%2d %-7s %8.3f %8.3f %8.3f %8.3f %5.2f %5.2f" [llength $moved_points] $kind \
    [expr {$x / double($micron)}] [expr {$y / double($micron)}] \
    [expr {$place_x / double($micron)}] [expr {$place_y / double($micron)}] $at_point [occupied $place_x $place_y $nearby]]
  lappend moved_points [list $place_x $place_y $kind]
}
close $point_report
set points $moved_points

remove_fillers
global_route -start_incremental

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc add_cell {master name x y} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 114 "eco: cannot create $name"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# clusters, each with its own tie cell driving every spare input
set added {}
set tie_nets {}
set cluster_of [dict create]
set cluster 0
foreach point $points {
  lassign $point x y kind
  set prefix [format spare_%02d $cluster]
  set tie [add_cell $tie_master ${prefix}_tie $x $y]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  lappend tie_nets $tie_net
  set members [list $tie]
  set content $cluster_cells
  if {$cluster % $clock_gate_every == 0} {
    lappend content clock_gate $clock_gate_master
  }
  foreach {role master} $content {
    set cell [add_cell $master ${prefix}_$role $x $y]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $tie_net
      }
    }
    lappend members $cell
  }
  foreach cell $members {
    dict set cluster_of [$cell getName] [list $cluster $kind $x $y]
  }
  lappend added {*}$members
  incr cluster
}
puts "eco: $cluster clusters ($channels in bank channels), [llength $added] cells"

global_connect

# Only the spares move: every release 1.1 cell is locked while they are legalized.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $cluster_of [$inst getName]]} {
    continue
  }
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# spare list, from the database
set spare_list [open [file join $::env(RESULTS_DIR) spare_cells.txt] w]
puts $spare_list "# name master x_um y_um cluster cluster_x_um cluster_y_um cluster_kind"
set worst_distance 0.0
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $cluster_of [$inst getName]] number kind point_x point_y
  puts $spare_list [format "%-22s %-22s %8.3f %8.3f %3d %8.3f %8.3f %s" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($micron)}] [expr {$y / double($micron)}] $number \
    [expr {$point_x / double($micron)}] [expr {$point_y / double($micron)}] $kind]
  set distance [expr {hypot($x - $point_x, $y - $point_y) / $micron}]
  set worst_distance [expr {max($worst_distance, $distance)}]
}
close $spare_list
puts [format "eco: %d spare cells, the farthest %.2f um from its cluster point" [llength $added] $worst_distance]

# Only the tie nets are routed. Pins listed in ECO_ACCESS_FILE, where an earlier attempt stopped
# on DRT-1231, lose their nets' wires too, so those nets are routed again as well.
set routed_nets [dict create]
foreach net $tie_nets {
  dict set routed_nets [$net getName] $net
}
if {[info exists ::env(ECO_ACCESS_FILE)] && [file exists $::env(ECO_ACCESS_FILE)]} {
  set access [open $::env(ECO_ACCESS_FILE)]
  foreach name [split [string trim [read $access]] \n] {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [escaped [string range $name 0 [expr {$split - 1}]]]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 115 "eco: no instance for access pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      dict set routed_nets [$net getName] $net
      puts "eco: $name has no access point in an earlier attempt, its net [$net getName] is routed again"
    }
  }
  close $access
}
dict for {name net} $routed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set net_report [open [file join $reports 5_5_eco2_nets.txt] w]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    set kind [expr {[string match spare_*_tie_lo [$net getName]] ? "tie" : "moved"}]
    if {$kind eq "moved" && [dict exists $routed_nets [$net getName]]} {
      set kind access
    }
    puts $net_report "$kind [string map {\\ {}} [$net getName]]"
    incr unrouted
  }
}
close $net_report
puts "eco: [llength $tie_nets] tie nets, $unrouted nets to route"

detailed_route -output_drc [file join $reports 5_5_eco2_drc.rpt] \
  -output_maze [file join $::env(RESULTS_DIR) eco2_maze.log] -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db [file join $::env(RESULTS_DIR) 5_route.odb]

set spef [file join $::env(RESULTS_DIR) 5_5_eco2.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
