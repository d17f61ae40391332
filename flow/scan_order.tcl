# Chains were stitched by placement before the tree existed. A link between flip-flops on different
# leaf nets carries their skew into a path with no logic, and every hold buffer on a shift path of
# the first full runs sat on such a link. Each chain keeps its flip-flops, first and last, and its
# interior is grouped by leaf net, groups in the order in which the placement stitching met them.
set block [ord::get_db_block]
set stitching [file join $::env(REPORTS_DIR) scan_chains.txt]
if {![file exists $stitching]} {
  utl::error FLW 40 "scan order: $stitching not found"
}

proc leaf_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc output_net {inst} {
  return [[$inst findITerm QN] getNet]
}

# buffers and inverters left without loads after rewiring
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# chains as stitched
set chains {}
set header ""
set file [open $stitching]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain } $line]} {
    if {$header ne ""} {
      lappend chains [list $header $members]
    }
    set header $line
    set members {}
  } elseif {[string trim $line] ne ""} {
    set inst [$block findInst [string trim $line]]
    if {$inst eq "NULL"} {
      utl::error FLW 41 "scan order: [string trim $line] not found"
    }
    lappend members $inst
  }
}
close $file
if {$header ne ""} {
  lappend chains [list $header $members]
}
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  utl::error FLW 42 "scan order: [llength $chains] chains in $stitching"
}

set before 0
set after 0
set report [open [file join $::env(REPORTS_DIR) scan_chains_ordered.txt] w]
foreach chain $chains {
  lassign $chain header members
  set interior [lrange $members 1 end-1]

  # leaf groups in order of first appearance
  set groups [dict create]
  foreach inst $interior {
    dict lappend groups [leaf_net $inst] $inst
  }
  set order [list [lindex $members 0]]
  dict for {leaf insts} $groups {
    lappend order {*}$insts
  }
  lappend order [lindex $members end]

  for {set index 1} {$index < [llength $members]} {incr index} {
    if {[leaf_net [lindex $members $index]] ne [leaf_net [lindex $members $index-1]]} {
      incr before
    }
    if {[leaf_net [lindex $order $index]] ne [leaf_net [lindex $order $index-1]]} {
      incr after
    }
  }

  # each scan input from the new predecessor's output
  set stale {}
  for {set index 1} {$index < [llength $order]} {incr index} {
    set scan_input [[lindex $order $index] findITerm SI]
    set source [output_net [lindex $order $index-1]]
    set old [$scan_input getNet]
    if {$old ne $source} {
      $scan_input disconnect
      $scan_input connect $source
      lappend stale $old
    }
  }
  foreach net $stale {
    remove_unloaded $net
  }

  puts $report $header
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
utl::info FLW 43 "scan order: links between leaf nets $before before, $after after"
estimate_parasitics -placement
