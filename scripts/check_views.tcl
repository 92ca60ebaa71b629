set corner $::env(CHECK_CORNER)
set view $::env(CHECK_VIEW)
set tolerance $::env(CHECK_TOLERANCE)

# BLOCK
set ::clock_tree_built 1
define_corners $corner
foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(CHECK_DB)
read_spef -corner $corner $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
read_spef -corner $corner $::env(CHECK_SPEF)

# write_timing_model sets the derates of the SDC aside, so the view holds underated arcs. The block is timed
# without them as well.
unset_timing_derate

# VIEW
# Every line of the Liberty view must be understood, so that a changed writer or a damaged file stops the check.
set stream [open $view r]
set lines [split [read $stream] "\n"]
close $stream

set arcs [dict create]
set capacitances [dict create]
set units [dict create]
set groups {}
set number 0
foreach line $lines {
  incr number
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group argument]} {
    lappend groups [list $group $argument]
    if {$group eq "timing"} {
      set timing [dict create related_pin "" timing_type "" tables {}]
    }
    continue
  }
  if {$line eq "\}"} {
    if {![llength $groups]} {
      error "$view line $number: unbalanced brace"
    }
    lassign [lindex $groups end] group argument
    set groups [lrange $groups 0 end-1]
    if {$group eq "timing"} {
      set pin [lindex [lsearch -inline -index 0 $groups pin] 1]
      if {$pin eq ""} {
        error "$view line $number: timing group outside a pin"
      }
      dict for {table values} [dict get $timing tables] {
        dict set arcs [list $pin [dict get $timing related_pin] [dict get $timing timing_type] $table] $values
      }
    }
    continue
  }
  if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> name value]} {
    if {[lindex $groups end 0] eq "timing" && $name in {related_pin timing_type}} {
      dict set timing $name $value
    }
    if {$name eq "capacitance" && [lindex $groups end 0] eq "pin"} {
      dict set capacitances [lindex $groups end 1] $value
    }
    if {$name eq "time_unit"} {
      dict set units time $value
    }
    continue
  }
  if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name value]} {
    if {$name eq "capacitive_load_unit"} {
      dict set units capacitance [string map {" " ""} $value]
    }
    if {$name in {index_1 values} && [lindex $groups end-1 0] eq "timing"} {
      set table [lindex $groups end 0]
      set numbers {}
      foreach item [split [string trim $value {"}] ,] {
        set item [string trim $item]
        if {![string is double -strict $item]} {
          error "$view line $number: $item is not a number"
        }
        lappend numbers $item
      }
      dict set timing tables $table $name $numbers
    }
    continue
  }
  error "$view line $number not understood: $line"
}
if {[llength $groups]} {
  error "$view ends inside [lindex $groups end 0]"
}
if {[dict get $units time] ne "1ns" || [dict get $units capacitance] ne "1,pF"} {
  error "$view has units $units, not ns and pF"
}

proc view_value {key load} {
  upvar 1 arcs arcs
  if {![dict exists $arcs $key]} {
    return ""
  }
  set values [dict get $arcs $key values]
  if {![dict exists $arcs $key index_1]} {
    if {[llength $values] != 1} {
      error "$key holds [llength $values] values without an index"
    }
    return [lindex $values 0]
  }
  set index [dict get $arcs $key index_1]
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "$key has [llength $index] loads for [llength $values] values"
  }
  # Linear between the two loads around the point, and along the end segment beyond the table.
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] load0 load1
  lassign [lrange $values $i [expr {$i + 1}]] value0 value1
  return [expr {$value0 + ($value1 - $value0) * ($load - $load0) / ($load1 - $load0)}]
}

# OWN TIMING
# The arcs follow write_timing_model: a setup is the data delay from the port less the clock's delay to the
# register plus the register's setup, a hold the clock's delay less the data delay plus the hold, each the
# largest over the registers that the port reaches. Clock to output is the latest arrival at the port.
proc own_margin {port edge delay} {
  set largest ""
  foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
    if {![$path_end is_check]} continue
    if {[get_name [$path_end target_clk]] ne "clk" || [[$path_end target_clk_edge] transition] ne "^"} {
      error "[get_full_name $port] reaches [get_full_name [$path_end pin]] on another clock edge"
    }
    set path [$path_end path]
    set data [expr {[$path arrival] - [[$path start_path] arrival]}]
    if {$delay eq "max"} {
      set margin [expr {$data - [$path_end target_clk_delay] + [$path_end margin]}]
    } else {
      set margin [expr {[$path_end target_clk_delay] - $data + [$path_end margin]}]
    }
    if {$largest eq "" || $margin > $largest} {
      set largest $margin
    }
  }
  if {$largest eq ""} {
    return ""
  }
  return [sta::time_sta_ui $largest]
}

