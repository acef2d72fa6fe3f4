# Rows are cut back from the hard placement blockage of the keep-out, so that no tap or endcap
# lands inside it.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]} continue
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set left_sites [expr {([$box xMin] - $x) / $site_width}]
    set right_start [expr {$x + (([$box xMax] - $x + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {([$row_box xMax] - $right_start) / $site_width}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left_sites $site_width
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

# Taps every 25 um as in the kit. Macros sit flush with the core or at least 14 um apart, so
# every row segment beside them is long enough to take taps.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2
