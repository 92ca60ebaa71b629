# SPARE LIST
# The list of spare cells that goes with the base's final database (flow/spares.tcl), for the metal fix and its
# mask count. It reads the database only.
source flow/load.tcl
read_db $::env(FLOW_BUILD)/final.odb
source flow/spares.tcl
write_spare_list [ord::get_db_block] $::env(FLOW_BUILD)/spares.txt
