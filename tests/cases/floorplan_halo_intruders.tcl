# Planted into the placed database before the floorplan check reads it: release 1.0's row ends, one row of the
# northwest arm running on to the notch's west edge, and one standard cell moved into the halo under the notch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_x_dbu [expr {round(1693.44 * $dbu)}]
set planted_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > round(1000.0 * $dbu)} {
    set planted_row $row
    break
  }
}
set name [$planted_row getName]
set site [$planted_row getSite]
set origin [$planted_row getOrigin]
set orient [$planted_row getOrient]
odb::dbRow_destroy $planted_row
odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL \
  [expr {($notch_x_dbu - [lindex $origin 0]) / [$site getWidth]}] [$site getWidth]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_buf_1" && ![$inst isFixed]} {
    $inst setLocation [expr {round(2000.0 * $dbu)}] [expr {round(844.83 * $dbu) - [[$inst getMaster] getHeight] / 2}]
    puts "planted: row $name to x = 1693.44 um, cell [$inst getName] at (2000.0, 843) um"
    break
  }
}
