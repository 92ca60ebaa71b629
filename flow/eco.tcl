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
# The repair works on the routed wires, extracted as the finishing stage extracts them by flow/eco_extract.tcl in a
# session of its own. extract_parasitics rewrites every wire of the database as one ordered path and drops the
# router's minimum-area patches, and the detailed router then read the kept wires back with about 30,000 markers
# and misread the turns at points with an extension (DRT-1010), which once made this stage route every net again.
# Placement estimates first, so that the nets that the repair changes are estimated from their placement; the
# SPEF then stands for every other net.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/eco_$corner.spef
}
record_slack routed

# GLOBAL ROUTES KEPT
# The global router follows the edits from here on, so that only the nets that the repair changes get new
# guides. Every other net keeps the guides of the routing stage, and with them its detours and its parasitics.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# SNAPSHOT
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
}
# Pins of every net, so that a net whose pins change without a new or resized cell on it (a removed buffer's
# loads joined to its input net) is routed again too.
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {$iterm getName /}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set net_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_before [$net getName] [net_pins $net]
  }
}

# REPAIR
# Setup is repaired in the functional case and hold with the test controls free, so that shift paths are covered.
# Drivers over a slew or capacitance limit on the routed wires. The repair below re-estimates every net that it
# touches from the placement, which can hide a detour: wr_data[49] of the row writer read 339 fF of routed wire
# and 144 fF estimated once a load had been resized, and sign-off then found 355 fF against 300.
proc limit_drivers {} {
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
  return $drivers
}
set routed_drivers [dict keys [limit_drivers]]
utl::info FLW 615 "[llength $routed_drivers] drivers over the slew or capacitance limit on the routed wires."
repair_design -slew_margin 40 -cap_margin 20

# A weak gate that drives a detoured wire, such as the arbiter's grant into the mouth of a channel (180 fF and 2.7 ns
# on an o21ai_1), is left for the resizer when it finds no buffer tree. Its far loads get buffers of their own,
# one for each group within 100 um, and a driver with no far load gets one buffer for all its loads. The buffers
# stand at the driver and drive the long wire: placed at the far loads, one left an o21ai_1 driving 300 um to a
# channel-mouth buffer at 2.595 ns (sign-off's limit 2.507 ns).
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
    set x [expr {$x0 / double($::dbu)}]
    set y [expr {$y0 / double($::dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $group {lindex $load 2}] -location [list $x $y] \
      -buffer_name eco_split_$::split -net_name eco_split_net_$::split
    incr ::split
    incr count
  }
  return $count
}
set dbu [$block getDbUnitsPerMicron]
set split 0
set drivers [limit_drivers]
# A driver that was over a limit on the routed wires, and still drives far loads itself, is split as well.
set routed_split 0
foreach name $routed_drivers {
  if {[dict exists $drivers $name]} continue
  set driver [$block findITerm $name]
  if {$driver eq "NULL" || [$driver getNet] eq "NULL"} continue
  lassign [[$driver getInst] getLocation] x0 y0
  foreach iterm [[$driver getNet] getITerms] {
    if {$iterm eq $driver} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $x0) + abs($y - $y0) > 80 * $dbu} {
      dict set drivers $name $driver
      incr routed_split
      break
    }
  }
}
dict for {name driver} $drivers {
  split_loads $driver
}
utl::info FLW 608 "[expr {[dict size $drivers] - $routed_split}] drivers over the slew or capacitance limit after repair and $routed_split more on the routed wires, $split buffers added."

