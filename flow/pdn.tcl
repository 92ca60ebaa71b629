source flow/load.tcl
source flow/settings.tcl
read_stage scan

# SUPPLY NETS
# The SRAMs' array and periphery supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails follow the rows, which stop at the notch. TopMetal1 straps run over the whole L and are the block's
# supply pins. Metal5 stays free for signals over the standard cells, where its straps would only parallel the rails.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 straps cross each SRAM's upright Metal4 supply pins and rise to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# NOTCH
# pdngen runs the TopMetal1 straps over the whole core rectangle. Straps over the notch or its halo are cut back to
# the halo's south edge, which keeps them 3.78 um from the notch against the 1.64 um that TopMetal1 spacing asks, and
# the supply pins are then drawn on what remains.
set block [ord::get_db_block]
set notch ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set notch [$blockage getBBox]
  }
}
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {[$notch xMin] - round($notch_halo_x * $dbu)}]
set halo_y [expr {[$notch yMin] - round($notch_halo_y * $dbu)}]
set top [[ord::get_db_tech] findLayer TopMetal1]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top} continue
      if {[$box xMax] > $halo_x && [$box yMax] > $halo_y} {
        if {[$box xMin] < $halo_x} {
          utl::error FLW 301 "A TopMetal1 strap straddles the notch halo's west edge."
        }
        set kept [list [$box xMin] [$box yMin] [$box xMax] $halo_y]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $top {*}$kept STRIPE
        lappend straps $kept
      } else {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSpecial
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set pin [odb::dbBPin_create $bterm]
  foreach strap $straps {
    odb::dbBox_create $pin $top {*}$strap
  }
  $pin setPlacementStatus FIRM
}

write_stage pdn
