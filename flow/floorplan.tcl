source flow/load.tcl
source flow/settings.tcl

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_corners
read_verilog $::env(SYNTH_NETLIST)
link_design forssa_cce
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# TIES AND BUFFERS
# Synthesis leaves one tie of each kind for about 10,000 constant pins. A tie for every pin would add about 75,000 um2
# and crowd the SRAM pin bands, so neighbouring pins share one. This comes before the buffers go, since some buffers
# are driven by a tie.
share_ties sg13g2_tielo
share_ties sg13g2_tiehi

# Synthesis leaves a buffer on about every other net. Repair puts back only those that timing needs.
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# OUTLINE
# The outline was frozen at RTL freeze: the 2:1 L sized in the specification (Floorplan) from the first routed pass,
# with a = 1663.20 um. A netlist that no longer fits it stops here, so the die never moves with the cell area.
set core_x0 30.24
set core_y0 15.12
set core_x1 3356.64
set core_y1 1678.32
set die_x1 3386.88
set die_y1 1693.44
set notch_x 1693.44
set notch_y 846.72

set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set a [expr {$core_y1 - $core_y0}]
set l_core [expr {1.5 * $a * $a}]
set l_area [expr {((1.0 + $tree_and_repair) * $cell_area + $macro_area) / $utilization}]
if {$l_area > $l_core} {
  error [format "netlist needs %.0f um2 of L core at %.0f%%, the frozen outline has %.0f um2" \
    $l_area [expr {100 * $utilization}] $l_core]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# NOTCH AND HALO
# The notch is the detector front end's. Rows stop short of it by a halo on both its edges (the specification,
# Floorplan): rows that reach above its south edge less the halo end at its west edge less the halo, so no cell,
# well or implant of the block comes nearer the notch than the halo, and no row's rails are cut by a notch edge.
# Its hard placement blockage and routing obstructions cover the notch itself and reach the die edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
set row_end_dbu [expr {round(($notch_x - $notch_halo_x) * $dbu)}]
set row_top_dbu [expr {round(($notch_y - $notch_halo_y) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_top_dbu} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set span [expr {$row_end_dbu - [lindex $origin 0]}]
  if {$span % [$site getWidth]} {
    utl::error FLW 110 "The notch halo does not end on the site grid."
  }
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL [expr {$span / [$site getWidth]}] [$site getWidth]
}

set die_x1_dbu [expr {round($die_x1 * $dbu)}]
set die_y1_dbu [expr {round($die_y1 * $dbu)}]
odb::dbBlockage_create $block $notch_x_dbu $notch_y_dbu $die_x1_dbu $die_y1_dbu
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    $notch_x_dbu $notch_y_dbu $die_x1_dbu $die_y1_dbu
}

# TRACKS
# Every signal layer follows the site width across and the cell's pin grid upward.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# REPORT
set report [open $::env(FLOW_BUILD)/reports/floorplan.txt w]
puts $report [format "standard cells         %12.0f um2 (shared ties, without synthesis buffers)" $cell_area]
puts $report [format "tree and repair        %12.0f um2 (%.0f%% of the cells)" [expr {$tree_and_repair * $cell_area}] [expr {100 * $tree_and_repair}]]
puts $report [format "macros                 %12.0f um2" $macro_area]
puts $report [format "L core needed at %.0f%%  %12.0f um2" [expr {100 * $utilization}] $l_area]
puts $report [format "core                   %.2f x %.2f um at (%.2f, %.2f)" [expr {$core_x1 - $core_x0}] $a $core_x0 $core_y0]
puts $report [format "die                    %.2f x %.2f um" $die_x1 $die_y1]
puts $report [format "notch                  x from %.2f, y from %.2f um" $notch_x $notch_y]
puts $report [format "notch halo             %.2f um on the west edge, %.2f um on the south edge" $notch_halo_x $notch_halo_y]
puts $report [format "L core area            %12.0f um2" $l_core]
puts $report [format "planned utilization    %12.1f %% (cells before tree and repair, and macros, over the L)" [expr {100 * ($cell_area + $macro_area) / $l_core}]]
close $report

write_stage floorplan
