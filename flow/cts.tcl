source flow/load.tcl
source flow/settings.tcl
read_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, balanced to the registers. They are taken off
# the clock here and hung on the register tree afterwards, at a point that clocks them early.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# CLOCK TREES
# Leaves drive at most 8 sinks, the Liberty fanout limit, and the trunk is buffered every 200 um. The builder
# treats the clock gates as macros. Their clusters are kept to pairs within 100 um, since the default groups of
# four spanned 1.5 mm and spread the gated registers over 0.6 ns.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 2 -macro_clustering_max_diameter 100 \
  -distance_between_buffers 200 -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK FANOUT
# The builder gives the first buffer of each gated branch up to 16 leaves, over the Liberty limit of 8. Such a net
# gets one more level of buffers, each taking at most 8 loads that lie next to each other.
set split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads [list {*}[[$iterm getInst] getLocation] [get_pins [$iterm getName /]]]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set x 0.0
    set y 0.0
    foreach load $group {
      set x [expr {$x + [lindex $load 0] / double($dbu) / [llength $group]}]
      set y [expr {$y + [lindex $load 1] / double($dbu) / [llength $group]}]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $group {lindex $load 2}] -location [list $x $y] \
      -buffer_name clkbuf_split_$split -net_name clk_split_$split
    incr split
  }
}
utl::info FLW 403 "$split buffers split clock nets over the fanout limit."

# FAR SINKS
# The builder hangs some read registers in the channels straight on a trunk net above the SRAM, whose wire then
# runs round the macro and gave 471 ps of clock slew at the typical corner. Registers more than 100 um from their
# clock driver get a leaf buffer of their own, shared by neighbours within 60 um.
set far_limit [expr {100 * $dbu}]
set near_limit [expr {60 * $dbu}]
set leaves 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far [list $x $y [get_pins [$iterm getName /]] $iterm]
    }
  }
  set far [lsort -integer -index 0 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] x0 y0
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink x y
      if {[llength $group] < 8 && abs($x - $x0) + abs($y - $y0) <= $near_limit} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set x 0.0
    set y 0.0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 0] / double($dbu) / [llength $group]}]
      set y [expr {$y + [lindex $sink 1] / double($dbu) / [llength $group]}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap sink $group {lindex $sink 2}] -location [list $x $y] \
      -buffer_name clkbuf_far_$leaves -net_name clk_far_$leaves
    [[lindex $group 0 3] getNet] setSigType CLOCK
    incr leaves
  }
}
utl::info FLW 404 "$leaves leaf buffers for registers far from their clock driver."
estimate_parasitics -placement

# Latest rising clock arrival at a pin, in ns, at one corner.
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $corner || ![string match "*(clock prop)*" [$path tag]]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $paths finish
  return $arrival
}

# Mean latest arrival over the registers of a clock, in ns, at one corner.
proc register_mean {clock corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# EARLY SRAM CLOCK
# Every SRAM is clocked 0.5 to 0.8 ns ahead of the mean register at the slow corner, so that the read register at
# the macro has time for its wire after the 5.22-ns clock to output. Each pin gets a branch of two buffers, one at
# the tree buffer whose arrival and distance fit best and one at the pin, so that the long wire between them loads
# neither the tree nor the pin. Gated branches are never used.
set early_target 0.65
set early_min 0.50
set early_max 0.80
set mean_slow [register_mean clk slow]
set target [expr {$mean_slow - $early_target}]

set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    set next [$output getNet]
    # Dummy loads of the tree builder drive nothing.
    if {$next eq "NULL"} continue
    lappend nets $next
    set arrival [clock_arrival [get_pins [$output getName /]] slow]
    lappend taps [list $next $arrival {*}[$inst getLocation]]
  }
}
utl::info FLW 401 [format "clk register mean %.3f ns at slow, %d tree nets, SRAM target %.3f ns" \
  $mean_slow [llength $taps] $target]