proc own_output {port edge} {
  set latest ""
  foreach path_end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set arrival [$path_end data_arrival_time]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    return ""
  }
  return [sta::time_sta_ui $latest]
}

# COMPARISON
set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-20s %-14s %-5s %10s %10s %10s %9s" port arc edge view own difference tolerance]
set compared 0
set failed 0
set worst [dict create setup 0.0 hold 0.0 clock_to_output 0.0]
proc compare {port kind edge view_figure own_figure} {
  upvar 1 report report compared compared failed failed worst worst tolerance tolerance
  incr compared
  if {$view_figure eq "" || $own_figure eq ""} {
    incr failed
    set missing [expr {$view_figure eq "" ? "no arc in the view" : "no path in the block"}]
    puts $report [format "%-20s %-14s %-5s %s" $port $kind $edge $missing]
    puts "FAIL $port $kind $edge: $missing"
    return
  }
  set difference [expr {$view_figure - $own_figure}]
  if {abs($difference) > abs([dict get $worst $kind])} {
    dict set worst $kind $difference
  }
  set verdict ""
  if {abs($difference) > $tolerance} {
    incr failed
    set verdict " FAIL"
    puts [format "FAIL %s %s %s: view %.4f ns, block %.4f ns" $port $kind $edge $view_figure $own_figure]
  }
  puts $report [format "%-20s %-14s %-5s %10.4f %10.4f %10.4f %9.4f%s" $port $kind $edge $view_figure $own_figure \
    $difference $tolerance $verdict]
}

set checked_pins {}
foreach port [get_ports {pix0_* pix1_*}] {
  set name [get_full_name $port]
  lappend checked_pins $name
  foreach edge {rise fall} {
    compare $name setup $edge [view_value [list $name clk setup_rising ${edge}_constraint] 0] \
      [own_margin $port $edge max]
    compare $name hold $edge [view_value [list $name clk hold_rising ${edge}_constraint] 0] \
      [own_margin $port $edge min]
  }
}

foreach port [get_ports {dif0_* dif1_*}] {
  set name [get_full_name $port]
  lappend checked_pins $name
  # The top adds the pin's capacitance in the view, which is the block's own port wire, to the load on the
  # driver, so the load table is read at the sum.
  if {![dict exists $capacitances $name]} {
    error "$view gives $name no capacitance"
  }
  set load [expr {[sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]] + [dict get $capacitances $name]}]
  foreach edge {rise fall} {
    compare $name clock_to_output $edge [view_value [list $name clk rising_edge cell_$edge] $load] [own_output $port $edge]
  }
}

# Arcs at these ports that the comparison does not cover can't be judged, so they fail as well.
dict for {key values} $arcs {
  lassign $key pin related type table
  if {$pin ni $checked_pins || $table in {rise_transition fall_transition}} continue
  if {$related eq "clk" && [list $type $table] in {{setup_rising rise_constraint} {setup_rising fall_constraint}
      {hold_rising rise_constraint} {hold_rising fall_constraint} {rising_edge cell_rise} {rising_edge cell_fall}}} continue
  incr failed
  puts "FAIL $pin: arc $type $table from $related is not compared"
}
close $report

# VERDICT
puts [format "views_check %s: %d arcs, worst view less block: setup %+.4f ns, hold %+.4f ns, clock to output %+.4f ns" \
  $corner $compared [dict get $worst setup] [dict get $worst hold] [dict get $worst clock_to_output]]
if {$compared == 0 || $failed > 0} {
  puts "views_check $corner: FAIL, $failed of $compared arcs beyond tolerance or not compared"
  exit 1
}
puts "views_check $corner: PASS, every arc within $tolerance ns"
