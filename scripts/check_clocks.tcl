# Usage: openroad -exit scripts/check_clocks.tcl, with CHECK_DB (the final database), CHECK_SPEF_SLOW, CHECK_SPEF_FAST,
# CHECK_REPORT (the report to write), FUNC_SDC, SLOW_LIB_FILES, FAST_LIB_FILES and optionally CHECK_CASE in the
# environment. Exits non-zero when an SRAM clock pin lies outside its lead window at the slow corner.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# BAD CASE
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# CONSTRAINTS AND PARASITICS
# The SPEF is read after the constraints, so that the output loads are timed with it.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef -corner slow $::env(CHECK_SPEF_SLOW)
read_spef -corner fast $::env(CHECK_SPEF_FAST)
sta::worst_slack_cmd max

# Latest rising clock arrival at a clock pin, in ns, at one corner.
proc clock_arrival {pin corner} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 1] ne $corner || ![string match "*(clock prop)*" $tag]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $paths finish
  return $arrival
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# REGISTERS OF EACH CLOCK
# Clock pins by instance name, SRAMs apart.
set sram_pins {}
foreach clock {clk ring_clk} {
  set register_pins($clock) [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      if {$clock eq "clk"} {
        lappend sram_pins $pin
      }
      continue
    }
    dict set register_pins($clock) [get_full_name [$pin instance]] $pin
  }
}

# PORT REGISTERS
# Registers that capture from the clock's input ports, and registers that launch to its output ports.
set input_ports(clk) {pix0_* pix1_*}
set output_ports(clk) {dif0_* dif1_*}
set input_ports(ring_clk) {ring_in_*}
set output_ports(ring_clk) {ring_out_*}

proc port_registers {clock insts} {
  set found {}
  foreach inst $insts {
    set name [get_full_name $inst]
    if {[dict exists $::register_pins($clock) $name]} {
      lappend found [dict get $::register_pins($clock) $name]
    }
  }
  return $found
}

foreach clock {clk ring_clk} {
  set side_pins($clock,in) [port_registers $clock \
    [get_fanout -from [get_ports $input_ports($clock)] -endpoints_only -only_cells -flat]]
  set side_pins($clock,out) [port_registers $clock \
    [get_fanin -to [get_ports $output_ports($clock)] -startpoints_only -only_cells -flat]]
  foreach side {in out} {
    if {![llength $side_pins($clock,$side)]} {
      utl::error CHK 31 "No $clock register found on the $side ports $input_ports($clock) $output_ports($clock)."
    }
  }
}

# INSERTION DELAY AND SKEW
set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-9s %-6s %-9s %7s %9s %9s %9s %9s" clock corner registers count min_ns mean_ns max_ns skew_ns]
foreach clock {clk ring_clk} {
  foreach corner {slow fast} {
    set groups {}
    foreach {group pins} [list all [dict values $register_pins($clock)] port_in $side_pins($clock,in) \
        port_out $side_pins($clock,out)] {
      set arrivals {}
      foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} {
          utl::error CHK 33 "[get_full_name $pin] has no clock arrival at $corner."
        }
        lappend arrivals $arrival
      }
      lappend groups $group $arrivals
    }
    set register_mean($clock,$corner) [mean [dict get $groups all]]
    foreach {group arrivals} $groups {
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      puts $report [format "%-9s %-6s %-9s %7d %9.3f %9.3f %9.3f %9.3f" $clock $corner $group [llength $arrivals] \
        $low [mean $arrivals] $high [expr {$high - $low}]]
    }
  }
}

# SRAM LEAD
# Every SRAM clock pin must lead the mean clk register by 0.5 to 0.8 ns at the slow corner. The fast corner is shown
# for reference.
set lead_min 0.50
set lead_max 0.80
set misses 0
puts $report ""
puts $report [format "%-48s %9s %9s %9s %9s  %s" sram slow_ns lead_slow fast_ns lead_fast verdict]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sram_pins] {
  set slow [clock_arrival $pin slow]
  set fast [clock_arrival $pin fast]
  set lead [expr {$register_mean(clk,slow) - $slow}]
  set verdict ok
  if {$lead < $lead_min || $lead > $lead_max} {
    set verdict [format "MISS outside %.2f to %.2f ns" $lead_min $lead_max]
    incr misses
  }
  puts $report [format "%-48s %9.3f %9.3f %9.3f %9.3f  %s" [get_full_name [$pin instance]] $slow $lead \
    $fast [expr {$register_mean(clk,fast) - $fast}] $verdict]
}
close $report
puts [exec cat $::env(CHECK_REPORT)]

if {[llength $sram_pins] != 14} {
  puts "CLOCKS FAIL [llength $sram_pins] SRAM clock pins on clk, 14 expected"
  exit 1
}
if {$misses} {
  puts "CLOCKS FAIL $misses SRAMs outside the lead window"
  exit 1
}
puts "CLOCKS PASS"
