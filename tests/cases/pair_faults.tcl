# bad inputs for the read-back of the timing pair: one folder a fault, each a copy of the views with
# one model changed and the message that the read-back must stop on
lassign $argv views cases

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

# a folder that links every view but the changed one, and the message expected from the read-back
proc fault_folder {views cases name changed expected} {
  set folder [file join $cases $name]
  file delete -force $folder
  file mkdir [file join $folder work]
  foreach path [glob -directory $views -types f *] {
    if {[file tail $path] ne $changed} {
      file link -symbolic [file join $folder [file tail $path]] $path
    }
  }
  foreach path [glob -directory [file join $views work] -types f lamu_isp_pair_*.sdc pair_block_*.txt] {
    file link -symbolic [file join $folder work [file tail $path]] $path
  }
  write_text [file join $folder expected] $expected\n
  return [file join $folder $changed]
}

# a timing group of a pin outside a bus, from the newline before it to its closing brace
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

set late [read_text [file join $views lamu_isp_SS_late.lib]]
set early [read_text [file join $views lamu_isp_SS_early.lib]]

# m_axi_arready without its hold group in the late model, which the SoC reads first
lassign [timing_group $late m_axi_arready hold_rising] first last
write_text [fault_folder $views $cases pair_hold_missing lamu_isp_SS_late.lib \
  "m_axi_arready hold: 2 timed edges in the block, 0 through the pair"] \
  [string replace $late $first $last ""]

# clock to irq derated by the block's early 0.95 in the early model, so the SoC derates it twice
lassign [timing_group $early irq rising_edge] first last
set group [string range $early $first $last]
set derated ""
set position 0
foreach {match values} [regexp -all -inline -indices {values \("([^"]+)"\)} $group] {
  append derated [string range $group $position [expr {[lindex $values 0] - 1}]]
  append derated [join [lmap value [split [string range $group {*}$values] ,] {format %.5f [expr {$value * 0.95}]}] ,]
  set position [expr {[lindex $values 1] + 1}]
}
append derated [string range $group $position end]
write_text [fault_folder $views $cases pair_output_derated_twice lamu_isp_SS_early.lib "irq hold (rise): block"] \
  [string replace $early $first $last $derated]

# m_axi_arready setup in the late model as the release 1.1 model writes it, without the block's derate
set single [read_text [file join $views lamu_isp_SS.lib]]
set start [string first "pin(\"m_axi_arready\")" $single]
set type_index [string first "timing_type : setup_rising;" $single $start]
regexp -start $type_index {rise_constraint\(scalar\) \{\s*values\("([^"]+)"\)} $single -> rise
regexp -start $type_index {fall_constraint\(scalar\) \{\s*values\("([^"]+)"\)} $single -> fall
lassign [timing_group $late m_axi_arready setup_rising] first last
set group [string range $late $first $last]
set group [regsub {rise_constraint \(scalar\) \{ values \("[^"]+"\)} $group "rise_constraint (scalar) \{ values (\"$rise\")"]
set group [regsub {fall_constraint \(scalar\) \{ values \("[^"]+"\)} $group "fall_constraint (scalar) \{ values (\"$fall\")"]
write_text [fault_folder $views $cases pair_check_underated lamu_isp_SS_late.lib "m_axi_arready setup (rise): block"] \
  [string replace $late $first $last $group]
