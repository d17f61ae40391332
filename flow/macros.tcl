set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($micron)}]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_x1 [expr {[$core xMax] / double($micron)}]
set core_y1 [expr {[$core yMax] / double($micron)}]

# macros by role
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {set\\?\[([01])\\?\]\.bank\\?\[([0-5])\\?\]\.u_sram} $name -> set bank]} {
    dict set banks $set,$bank $name
  } elseif {[string match *u_fetcher.u_halo_cache* $name]} {
    set halo_cache $name
  } elseif {[string match *u_merger.u_writeback_buffer* $name]} {
    set writeback_buffer $name
  } else {
    utl::error FLW 20 "macros: no place planned for $name"
  }
}
if {[dict size $banks] != 12 || ![info exists halo_cache] || ![info exists writeback_buffer]} {
  utl::error FLW 21 "macros: expected twelve banks, the halo cache and the write-back buffer"
}

# x on the site grid, y on the common grid of rows and M4 tracks
proc snap_x {x core_x0 {rounding round}} {
  set site_width 0.054
  set sites [tcl::mathfunc::$rounding [expr {($x - $core_x0) / $site_width}]]
  return [expr {$core_x0 + $sites * $site_width}]
}
proc snap_y {y} {
  return [expr {round($y / 2.16) * 2.16}]
}

proc place {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
}

# tile buffer, two rows of three bank pairs with the band between them
set bank_width 16.72
set bank_height 21.6
set channel $::env(MACRO_CHANNEL)
set band_height [expr {0.36 * ($core_y1 - $core_y0)}]
set lower_y [snap_y $core_y0]
set upper_y [snap_y [expr {$core_y0 + $bank_height + $band_height}]]
foreach {row_y first_bank} [list $upper_y 0 $lower_y 3] {
  set ping_x $core_x0
  for {set pair 0} {$pair < 3} {incr pair} {
    set bank [expr {$first_bank + $pair}]
    set pong_x [snap_x [expr {$ping_x + $bank_width + $channel}] $core_x0 ceil]
    place [dict get $banks 0,$bank] $ping_x $row_y MY
    place [dict get $banks 1,$bank] $pong_x $row_y R0
    set ping_x [snap_x [expr {$pong_x + $bank_width}] $core_x0 ceil]
  }
}

# halo cache on the upper row between the first two pairs, clear of both channels
# Its lowest pin lies 0.048 um above its bottom edge, and a wire to it must keep the wide-metal
# spacing of 0.072 um from the obstruction of the bank below, so the two edges stay apart.
set macro_gap $::env(MACRO_GAP)
set pair_width [expr {2 * $bank_width + $channel}]
set cache_y [expr {ceil(($upper_y + $bank_height + $macro_gap) / 2.16 - 1e-6) * 2.16}]
place $halo_cache [snap_x [expr {$core_x0 + $pair_width - $bank_width / 2}] $core_x0] $cache_y R0

# write-back buffer against the east edge, pins facing the merger
set writeback_x [snap_x [expr {$core_x1 - $bank_width}] $core_x0 floor]
place $writeback_buffer $writeback_x $lower_y R0
