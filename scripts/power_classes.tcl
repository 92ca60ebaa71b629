# Instance power of one final database at the typical corner with the workload's activity, for
# scripts/power_classes.py. The database, its typical SPEF and the activity are sign-off's inputs and results for
# that revision (POWER_DB, POWER_SPEF, POWER_ACTIVITY).
set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

# LIBRARIES AND DATABASE
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set out $::env(POWER_OUT)
file mkdir $out

# CLOCK NETWORK
# Traced from the clock ports through buffers, inverters and clock gates (by their clock pin) to the registers and
# SRAMs. The tree's dummy loads, which drive nothing, are counted with it.
set clock_cells [dict create]
set nets [lmap port {clk ring_clk} {[$block findBTerm $port] getNet}]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [string map {\\ {}} [$inst getName]]
      if {[dict exists $clock_cells $name]} continue
      if {[regexp {^sg13g2_(buf|inv)_} $master] || ([string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        dict set clock_cells $name 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set nets $next
}
set listing [open $out/clock_cells.txt w]
puts $listing [join [dict keys $clock_cells] \n]
close $listing

# INSTANCE POWER
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tclock_cell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set registers {}
set srams {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set plain [string map {\\ {}} $name]
  set driver [dict exists $clock_cells $plain]
  puts $table [join [list $plain $cell $driver {*}[sta::instance_power $inst $scene]] \t]
  if {[string match sg13g2_*df* $cell]} {
    lappend registers $inst
  } elseif {[string match RM_IHPSG13_* $cell]} {
    lappend srams $inst
  }
}
close $table

# SRAM CONTROL PINS
# Duty and toggle rate of each macro's clock and enables, from which the Liberty's read, write and idle energies
# are weighted as the timer weights them.
set table [open $out/sram_pins.tsv w]
puts $table "instance\tpin\tdensity_per_s\tduty"
foreach inst $srams {
  foreach pin {A_CLK A_MEN A_WEN A_REN} {
    lassign [get_property [get_pins [get_full_name $inst]/$pin] activity] density duty
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $pin $density $duty] \t]
  }
}
close $table

# ARRIVALS
# Earliest and latest arrival of each output, and of the registers' and SRAMs' clock pins, at the typical corner,
# for the current profile over the cycle (scripts/power_profile.py). A dummy load of the tree has only its input.
set table [open $out/arrivals.tsv w]
puts $table "instance\tpin\tmin_rise\tmax_rise\tmin_fall\tmax_fall"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set chosen {}
  foreach pin [get_pins -of_objects $inst] {
    set lib_pin [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "output" || $lib_pin in {CLK A_CLK}} {
      lappend chosen $pin
    }
  }
  if {[string match clkload* [get_full_name $inst]]} {
    set chosen [get_pins -of_objects $inst -filter "direction == input"]
  }
  foreach pin $chosen {
    set times [lmap property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
      get_property $pin $property
    }]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $pin lib_pin_name] {*}$times] \t]
  }
}
close $table

# REGISTER CLOCK PINS
# A register's power with every pin but its clock held at its own duty and no toggles is the share of its clock
# pin. Every activity is read before the first is changed, since each read after a change propagates them all again.
# The registers' loads are not read after this, so their changed inputs do not matter.
set held {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output}} continue
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}
set table [open $out/register_clock_pins.tsv w]
puts $table "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $registers {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] {*}[sta::instance_power $inst $scene]] \t]
}
close $table
puts "POWER CLASSES INPUT WRITTEN [llength $registers] registers [llength $srams] SRAMs"
