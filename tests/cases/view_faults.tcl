# bad inputs for the read-backs of flow/views: one folder a fault, each a copy of the views with one
# file changed and the message that its check must stop on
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

# a folder that links every view but the changed one, and the message expected from its check
proc fault_folder {views cases name changed expected} {
  set folder [file join $cases $name]
  file delete -force $folder
  file mkdir [file join $folder work]
  foreach path [glob -directory $views -types f *] {
    if {[file tail $path] ne $changed} {
      file link -symbolic [file join $folder [file tail $path]] $path
    }
  }
  foreach path [glob -nocomplain -directory [file join $views work] -types f lamu_isp_view_*.sdc ports_block_*.txt constraints_*.txt] {
    file link -symbolic [file join $folder work [file tail $path]] $path
  }
  write_text [file join $folder expected] $expected\n
  return [file join $folder $changed]
}

# end of the group that opens at the first brace after start
proc group_end {text start} {
  set depth 0
  set index [string first "\{" $text $start]
  while {$index >= 0} {
    set character [string index $text $index]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return $index
      }
    }
    regexp -start [expr {$index + 1}] -indices {[{}]} $text match
    set index [lindex $match 0]
  }
  error "unbalanced group at $start"
}

set abstract [read_text [file join $views lamu_isp.lef]]

# m_axi_araddr[5] moved 2 um west, past m_axi_araddr[4]
regexp -indices {\n  PIN m_axi_araddr\[5\]\n.*?\n  END m_axi_araddr\[5\]\n} $abstract range
set pin [string range $abstract {*}$range]
regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $pin rectangle x0 y0 x1 y1
set moved [format "RECT  %.3f %s %.3f %s ;" [expr {$x0 - 2.0}] $y0 [expr {$x1 - 2.0}] $y1]
set pin [string map [list $rectangle $moved] $pin]
write_text [fault_folder $views $cases abstract_pin_moved lamu_isp.lef "is out of order on the north edge"] \
  [string replace $abstract {*}$range $pin]

# irq written a second time, as an input
regexp {\n  PIN irq\n.*?\n  END irq\n} $abstract pin
set twice [string map {"DIRECTION OUTPUT" "DIRECTION INPUT"} $pin]
write_text [fault_folder $views $cases abstract_pin_twice lamu_isp.lef "pin irq written 2 times"] \
  [string map [list $pin $pin[string range $twice 1 end]] $abstract]

# outline one micron wider than the die
regexp {SIZE (\S+) BY (\S+) ;} $abstract size width height
write_text [fault_folder $views $cases abstract_outline lamu_isp.lef "outline [format %.3f [expr {$width + 1.0}]]"] \
  [string map [list $size "SIZE [format %.3f [expr {$width + 1.0}]] BY $height ;"] $abstract]

# keep-out obstructed on M3
regexp {SIZE (\S+) BY (\S+) ;} $abstract -> width height
set keepout [format "RECT %.3f %.3f %.3f %.3f ;" [expr {$width - 28}] [expr {$height - 22}] $width $height]
set obstructions [string first "\n  OBS\n" $abstract]
set layer [string first "\n    LAYER M3 ;\n" $abstract $obstructions]
write_text [fault_folder $views $cases abstract_keepout_m3 lamu_isp.lef "covers 100.0% of the keep-out on M3"] \
  [string replace $abstract $layer [expr {$layer + 15}] "\n    LAYER M3 ;\n     $keepout\n"]

# keep-out left open on M6
set layer [string first "\n    LAYER M6 ;\n" $abstract $obstructions]
set next [string first "\n    LAYER" $abstract [expr {$layer + 1}]]
set open [format "\n    LAYER M6 ;\n     RECT 0 0 %.3f %s ;\n     RECT %.3f 0 %s %.3f ;" \
  [expr {$width - 28}] $height [expr {$width - 28}] $width [expr {$height - 22}]]
write_text [fault_folder $views $cases abstract_keepout_m6 lamu_isp.lef "leaves 100.0% of the keep-out open on M6"] \
  [string replace $abstract $layer [expr {$next - 1}] $open]

set model [read_text [file join $views lamu_isp_SS.lib]]

# setup of m_axi_arready 20 ps larger
set pin [string first "pin(\"m_axi_arready\")" $model]
set arc [string first "timing_type : setup_rising;" $model $pin]
regexp -start $arc -indices {values\("([^"]+)"\)} $model -> range
set value [string range $model {*}$range]
write_text [fault_folder $views $cases timing_arc_shifted lamu_isp_SS.lib "m_axi_arready setup: "] \
  [string replace $model {*}$range [format %.5f [expr {$value + 20.0}]]]

# clock to m_axi_wdata[0] rising 20 ps earlier
set pin [string first "pin(\"m_axi_wdata\[0\]\")" $model]
set arc [string first "cell_rise" $model $pin]
regexp -start $arc -indices {values\("([^"]+)"\)} $model -> range
set values [lmap value [split [string range $model {*}$range] ,] {format %.5f [expr {$value - 20.0}]}]
write_text [fault_folder $views $cases timing_output_arc_shifted lamu_isp_SS.lib "m_axi_wdata\[0\] setup: "] \
  [string replace $model {*}$range [join $values ,]]

# m_axi_rvalid without its arcs
set pin [string first "pin(\"m_axi_rvalid\")" $model]
set first [string first "timing()" $model $pin]
set last [group_end $model [string first "timing()" $model [expr {$first + 1}]]]
write_text [fault_folder $views $cases timing_arcs_removed lamu_isp_SS.lib "m_axi_rvalid setup: block"] \
  [string replace $model $first $last ""]

# nominal voltage of the typical corner
write_text [fault_folder $views $cases timing_header lamu_isp_SS.lib "has 0.70 where the kit's SS library has 0.63"] \
  [regsub {nom_voltage(\s*):\s*0.63;} $model {nom_voltage\1: 0.70;}]

# an SLVT flip-flop added to the approved list
fault_folder $views $cases cells_edited cells "DFFHQNx1_ASAP7_75t_SL"
set folder [file join $cases cells_edited]
file copy [file join $views cells] [file join $folder cells]
set approved [read_text [file join $folder cells approved_cells.txt]]
write_text [file join $folder cells approved_cells.txt] [join [lsort [concat [split [string trim $approved] \n] DFFHQNx1_ASAP7_75t_SL]] \n]\n

# setup input delay of m_axi_arready 20 ps larger in the handed-over functional constraints
set constraints [read_text [file join $views lamu_isp_func_SS.sdc]]
set pattern {^(set_input_delay )380\.0000( .* -max .*\[get_ports \{m_axi_arready\}\])$}
if {[regsub -line $pattern $constraints {\1400.0000\2} constraints] != 1} {
  error "no setup input delay of m_axi_arready in lamu_isp_func_SS.sdc"
}
write_text [fault_folder $views $cases constraints_delay lamu_isp_func_SS.sdc "func SS m_axi_arready/max is "] $constraints
