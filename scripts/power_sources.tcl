# Usage: openroad -exit scripts/power_sources.tcl, with SOURCE_DB (a database with the block's grid), SOURCE_PITCH
# (the chip's TopMetal2 pair pitch in um) and SOURCE_OUT (the TOML file to write) in the environment.

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set top_layer [[ord::get_db_tech] findLayer TopMetal1]

# CHIP STRAPS
# A VDD strap centre every pitch from half a pitch above the core's south edge, and its VSS partner 20 um above.
set pitch $::env(SOURCE_PITCH)
set pair_offset 20.0
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set rows {}
for {set y [expr {$core_bottom + $pitch / 2}]} {$y + $pair_offset < $core_top} {set y [expr {$y + $pitch}]} {
  lappend rows $y
}

# CROSSINGS
# A source sits on the centre line of each TopMetal1 strap wherever a strap of the same net crosses it, one line
# of the table per TopMetal1 strap.
set out [open $::env(SOURCE_OUT) w]
puts $out "# POWER SOURCES"
puts $out [format "# Written by scripts/power_sources.tcl for chip TopMetal2 pairs every %.2f um." $pitch]
puts $out "\[power\]"
puts $out "mode = \"func\""
set total 0
foreach net_name {VDD VSS} {
  set y_shift [expr {$net_name eq "VSS" ? $pair_offset : 0.0}]
  set straps {}
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $top_layer} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set straps [lsort -real -index 0 $straps]
  if {![llength $straps]} {
    utl::error CHK 41 "$net_name has no TopMetal1 pin shapes."
  }

  puts $out "sources.$net_name = \["
  set count 0
  foreach strap $straps {
    lassign $strap x low high
    set points {}
    foreach row $rows {
      set y [expr {$row + $y_shift}]
      if {$y >= $low && $y <= $high} {
        lappend points [format "\[\"TopMetal1\", %.2f, %.2f\]" $x $y]
      }
    }
    if {[llength $points]} {
      puts $out "  [join $points {, }],"
    }
    incr count [llength $points]
  }
  puts $out "\]"
  utl::info CHK 40 [format "%s: %d sources on %d straps, TopMetal2 pitch %.2f um" $net_name $count [llength $straps] $pitch]
  incr total $count
}
close $out
utl::info CHK 42 "$total sources written to $::env(SOURCE_OUT)."
