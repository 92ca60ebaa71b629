source eco/common.tcl
read_start
open_routing

# SETUP
# At 7.0 ns the base misses setup on a few paths of the slow corner. Sizing and buffering only: no cloned gates,
# swapped pins or removed buffers, so that the netlist differs from the frozen one by sizes and buffers alone.
# The margin covers the new wires of the touched nets, which the repair sees as placement estimates.
repair_timing -setup -setup_margin 0.15 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap \
  -skip_crit_vt_swap

# HOLD
# Hold is repaired with the test controls free, so that shift paths are covered too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap \
  -skip_crit_vt_swap
read_sdc $::env(FUNC_SDC)
record_slack repaired

close_round
