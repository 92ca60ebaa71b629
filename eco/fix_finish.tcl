source flow/load.tcl
set ::clock_tree_built 1
set out $::env(FIX_OUT)
read_corners
read_db $out/antenna.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set summary [open $out/reports/fix.txt a]

# CELLS
# The fix adds, removes, moves and resizes nothing, so the start's cell list, fill included, must stand unchanged.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FIX_START)/final.odb
set start_block [[$start_db getChip] getBlock]
set differences 0
foreach inst [$start_block getInsts] {
  set now [$block findInst [$inst getName]]
  if {$now eq "NULL" || [[$now getMaster] getName] ne [[$inst getMaster] getName] ||
      [$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]} {
    incr differences
  }
}
set added [expr {[llength [$block getInsts]] - [llength [$start_block getInsts]]}]
puts $summary "cells: $differences changed or missing, $added added against the start"
if {$differences || $added} {
  utl::error FLW 811 "the fix changed $differences cells and added $added"
}

# WIRE LENGTH BY LAYER
set lengths [dict create]
set segments [open $out/fix_wires.txt w]
foreach name [split [string trim [exec cat $out/fix_nets.txt]] \n] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set last ""
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {$last ne "" && [lindex $last 0] eq $layer} {
        set length [expr {abs([lindex $point 0] - [lindex $last 1]) + abs([lindex $point 1] - [lindex $last 2])}]
        dict incr lengths $layer $length
        puts $segments "$name $layer [lrange $last 1 2] [lrange $point 0 1]"
      }
      set last [list $layer {*}[lrange $point 0 1]]
    }
    if {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set last ""
    }
  }
}
close $segments
set dbu [$block getDbUnitsPerMicron]
dict for {layer length} $lengths {
  puts $summary [format "fix nets' wire on %s: %.1f um" $layer [expr {$length / double($dbu)}]]
}

# VIEWS AND EXTRACTION
# As the rounds finish: the DEF, the netlist without fill, and one SPEF a corner with the extracted RC scaled by 12%.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $out/final.odb
write_layout_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/final_slow.spef
adjust_rc -res_factor 0.88 -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/final_fast.spef
close $summary