set index 0
foreach sram_pin $sram_clock_pins {
  set pin_box [$sram_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival x y
    if {[llength [$net getITerms]] > 8} continue
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    # Two buffers of about 0.12 ns each, and 0.25 ns per mm of wire.
    set estimate [expr {$arrival + 0.25 + 0.25e-3 * $distance}]
    lappend ranked [list [expr {abs($estimate - $target) + 0.2e-3 * $distance}] $net $x $y]
  }
  set ranked [lsort -real -index 0 $ranked]
  lassign [lindex $ranked 0] score net x y

  $sram_pin connect $net
  estimate_parasitics -placement
  set pin [get_pins [$sram_pin getName /]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_sram_$index -net_name clk_sram_$index
  set near [[[$sram_pin getNet] getFirstOutput] getInst]
  [$sram_pin getNet] setSigType CLOCK
  estimate_parasitics -placement
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [[$near findITerm A] getName /]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_sram_tap_$index -net_name clk_sram_tap_$index
  set far [[[[$near findITerm A] getNet] getFirstOutput] getInst]
  [[$near findITerm A] getNet] setSigType CLOCK
  set feed [$far findITerm A]

  # The first six candidates are tried in turn, and the best lead is kept if none falls inside the window.
  set best ""
  foreach candidate [lrange $ranked 0 5] {
    lassign $candidate score net x y
    $feed disconnect
    $feed connect $net
    $far setLocation $x $y
    estimate_parasitics -placement
    set lead [expr {$mean_slow - [clock_arrival $pin slow]}]
    if {$best eq "" || abs($lead - $early_target) < abs([lindex $best 0] - $early_target)} {
      set best [list $lead $net $x $y]
    }
    if {$lead >= $early_min && $lead <= $early_max} break
  }
  lassign $best lead net x y
  $feed disconnect
  $feed connect $net
  $far setLocation $x $y
  utl::info FLW 402 [format "%s leads the registers by %.3f ns" [[$sram_pin getInst] getName] $lead]
  incr index
}
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again. Setup is repaired in the functional case.
# Hold is repaired with the test controls free, so that shift paths are covered too. The hold margin covers the
# gap between placement estimates and extracted wires at the fast corner.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Long wires are buffered first. The Liberty slew limit of 2.5 ns let a 1-mm clock gate enable wire through, where
# it alone took 1.8 ns.
repair_design -max_wire_length 500
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

unset_case_analysis [get_ports {scan_en test_mode}]
set hold_margin 0.08
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

write_stage cts

# CLOCK REPORT
# Insertion delay and spread at the registers of each clock, and the lead of every SRAM over the clk registers,
# with the functional case analysis back in place. Every figure is the latest arrival.
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/reports
set report [open $reports/cts_clocks.txt w]
puts $report [format "%-9s %-6s %7s %10s %10s %10s %10s" clock corner sinks min_ns mean_ns max_ns spread_ns]
foreach clock {clk ring_clk} {
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
      lappend arrivals [clock_arrival $pin $corner]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean($clock,$corner) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%-9s %-6s %7d %10.3f %10.3f %10.3f %10.3f" $clock $corner [llength $arrivals] \
      $low $mean($clock,$corner) $high [expr {$high - $low}]]
  }
}
puts $report ""
puts $report [format "%-52s %10s %10s %10s %10s" sram slow_ns lead_slow fast_ns lead_fast]
foreach sram_pin $sram_clock_pins {
  set pin [get_pins [$sram_pin getName /]]
  set slow [clock_arrival $pin slow]
  set fast [clock_arrival $pin fast]
  puts $report [format "%-52s %10.3f %10.3f %10.3f %10.3f" [[$sram_pin getInst] getName] \
    $slow [expr {$mean(clk,slow) - $slow}] $fast [expr {$mean(clk,fast) - $fast}]]
}
puts $report ""
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s corner: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $report
puts [exec cat $reports/cts_clocks.txt]
report_checks -path_delay max -group_path_count 10 -format full_clock -digits 3 > $reports/cts_paths_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock -digits 3 > $reports/cts_paths_hold.txt