# SRAM CLOCK LEADS
# The plan has each SRAM clock pin lead the mean clk register by 0.5 to 0.8 ns at the slow corner. On the routed
# pass four SRAMs of beamlet 1 led by 0.82 to 0.87 ns, and with the spare flops on the tree two of beamlet 0 led by
# 0.42 and 0.49 ns on the final database. An SRAM that leads by more than sram_lead_ns gets a buffer on its own
# clock pin, while its outputs keep sram_out_ns of setup slack, and one that leads by less than sram_late_ns is fed
# from higher up the tree; two rounds at most.
set sram_lead_ns 0.77
set sram_late_ns 0.55
set sram_out_ns 0.3
proc clock_arrival {pin corner} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 1] ne $corner || ![string match "*(clock prop)*" $tag]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $paths finish
  return $arrival
}
# An SRAM that leads by less than sram_late_ns has the far buffer of its clock branch moved up the tree by one
# level: its input leaves the tree net that feeds it for the net that feeds that net's driver, which arrives one
# buffer earlier, once. The parent net must keep to the fanout limit of 8.
set sram_moved [dict create]
proc sram_earlier {pin lead} {
  if {[dict exists $::sram_moved [get_full_name $pin]]} {
    return 0
  }
  dict set ::sram_moved [get_full_name $pin] 1
  set branch [sta::sta_to_db_pin $pin]
  for {set level 0} {$level < 2} {incr level} {
    set driver [[$branch getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set branch [[$driver getInst] findITerm A]
  }
  set tree [[$branch getNet] getFirstOutput]
  if {$tree eq "NULL" || ![string match sg13g2_buf_* [[[$tree getInst] getMaster] getName]]} {
    return 0
  }
  set parent [[[$tree getInst] findITerm A] getNet]
  if {[llength [$parent getITerms]] >= 9 || [llength [$parent getBTerms]]} {
    utl::info FLW 616 [format "SRAM %s leads by %.3f ns, but the tree net above its branch is full: left." \
      [get_full_name [$pin instance]] $lead]
    return 0
  }
  set old [[$branch getNet] getName]
  $branch disconnect
  $branch connect $parent
  incr ::sram_fed
  utl::info FLW 617 [format "SRAM %s led by %.3f ns: branch %s moved from %s to %s." [get_full_name [$pin instance]] \
    $lead [[$branch getInst] getName] $old [$parent getName]]
  return 1
}
proc sram_leads {} {
  sta::worst_slack_cmd max
  set arrivals {}
  set srams {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [clock_arrival $pin slow]
    if {$arrival eq ""} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend srams $pin $arrival
    } else {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set count 0
  foreach {pin arrival} $srams {
    set lead [expr {$mean - $arrival}]
    if {$lead < $::sram_late_ns} {
      incr count [sram_earlier $pin $lead]
      continue
    }
    if {$lead <= $::sram_lead_ns} continue
    set out_slack INF
    foreach out [get_pins -of_objects [$pin instance]] {
      if {[get_property $out direction] ne "output"} continue
      set slack [get_property $out slack_max]
      if {[string is double -strict $slack] && ($out_slack eq "INF" || $slack < $out_slack)} {
        set out_slack $slack
      }
    }
    if {$out_slack ne "INF" && $out_slack < $::sram_out_ns} {
      utl::info FLW 612 [format "SRAM %s leads by %.3f ns, but its outputs keep only %.3f ns: left." \
        [get_full_name [$pin instance]] $lead $out_slack]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin] \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name eco_sram_clock_$::sram_clock -net_name eco_sram_clock_net_$::sram_clock
    [$iterm getNet] setSigType CLOCK
    utl::info FLW 613 [format "SRAM %s led by %.3f ns: clock pin behind eco_sram_clock_%d." \
      [get_full_name [$pin instance]] $lead $::sram_clock]
    incr ::sram_clock
    incr count
  }
  return $count
}
set sram_clock 0
set sram_fed 0
foreach round {1 2} {
  if {![sram_leads]} break
}
set line "SRAM clock leads: $sram_clock buffers on SRAM clock pins, $sram_fed branches fed from higher up"
puts $summary $line

# USEFUL SKEW
# On the routed pass the registers that miss setup sit on clock leaves that arrive up to 0.3 ns before their
# launching registers' leaves, while the paths that they launch themselves keep over 2 ns and their data pins
# over 0.25 ns of hold. Such a register's clock pin is moved behind a buffer of its own on its leaf, which delays
# its capture edge by the buffer. A register whose setup slack is under skew_slack_ns qualifies only while every
# path that it launches keeps skew_launch_ns of setup slack and each of its data pins skew_hold_ns of hold slack;
# registers on one leaf share the buffer. Two rounds at most. The margins above zero (here and in the setup
# repair) cover the detailed routes of the touched nets, which the repair sees as placement estimates: with
# 0.03 and 0.05 ns the repair read +0.054 ns and the routed result -0.011 ns.
set skew_slack_ns 0.10
set skew_launch_ns 1.0
set skew_hold_ns 0.15
set skew 0
proc useful_skew {} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::skew_slack_ns] {
    lappend endpoints [get_property $path endpoint]
  }
  set groups [dict create]
  foreach endpoint $endpoints {
    set iterm [sta::sta_to_db_pin $endpoint]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set pins [dict create]
    foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
      dict set pins [get_property $pin lib_pin_name] $pin
    }
    if {![dict exists $pins CLK] || ![dict exists $pins Q]} continue
    set slack [get_property [dict get $pins Q] slack_max]
    if {![string is double -strict $slack] || $slack < $::skew_launch_ns} continue
    set hold_ok 1
    dict for {port pin} $pins {
      if {$port eq "CLK" || [get_property $pin direction] ne "input"} continue
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $::skew_hold_ns} {
        set hold_ok 0
      }
    }
    if {!$hold_ok} continue
    set clock_net [[sta::sta_to_db_pin [dict get $pins CLK]] getNet]
    if {$clock_net eq "NULL"} continue
    set clock_net [$clock_net getName]
    dict set groups $clock_net [$inst getName] [list $inst [dict get $pins CLK]]
  }
  dict for {net members} $groups {
    set x 0.0
    set y 0.0
    set clock_pins {}
    dict for {name member} $members {
      lassign $member inst clock_pin
      lassign [$inst getLocation] xi yi
      set x [expr {$x + $xi / double($::dbu) / [dict size $members]}]
      set y [expr {$y + $yi / double($::dbu) / [dict size $members]}]
      lappend clock_pins $clock_pin
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $clock_pins -location [list $x $y] \
      -buffer_name eco_skew_$::skew -net_name eco_skew_net_$::skew
    [[sta::sta_to_db_pin [lindex $clock_pins 0]] getNet] setSigType CLOCK
    incr ::skew
  }
  return [dict size $groups]
}
foreach round {1 2} {
  set leaves [useful_skew]
  utl::info FLW 610 "Useful skew, round $round: $leaves groups of clock pins delayed by a buffer."
  if {!$leaves} break
}
set line "useful skew: $skew buffers on clock leaves"
puts $summary $line
utl::info FLW 614 $line

