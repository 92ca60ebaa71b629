source eco/common.tcl
read_start
open_routing

# ELECTRICAL
# A load that the first round sized up can take its driver over the slew limit once the net has its routed
# detour: mouth_beamlet0_slot2_21/A, sized to sg13g2_buf_8, read 2.546 ns against 2.507 ns behind an o21ai_1 and
# 671 um of wire on the first round's extraction, and repair_design, which sees that net on its placement estimate,
# left it. Every driver over a slew or capacitance limit on the extracted wires therefore gets a buffer of its own
# at its output, which then drives the long wire, as the base's ECO stage does.
split_limit_drivers eco_split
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

close_round
