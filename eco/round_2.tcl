source eco/common.tcl
read_start
open_routing

# HOLD
# The block's hold at the fast corner is thin after the first round (about 0.05 ns), and flat timing at the chip
# reads hold inside a block a few picoseconds worse than the block alone. Hold in the functional case is raised to
# a 0.08 ns margin; the setup margin keeps the first round's gain.
repair_timing -hold -hold_margin 0.08 -setup_margin 0.10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_vt_swap -skip_crit_vt_swap

# SETUP
# Endpoints that the first round's new wires left under the margin.
repair_timing -setup -setup_margin 0.10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap \
  -skip_crit_vt_swap
record_slack repaired

close_routing
finish_round
