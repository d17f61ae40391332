proc find_net {name} {
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    utl::error FLW 312 "eco3: no net $name"
  }
  return $net
}

# element lines: layer, then p:x:y[:ext], v:via and r:x1:y1:x2:y2
proc encode {wire layer items} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$::tech findLayer $layer] ROUTED
  foreach item $items {
    set fields [split $item :]
    switch [lindex $fields 0] {
      p {
        if {[llength $fields] == 4} {
          $encoder addPoint [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
        } else {
          $encoder addPoint [lindex $fields 1] [lindex $fields 2]
        }
      }
      v {
        set via [$::tech findVia [lindex $fields 1]]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia [$::block findVia [lindex $fields 1]]
        }
      }
      r { $encoder addRect {*}[lrange $fields 1 end] }
    }
  }
  $encoder end
}

proc add_element {net element} {
  set wire [odb::dbWire_create $::block]
  encode $wire [lindex $element 0] [lrange $element 1 end]
  if {[$net getWire] eq "NULL"} {
    $wire attach $net
  } else {
    [$net getWire] append $wire
    odb::dbWire_destroy $wire
  }
}

# each cut net keeps only the wires that the branch cut left; returns the rejoins and rewired nets
proc cut_wires {path} {
  set kept [dict create]
  set rejoins {}
  set rewired [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    switch [lindex $line 0] {
      net { dict set kept [lindex $line 1] {} }
      element { dict lappend kept [lindex $line 1] [lrange $line 2 end] }
      rejoin { lappend rejoins [lrange $line 1 end] }
      rewire { dict set rewired [lindex $line 1] 1 }
    }
  }
  close $file
  dict for {name elements} $kept {
    set net [find_net $name]
    odb::dbWire_destroy [$net getWire]
    foreach element $elements {
      add_element $net $element
    }
  }
  return [list $rejoins $rewired]
}
