source flow/load.tcl
source flow/settings.tcl
set ::clock_tree_built 1

# DATABASES AND HELD NETS
# The base's ECO stage runs this with its defaults. An ECO round points FLOW_BUILD at its own folder, holds the
# nets whose old wires an undone edit restored (ANTENNA_HELD) and frees none (ANTENNA_FREE empty). A stage that
# may add no cell sets ANTENNA_MODE to check, which fails on the first violation instead of adding diodes.
set build $::env(FLOW_BUILD)
set input $build/eco_routed.odb
if {[info exists ::env(ANTENNA_IN)]} {
  set input $::env(ANTENNA_IN)
}
set output $build/eco.odb
if {[info exists ::env(ANTENNA_OUT)]} {
  set output $::env(ANTENNA_OUT)
}
set mode repair
if {[info exists ::env(ANTENNA_MODE)]} {
  set mode $::env(ANTENNA_MODE)
}
if {$mode ni {repair check}} {
  utl::error FLW 605 "ANTENNA_MODE is repair or check, not $mode."
}
set free_file $build/eco_touched.txt
if {[info exists ::env(ANTENNA_FREE)]} {
  set free_file $::env(ANTENNA_FREE)
}
set held_files [list $build/clock_shapes.txt]
if {[info exists ::env(ANTENNA_HELD)]} {
  lappend held_files {*}$::env(ANTENNA_HELD)
}

read_corners
read_db $input
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set summary [open $reports/eco_summary_antenna.txt w]
proc note {text} {
  puts $::summary $text
  flush $::summary
  utl::info FLW 701 $text
}

# ANTENNA ROUNDS
# In the routing session a second detailed_route after the antenna repair stopped with DRT-0053 (updateGCWorker
# cannot find frNet), so the rounds run in a session of their own on the routed database. Clock nets that the
# repair left alone are held again, and the touched clock nets keep their new wires as ordinary nets.
set ::block $block
source flow/held_wires.tcl
set free [dict create]
if {$free_file ne ""} {
  foreach name [split [string trim [exec cat $free_file]] \n] {
    dict set free $name 1
  }
}
set drc_report $reports/eco_drc_antenna.rpt
file delete $drc_report
set route_args [list -droute_end_iter 30 -verbose 1 -output_drc $drc_report]
set ::unheld {}
set start [clock seconds]
set rounds 0
while {[check_antennas -report_file $reports/eco_antennas.txt] > 0 && $rounds < 2} {
  if {$mode eq "check"} {
    utl::error FLW 606 "Antenna violations in a stage that adds no diodes, see $reports/eco_antennas.txt."
  }
  repair_antennas sg13g2_antennanp -ratio_margin 10
  check_placement
  global_connect
  hold_wires $held_files $free
  note "antenna round [expr {$rounds + 1}]: held nets without a wire, routed instead: [lsort -unique $::unheld]"
  detailed_route {*}$route_args
  release_wires
  incr rounds
}
note "antenna rounds: $rounds, [expr {[clock seconds] - $start}] s"

set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
note "detailed route: $markers DRC markers, $antennas antenna violations"
if {$markers > 0} {
  write_db $build/eco_failed.odb
  utl::error FLW 604 "Routing after the antenna repair did not converge: $markers markers left, see $drc_report."
}
write_db $output
close $summary
