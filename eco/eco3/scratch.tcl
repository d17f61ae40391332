# Scratch session for the new connections. Every other wire is held as special wiring, so the
# router can neither move it nor route through it, and only M1 to M4 are open to it. The session
# starts from the DEF, because turning wires special in a database read from .odb crashes.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO3_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc iterm_of {pin} {
  set split [string last / $pin]
  set name [string range $pin 0 [expr {$split - 1}]]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 311 "eco3 scratch: no instance $name"
  }
  return [$inst findITerm [string range $pin [expr {$split + 1}] end]]
}

source [file join [file dirname [file normalize [info script]]] wire_lines.tcl]

# nets whose branch to a cut pin goes: their kept wires only
lassign [cut_wires $::env(ECO3_CUT)] rejoins rewired

# one route for each net's new pins, from the pin of the net that it starts at
set routes [open $::env(ECO3_ROUTES) w]
set routed [dict create]
set count 0
set file [open $::env(ECO3_NETS)]
set net_lines [split [read $file] \n]
close $file
set gains [dict create]
set anchors [dict create]
foreach line $net_lines {
  switch [lindex $line 0] {
    net { dict set gains [lindex $line 1] [list [lindex $line 2]] }
    gain { dict lappend gains [lindex $line 1] [lindex $line 2] }
    anchor { dict lappend anchors [lindex $line 1] [lindex $line 2] }
  }
}

# the anchor that an earlier attempt moved on to, where its first choice could not be reached
set choice [dict create]
if {[file exists $::env(ECO3_ANCHORS)]} {
  set file [open $::env(ECO3_ANCHORS)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "anchor"} {
      dict set choice [lindex $line 1] [lindex $line 2]
    }
  }
  close $file
}

proc scratch_net {target anchor pins} {
  set net [odb::dbNet_create $::block eco3_route_$::count]
  incr ::count
  foreach pin [concat [list $anchor] $pins] {
    set iterm [iterm_of $pin]
    $iterm disconnect
    $iterm connect $net
  }
  puts $::routes "route [$net getName] $target $anchor"
  dict set ::routed [$net getName] 1
}

dict for {name record} $gains {
  set pins [lassign $record kind]
  if {$kind eq "new" || [dict exists $rewired $name]} {
    puts $routes "route [string map {\\ {}} [[find_net $name] getName]] $name -"
    dict set routed [[find_net $name] getName] 1
  } elseif {$pins ne {}} {
    set index [expr {[dict exists $choice $name] ? [dict get $choice $name] : 0}]
    scratch_net $name [lindex [dict get $anchors $name] $index] $pins
  }
}
foreach rejoin $rejoins {
  lassign $rejoin name from to
  scratch_net $name $to [list $from]
}
close $routes

# every other wire becomes special wiring of its own net
set held 0
set shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $routed [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net FIXED]
  set path_itr [odb::dbWirePathItr]
  $path_itr begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        lassign [$box getViaXY] x y
        if {$via ne "NULL"} {
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$box getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco3 scratch: $held nets held with $shapes shapes, [dict size $routed] routed"

# keep-outs where an earlier attempt's wire broke a rule against a held one
set keepouts 0
if {[file exists $::env(ECO3_KEEPOUTS)]} {
  set file [open $::env(ECO3_KEEPOUTS)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "keepout"} {
      odb::dbObstruction_create $block [$tech findLayer [lindex $line 1]] {*}[lrange $line 2 5]
      incr keepouts
    }
  }
  close $file
}
puts "eco3 scratch: $keepouts keep-outs"

set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -droute_end_iter 20 -verbose 1 \
  -output_drc $::env(ECO3_DRC)
write_def $::env(ECO3_SCRATCH_DEF)