repair_timing -setup -setup_margin 0.10
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05
read_sdc $::env(FUNC_SDC)
record_slack repaired

proc note {text} {
  puts $::summary $text
  flush $::summary
  utl::info FLW 701 $text
}

# LEGALIZATION
# Only new and resized cells move, with the clock wires' shapes blocked as in the ECO rounds, since the held clock
# wires are never moved by the router (flow/held_wires.tcl).
set shapes_file $::env(FLOW_BUILD)/clock_shapes.txt
exec openroad -python -no_init -no_splash eco/clock_shapes.py $::env(FLOW_BUILD)/route.odb $shapes_file \
  >& $reports/clock_shapes.log
source flow/held_wires.tcl
lassign [legalize_beside_held $before $shapes_file] changed under
note "placement: clock Metal1 jogs kept free, $under clock Metal2 shapes over new or resized cells blocked"

# TOUCHED NETS
# Nets of every new, resized or moved cell, and every net whose pins changed, lose their wires. Every other net
# keeps its wires from the routing stage.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [lindex [dict get $before $name] 2] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set pins_changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
    dict set touched $name $net
    incr pins_changed
  }
}
set clock_touched {}
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK" && [dict exists $net_before $name]} {
    lappend clock_touched $name
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
check_placement
global_connect
note [format "repair: %d cells new or resized, %d cells in all" $changed [llength [$block getInsts]]]
note "touched: [dict size $touched] nets lose their wires, $pins_changed of them only by changed pins, [llength $clock_touched] clock nets among them"
note "touched clock nets: [lsort $clock_touched]"

# GLOBAL ROUTE OF TOUCHED NETS
set failed [catch {global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt} message]
if {$failed} {
  utl::error FLW 609 "Global route of the [dict size $touched] touched nets ends with overflow: $message"
}
set file [open $::env(FLOW_BUILD)/eco_touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# DETAILED ROUTE OF TOUCHED NETS
# Every other net keeps its wires. The clock nets that the repair left alone are held as in the ECO rounds.
set free [dict create]
foreach name [dict keys $touched] {
  dict set free $name 1
}
set route_args [list -droute_end_iter 30 -verbose 1 -output_drc $reports/eco_drc.rpt]
hold_wires [list $shapes_file] $free
detailed_route {*}$route_args
release_wires

set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/eco_drc.rpt]]
}
note "detailed route: $markers DRC markers"
if {$markers > 0} {
  write_db $::env(FLOW_BUILD)/eco_failed.odb
  utl::error FLW 604 "Routing after the repair did not converge: $markers markers left, see $reports/eco_drc.rpt."
}
write_stage eco_routed
close $summary
