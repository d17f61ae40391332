read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(SPARE_REPORT) w]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# spare list, checked against the database
set spares [dict create]
set clusters [dict create]
set list [open $::env(SPARE_LIST)]
foreach line [split [read $list] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name master x y cluster
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    puts "spare reach: $name ($master) of the spare list is not in the database"
    exit 1
  }
  lassign [$inst getLocation] db_x db_y
  if {abs($db_x / double($micron) - $x) > 0.001 || abs($db_y / double($micron) - $y) > 0.001} {
    puts "spare reach: $name stands at [expr {$db_x / double($micron)}] [expr {$db_y / double($micron)}], not where the list says"
    exit 1
  }
  regexp {^spare_[0-9]+_(.*)$} $name -> role
  dict set spares $name [list $master $cluster $role [centre $inst]]
  dict lappend clusters $cluster $name
}
close $list
if {![dict size $spares]} {
  puts "spare reach: the spare list is empty"
  exit 1
}

# cluster centres
set cluster_centre [dict create]
dict for {cluster names} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach name $names {
    lassign [lindex [dict get $spares $name] 3] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set cluster_centre $cluster [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}

# every placed standard cell to its nearest cluster
set distances {}
set worst {0 "" ""}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]] ||
      [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] ||
      [string match DECAP* [$master getName]]} {
    continue
  }
  set here [centre $inst]
  set nearest 1e9
  set nearest_cluster ""
  dict for {cluster point} $cluster_centre {
    set reach [distance $here $point]
    if {$reach < $nearest} {
      set nearest $reach
      set nearest_cluster $cluster
    }
  }
  lappend distances $nearest
  if {$nearest > [lindex $worst 0]} {
    set worst [list $nearest [$inst getName] $here $nearest_cluster]
  }
}
set distances [lsort -real $distances]
set count [llength $distances]
set percentile [lindex $distances [expr {int(ceil(0.99 * $count)) - 1}]]
set median [lindex $distances [expr {$count / 2}]]
lassign $worst worst_distance worst_name worst_place worst_cluster
puts $report [format "clusters %d, spare cells %d, placed standard cells %d" [dict size $clusters] [dict size $spares] $count]
puts $report [format "distance to the nearest cluster centre: median %.1f um, 99th percentile %.1f um, worst %.1f um" \
  $median $percentile $worst_distance]
puts $report [format "worst: %s at (%.1f, %.1f) um, nearest cluster %s" $worst_name {*}$worst_place $worst_cluster]
foreach bound {10 15 20} {
  set beyond [expr {$count - [llength [lmap value $distances { if {$value <= $bound} { set value } else continue }]]}]
  puts $report [format "cells farther than %d um: %d" $bound $beyond]
}

# Each cell of ECO 1 is rebuilt from the nearest cluster that still has the spares it needs.
# Gates that no cluster holds are built from several spares of one cluster.
set recipes {
  SDFHx1 {flop}
  AND2x2 {and}
  OR2x2 {or}
  INVx1 {inv1}
  INVx2 {inv2}
  AO21x1 {aoi22 inv1}
  NOR3x1 {or nor1}
  AND3x1 {nand1 inv1 nor1}
  AND4x1 {nand1 nand2 nor1}
  AND5x1 {nand1 nand2 nor1 and}
  OR5x1 {nor1 nor2 nand1 or}
}
set alternatives {inv1 inv2 inv2 inv1 nand1 nand2 nand2 nand1 nor1 nor2 nor2 nor1}
set used [dict create]

proc take {cluster roles} {
  set names {}
  foreach role $roles {
    set name [format spare_%02d_%s $cluster $role]
    if {![dict exists $::spares $name] || [dict exists $::used $name] || $name in $names} {
      if {![dict exists $::alternatives $role]} {
        return {}
      }
      set name [format spare_%02d_%s $cluster [dict get $::alternatives $role]]
      if {![dict exists $::spares $name] || [dict exists $::used $name] || $name in $names} {
        return {}
      }
    }
    lappend names $name
  }
  return $names
}

# the clock gate behind a leaf net, through the tree's buffers
proc clock_gate_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "port [join [lmap bterm [$net getBTerms] {$bterm getName}]]"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return "[$driver getName] ($master)"
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return "[$driver getName] ($master)"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "none"
}

puts $report ""
puts $report "ECO 1 cell, its master, spares that stand in, distance from its place (um), clock leaf"
set cells [open $::env(ECO1_CELLS)]
set missing 0
foreach line [split [read $cells] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    puts "spare reach: ECO 1 cell $name is not in the database"
    exit 1
  }
  set here [centre $inst]
  regexp {^([A-Za-z0-9]+)_ASAP7} $master -> function
  if {![dict exists $recipes $function]} {
    puts $report [format "%-40s %-22s none: no recipe from the cluster's gates" $name $master]
    incr missing
    continue
  }
  set best ""
  set best_distance 1e9
  dict for {cluster point} $cluster_centre {
    set names [take $cluster [dict get $recipes $function]]
    if {![llength $names]} {
      continue
    }
    set reach [distance $here $point]
    if {$reach < $best_distance} {
      set best_distance $reach
      set best $names
    }
  }
  if {$best eq ""} {
    puts $report [format "%-40s %-22s none: every cluster's matching spares are taken" $name $master]
    incr missing
    continue
  }
  foreach spare $best {
    dict set used $spare $name
  }
  set far 0.0
  foreach spare $best {
    set far [expr {max($far, [distance $here [lindex [dict get $spares $spare] 3]])}]
  }
  set leaf ""
  if {$function eq "SDFHx1"} {
    set clock [[$inst findITerm CLK] getNet]
    set leaf "[$clock getName] behind [clock_gate_of $clock]"
  }
  puts $report [format "%-40s %-22s %-44s %6.1f %s" $name $master [join $best ,] $far $leaf]
}
close $cells
puts $report "ECO 1 cells without a stand-in: $missing"
close $report
