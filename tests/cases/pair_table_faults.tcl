# bad inputs for the extended read-back of the timing pair: one folder a fault, each a copy of the
# views with the models changed and the message that the read-back must stop on
lassign $argv views work cases

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# a folder that links every view but the changed ones, the pair constraints, the block's side of the
# read-back, and the message expected from the read-back
proc fault_folder {views work cases name changed expected} {
  set folder [file join $cases $name]
  file delete -force $folder
  file mkdir [file join $folder work]
  foreach path [glob -directory $views -types f *] {
    if {[file tail $path] ni $changed} {
      file link -symbolic [file join $folder [file tail $path]] $path
    }
  }
  foreach path [concat [glob -directory [file join $views work] -types f lamu_isp_pair_*.sdc] \
      [glob -directory $work -types f readback_block_*.txt]] {
    file link -symbolic [file join $folder work [file tail $path]] $path
  }
  write_text [file join $folder expected] $expected\n
  return $folder
}

# range of a timing group of a pin outside a bus, from the newline before it to its closing brace
proc timing_group {text pin type} {
  set start [string first "\n    pin (\"$pin\")" $text]
  set end [string first "\n    \}" $text [expr {$start + 1}]]
  set type_index [string first "timing_type : $type;" $text $start]
  if {$start < 0 || $type_index < 0 || $type_index > $end} {
    error "no $type group on $pin"
  }
  set first [string last "\n      timing () \{" $text $type_index]
  set last [expr {[string first "\n      \}" $text $type_index] + 7}]
  return [list $first $last]
}

# one value of a table in the rising_edge group of an output, moved by offset ps
proc shift_point {text pin table point offset} {
  lassign [timing_group $text $pin rising_edge] first last
  set table_index [string first "$table (output_load)" $text $first]
  if {$table_index < 0 || $table_index > $last} {
    error "no $table table on $pin"
  }
  regexp -start $table_index -indices {values \("([^"]+)"\)} $text -> range
  set values [split [string range $text {*}$range] ,]
  lset values $point [format %.5f [expr {[lindex $values $point] + $offset}]]
  return [string replace $text {*}$range [join $values ,]]
}

set late [read_text [file join $views lamu_isp_SS_late.lib]]
set early [read_text [file join $views lamu_isp_SS_early.lib]]
regexp {lu_table_template \(output_load\) \{[^\}]*index_1 \("([^"]+)"\)} $late -> loads
set loads [lmap load [split $loads ,] {string trim $load}]

# clock to m_axi_arvalid 20 ps early at the sixth load point of the late model alone, between the
# loads that the port budgets use
set folder [fault_folder $views $work $cases pair_output_load_point lamu_isp_SS_late.lib \
  "m_axi_arvalid setup (rise) at [lindex $loads 5] fF: block"]
write_text [file join $folder lamu_isp_SS_late.lib] [shift_point $late m_axi_arvalid cell_rise 5 -20.0]

# m_axi_arvalid's falling slew 15 ps slow at the second load point of the early model
set folder [fault_folder $views $work $cases pair_output_slew_point lamu_isp_SS_early.lib \
  "m_axi_arvalid hold slew (fall) at [lindex $loads 1] fF: block"]
write_text [file join $folder lamu_isp_SS_early.lib] [shift_point $early m_axi_arvalid fall_transition 1 15.0]

# scan_en's rising setup against clk 20 ps short in the late model
lassign [timing_group $late scan_en setup_rising] first last
set group [string range $late $first $last]
if {![regexp {related_pin : "clk";} $group] || ![regexp {rise_constraint \(scalar\) \{ values \("([^"]+)"\)} $group -> value]} {
  error "the first setup group of scan_en is not against clk"
}
set group [regsub {rise_constraint \(scalar\) \{ values \("[^"]+"\)} $group \
  "rise_constraint (scalar) \{ values (\"[format %.5f [expr {$value - 20.0}]]\")"]
set folder [fault_folder $views $work $cases pair_scan_en_shifted lamu_isp_SS_late.lib \
  "scan_en setup against clk (rise): block"]
write_text [file join $folder lamu_isp_SS_late.lib] [string replace $late $first $last $group]

# both models without scan_en's checks, as a writer that held scan_en by case analysis would write them
set folder [fault_folder $views $work $cases pair_scan_en_missing {lamu_isp_SS_late.lib lamu_isp_SS_early.lib} \
  "the late model carries no setup_rising arc from clk at scan_en"]
foreach name {late early} text [list $late $early] {
  set start [string first "\n    pin (\"scan_en\")" $text]
  set end [string first "\n    \}" $text [expr {$start + 1}]]
  set first [string first "\n      timing () \{" $text $start]
  if {$start < 0 || $first < 0 || $first > $end} {
    error "no timing group on scan_en in the $name model"
  }
  write_text [file join $folder lamu_isp_SS_$name.lib] [string replace $text $first [expr {$end - 1}] ""]
}
