source flow/load.tcl
source flow/settings.tcl
set ::clock_tree_built 1
read_stage route

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set summary [open $reports/eco_summary.txt w]
proc record_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "%-12s %s corner: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    puts $::summary $line
    utl::info FLW 601 $line
  }
  flush $::summary
}

# EXTRACTED PARASITICS
# The repair works on the routed wires, extracted as the finishing stage extracts them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $::env(FLOW_BUILD)/eco_slow.spef
adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
write_spef $::env(FLOW_BUILD)/eco_fast.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/eco_$corner.spef
}
record_slack routed

# SNAPSHOT
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# REPAIR
# Setup is repaired in the functional case and hold with the test controls free, so that shift paths are covered.
# Margins are small, since the parasitics are the routed ones.
repair_design -slew_margin 40 -cap_margin 20

# A weak gate that drives a detoured wire, such as the arbiter's grant into the mouth of a channel (180 fF and 2.7 ns
# on an o21ai_1), is left for the resizer when it finds no buffer tree. Its far loads get buffers of their own,
# one for each group within 100 um, and a driver with no far load gets one buffer for all its loads.
proc split_loads {driver} {
  set net [$driver getNet]
  lassign [[$driver getInst] getLocation] x0 y0
  set near {}
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [[$iterm getInst] getLocation] x y
    set load [list $x $y [get_pins [$iterm getName /]]]
    if {abs($x - $x0) + abs($y - $y0) > 80 * $::dbu} {
      lappend far $load
    } else {
      lappend near $load
    }
  }
  if {![llength $far]} {
    set far $near
  }
  set far [lsort -integer -index 0 $far]
  set count 0
  while {[llength $far]} {
    lassign [lindex $far 0] xa ya
    set group {}
    set rest {}
    foreach load $far {
      lassign $load x y
      if {abs($x - $xa) + abs($y - $ya) <= 100 * $::dbu} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set far $rest
    set x 0.0
    set y 0.0
    foreach load $group {
      set x [expr {$x + [lindex $load 0] / double($::dbu) / [llength $group]}]
      set y [expr {$y + [lindex $load 1] / double($::dbu) / [llength $group]}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $group {lindex $load 2}] -location [list $x $y] \
      -buffer_name eco_split_$::split -net_name eco_split_net_$::split
    incr ::split
    incr count
  }
  return $count
}
set dbu [$block getDbUnitsPerMicron]
set split 0
set drivers [dict create]
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set text [utl::redirectStringEnd]
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} continue
  set driver [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
  if {$driver ne "NULL"} {
    dict set drivers [$driver getName /] $driver
  }
}
dict for {name driver} $drivers {
  split_loads $driver
}
utl::info FLW 608 "[dict size $drivers] drivers over the slew or capacitance limit after repair, $split buffers added."

repair_timing -setup -setup_margin 0.03 -skip_last_gasp
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.03
read_sdc $::env(FUNC_SDC)

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    incr changed
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
check_placement
global_connect
set line [format "repair: %d cells new or resized, %d cells in all" $changed [llength [$block getInsts]]]
puts $summary $line
utl::info FLW 602 $line

# ROUTING AGAIN
# The detailed router cannot work incrementally on this database. Reading back its own wires, it finds diagonal
# jogs at the off-grid SRAM pins and ports (DRT-1010), and after a global route that starts from the routed
# wires it broke connectivity on 1,469 nets and left over 500,000 markers. Every signal wire is therefore removed
# and the design is routed again on the repaired netlist, with the routing stage's layers and adjustments.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
pin_access
set failed [catch {global_route -congestion_iterations 50 -congestion_report_file $reports/eco_congestion.rpt} message]
if {$failed} {
  utl::error FLW 609 "Global route after the repair ends with overflow, see $reports/eco_congestion.rpt: $message"
}
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement
global_connect

set route_args [list -droute_end_iter 30 -verbose 1 -output_drc $reports/eco_drc.rpt]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas -report_file $reports/eco_antennas.txt] > 0 && $rounds < 2} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  check_placement
  global_connect
  detailed_route {*}$route_args
  incr rounds
}

set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/eco_drc.rpt]]
}
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
set line "detailed route: $markers DRC markers, $antennas antenna violations"
puts $summary $line
utl::info FLW 603 $line
if {$markers > 0} {
  write_db $::env(FLOW_BUILD)/eco_failed.odb
  utl::error FLW 604 "Routing after the repair did not converge: $markers markers left, see $reports/eco_drc.rpt."
}

write_stage eco


# SLACK AFTER THE ECO
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $::env(FLOW_BUILD)/eco_slow.spef
adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
write_spef $::env(FLOW_BUILD)/eco_fast.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/eco_$corner.spef
}
record_slack repaired
close $summary
