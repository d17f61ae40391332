set stages [split $::env(HOLD_STAGES) " "]
set names [split $::env(HOLD_STAGE_NAMES) " "]
if {[llength $stages] != [llength $names] || ![llength $stages]} {
  puts "FAIL  hold_buffers           HOLD_STAGES and HOLD_STAGE_NAMES must name the same databases"
  exit 1
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# endpoints behind a net, through buffers and inverters
proc endpoints {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]]} {
        lappend pending [output_net $inst]
      } else {
        lappend found [list inst $inst [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] {}]
      }
    }
  }
  return $found
}

# driver of a net, through buffers and inverters
proc start_point {net} {
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list none {}]
    }
    if {![is_buffer [$driver getMaster]]} {
      return [list inst $driver]
    }
    set net [input_net $driver]
  }
  return [list none {}]
}

proc classify {inst} {
  set start [start_point [input_net $inst]]
  set ends [endpoints [output_net $inst]]
  set classes {}
  foreach end $ends {
    lassign $end kind object pin
    if {$kind eq "port"} {
      lappend classes "output ports"
    } elseif {[[$object getMaster] isBlock]} {
      lappend classes "SRAM pins"
    } elseif {$pin eq "SI"} {
      lappend classes "scan shift"
    } elseif {[string match *sync* [$object getName]] && [string match *stage1* [$object getName]]} {
      lappend classes "crossings"
    } elseif {[lindex $start 0] eq "port"} {
      if {[string match m_axi_* [lindex $start 1]]} {
        lappend classes "AXI inputs"
      } else {
        lappend classes "register port and other inputs"
      }
    } elseif {[lindex $start 0] eq "inst" && [[[lindex $start 1] getMaster] isBlock]} {
      lappend classes "SRAM outputs"
    } elseif {$pin eq "D"} {
      lappend classes "register to register"
    } else {
      lappend classes "through logic"
    }
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] == 1} {
    return [lindex $classes 0]
  }
  return [join $classes " + "]
}

# buffers by stage, each counted in the first database that holds it
set counted {}
set table {}
foreach stage $stages name $names {
  if {![file exists $stage]} {
    puts "FAIL  hold_buffers           $stage is missing"
    exit 1
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $stage
  set block [[$database getChip] getBlock]
  set total 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![regexp {^hold[0-9]+$} $inst_name] || [dict exists $counted $inst_name]} {
      continue
    }
    dict set counted $inst_name 1
    dict incr table [list $name [classify $inst]]
    incr total
  }
  puts [format "%-10s %6d hold buffers new in this stage" $name $total]
  odb::dbDatabase_destroy $database
}
if {![dict size $counted]} {
  puts "FAIL  hold_buffers           no instance named hold<N> in any database"
  exit 1
}

foreach key [lsort [dict keys $table]] {
  lassign $key name class
  puts [format "%-10s %-32s %6d" $name $class [dict get $table $key]]
}
