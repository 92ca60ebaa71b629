# ELECTRICAL MEND
# The ECO stage repairs the electrical limits on the routed wires and then routes every net again, and the new wires
# are not the old ones: on release 1.1's first base a register's write-data net went from 250 fF of routed wire to
# 340 fF against a limit of 300, a fanout buffer's net read 312 fF, and a gate's address net into a channel mouth
# took its load to 2.528 ns against 2.507 ns. Margins in the ECO stage cannot follow such drift (30% more wire there
# cost 0.12 ns of setup after the reroute). This stage reads the finished database and its extraction, as an ECO
# round does (eco/common.tcl), gives every driver still over a limit a buffer at its output, and routes only the
# nets that changed, with the clock wires held. The clock stays at the base's period. repair_design is not run here:
# on the first base it answered a fanout of nine with a buffer of its own on a register path and took setup from
# +0.069 to -0.365 ns.
# Like an ECO round, the mend runs in three sessions (flow/backend.mk): this one ends with its routed database, the
# antenna rounds run on it in flow/eco_antenna.tcl, and flow/finish.tcl writes the base's final database, DEF,
# netlist and SPEF. Until release 1.3 the antenna rounds and the finish ran in this session, where a second
# detailed_route after an antenna repair can stop with DRT-0053, as it did in the base's ECO stage.
source eco/common.tcl
read_start
open_routing
split_limit_drivers mend_split
record_slack mended
close_round
