read_db $::env(FLOW_RESULTS)/3_place.odb
set block [ord::get_db_block]

# halo cache lowered onto the top edge of the bank below it, as placed before the macro gap
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_halo_cache* [$inst getName]]} {
    set cache $inst
  }
}
set cache_box [$cache getBBox]
set top 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {$inst ne $cache && [[$inst getMaster] isBlock] && [$box yMax] <= [$cache_box yMin] &&
      [$box xMax] > [$cache_box xMin] && [$box xMin] < [$cache_box xMax]} {
    set top [expr {max($top, [$box yMax])}]
  }
}
$cache setPlacementStatus PLACED
$cache setLocation [$cache_box xMin] $top
$cache setPlacementStatus FIRM
write_db $::env(STACKED_DB)
