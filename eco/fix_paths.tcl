source flow/load.tcl
set ::clock_tree_built 1
set out $::env(FLOW_BUILD)
read_corners
read_db $out/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $out/final_$corner.spef
}
read_sdc $::env(FUNC_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $out/final_$corner.spef
}

# NEW PATHS
# The worst setup path at the slow corner and the worst hold path at the fast corner through each term's last net.
set summary [open $out/reports/fix_paths.txt w]
puts $summary [format "%-9s %-24s %10s %10s" term net setup_slow hold_fast]
foreach {term net} {beamlet0 fix_b0_dif0 beamlet1 fix_b1_dif0 revision fix_rev_data0} {
  # A path end lasts only until the next search, so each slack is read at once.
  set setup [sta::time_sta_ui [[lindex [find_timing_paths -through [get_nets $net] -path_delay max -scenes slow] 0] slack]]
  set hold [sta::time_sta_ui [[lindex [find_timing_paths -through [get_nets $net] -path_delay min -scenes fast] 0] slack]]
  puts $summary [format "%-9s %-24s %10.3f %10.3f" $term $net $setup $hold]
}
close $summary
foreach {term net} {beamlet0 fix_b0_dif0 beamlet1 fix_b1_dif0 revision fix_rev_data0} {
  report_checks -through [get_nets $net] -path_delay max -scenes slow -format full_clock -fields {slew capacitance fanout} \
    -digits 3 > $out/reports/fix_${term}_setup.txt
  report_checks -through [get_nets $net] -path_delay min -scenes fast -format full_clock -fields {slew capacitance fanout} \
    -digits 3 > $out/reports/fix_${term}_hold.txt
}
