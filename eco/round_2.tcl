source eco/common.tcl
read_start
open_routing

# ELECTRICAL
# A load that the first round sized up can take its driver over the slew limit once the net has its routed
# detour: mouth_beamlet0_slot2_21/A read 2.546 ns against 2.507 ns on the first round's extraction. The repair
# sees such drivers on the SPEF; its margins cover the placement estimates of the nets that it edits.
repair_design -slew_margin 10 -cap_margin 10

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
