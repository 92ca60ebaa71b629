source flow/load.tcl
source flow/settings.tcl
read_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set a [expr {[$core dy] / double($dbu)}]
set row_height 3.78
set site_width 0.48

# MACROS BY QUERY
set banks [dict create]
set maps [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist" && [regexp {u_beamlet(\d).*u_bank_s(\d)_(even|odd)} $name -> beamlet slot half]} {
    dict set banks $beamlet $slot $half $inst
  } elseif {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist" && [regexp {u_beamlet(\d).*u_map} $name -> beamlet]} {
    dict set maps $beamlet $inst
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 101 "Macro $name ($master) has no place in the floorplan."
  }
}
foreach beamlet {0 1} {
  foreach slot {0 1 2} {
    foreach half {even odd} {
      if {![dict exists $banks $beamlet $slot $half]} {
        utl::error FLW 102 "No row bank for beamlet $beamlet slot $slot $half."
      }
    }
  }
  if {![dict exists $maps $beamlet]} {
    utl::error FLW 103 "No map SRAM for beamlet $beamlet."
  }
}
set bank_width [expr {[[[dict get $banks 0 0 even] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[dict get $banks 0 0 even] getMaster] getHeight] / double($dbu)}]
set map_height [expr {[[[dict get $maps 0] getMaster] getHeight] / double($dbu)}]

# Origins snap up to the site and row grid from the core origin, which is also on the manufacturing grid.
proc snap_x {x} {
  return [expr {ceil($x / $::site_width - 1e-6) * $::site_width}]
}
proc snap_y {y} {
  return [expr {ceil($y / $::row_height - 1e-6) * $::row_height}]
}
proc snap_x_down {x} {
  return [expr {floor($x / $::site_width + 1e-6) * $::site_width}]
}

proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [expr {$::core_x0 + $x}] [expr {$::core_y0 + $y}]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# MAP PAIR
# Both maps sit at the south end of the west column with their pins facing across one channel, whose mouth opens
# east into the lower elbow where beamlet 1 computes and toward beamlet 0's datapath above it.
put [dict get $maps 1] 0 0 MX
set map_top_y [snap_y [expr {$map_height + $channel_width}]]
put [dict get $maps 0] 0 $map_top_y R0
set map_channel [list 0 $map_height $bank_width $map_top_y]

# OUTPUT CORRIDOR
# The difference outputs leave on the west edge between the maps and beamlet 0's banks, so nothing is placed there.
set corridor_y0 [expr {$map_top_y + $map_height}]
set column_y [snap_y [expr {$corridor_y0 + $corridor_height}]]

# BEAMLET 0 BANKS
# SRAMs never abut. Their wells and buried n-layer reach the macro edge, and the kit's rules want 3.2 um of p-well
# between n-buried-layer regions on different nets.
set macro_gap 4.0
# Beamlet 0's pixels enter on the notch's west edge, so its three slots climb the west column toward them. Each slot
# is a facing pair (even below, odd above) around its own channel, whose mouth opens east into beamlet 0's datapath.
set channels [list [list map $map_channel]]
set y $column_y
foreach slot {0 1 2} {
  put [dict get $banks 0 $slot even] 0 $y MX
  set odd_y [snap_y [expr {$y + $bank_height + $channel_width}]]
  put [dict get $banks 0 $slot odd] 0 $odd_y R0
  lappend channels [list beamlet0_slot$slot [list 0 [expr {$y + $bank_height}] $bank_width $odd_y]]
  set y [snap_y [expr {$odd_y + $bank_height + $macro_gap}]]
}
if {$y > $a} {
  utl::error FLW 104 [format "Beamlet 0 banks reach %.1f um, above the core height of %.1f um." $y $a]
}

# BEAMLET 1 BANKS
# Beamlet 1's pixels enter on the notch's south edge, so its banks fill the south arm under the notch, flush east.
# Each slot is one row of two strips end to end (even west, odd east), pins up, with its own channel above. The
# mouths open west into the lower elbow, where beamlet 1's datapath lies.
set odd_x [snap_x_down [expr {$core_width - $bank_width}]]
set strip_x [snap_x_down [expr {$odd_x - $bank_width - $macro_gap}]]
if {$strip_x < $bank_width} {
  utl::error FLW 105 "The south arm is too short for two strips beside the west column."
}
set y 0.0
foreach slot {0 1 2} {
  put [dict get $banks 1 $slot even] $strip_x $y MX
  put [dict get $banks 1 $slot odd] $odd_x $y MX
  set channel_top [snap_y [expr {$y + $bank_height + $channel_width}]]
  lappend channels [list beamlet1_slot$slot [list $strip_x [expr {$y + $bank_height}] [expr {$odd_x + $bank_width}] $channel_top]]
  set y $channel_top
}
if {$y > $a / 2 - $notch_halo_y} {
  utl::error FLW 106 [format "Beamlet 1 channels reach %.1f um, into the notch's halo from %.1f um." $y \
    [expr {$a / 2 - $notch_halo_y}]]
}

# HALOS AND ROWS
# Halos are set per edge, not by the platform's uniform 40 um, so the channels keep rows for the read registers and
# the tie cells of the BIST and mask pins. The long edges keep one row clear, for pin access on the pin edge and for
# well spacing on the back, where cells against the macro broke Metal1, n-well and p-select spacing. The ends keep
# a few sites.
set halo_pin $row_height
set halo_back $row_height
set halo_end [expr {5 * $site_width}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bottom $halo_pin
  set top $halo_back
  if {[$inst getOrient] eq "MX"} {
    set bottom $halo_back
    set top $halo_pin
  }
  lappend keepouts [list \
    [expr {[$box xMin] - round($halo_end * $dbu)}] [expr {[$box yMin] - round($bottom * $dbu)}] \
    [expr {[$box xMax] + round($halo_end * $dbu)}] [expr {[$box yMax] + round($top * $dbu)}]]
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
    set left {}
    foreach piece $pieces {
      lassign $piece start end
      if {$x1 <= $start || $x0 >= $end} {
        lappend left $piece
        continue
      }
      if {$x0 > $start} {
        lappend left [list $start $x0]
      }
      if {$x1 < $end} {
        lappend left [list $x1 $end]
      }
    }
    set pieces $left
  }
  if {[llength $pieces] == 1 && $pieces eq [list [list [$box xMin] [$box xMax]]]} continue

  set name [$row getName]
  set site [$row getSite]
  set width [$site getWidth]
  set row_x0 [lindex [$row getOrigin] 0]
  set row_y0 [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece start end
    set first [expr {($start - $row_x0 + $width - 1) / $width}]
    set sites [expr {($end - $row_x0) / $width - $first}]
    if {$sites < 8} continue
    odb::dbRow_create $block ${name}_$index $site [expr {$row_x0 + $first * $width}] $row_y0 $orient HORIZONTAL $sites $width
    incr index
  }
}

# CHANNEL BLOCKAGES
# The placer otherwise fills the pin channels with unrelated logic, and global routing then overflows at their
# mouths. What belongs in a channel (read registers, ties and the buffers at its mouth) is placed there by the
# placement stage, so a soft blockage covers the whole channel. Only buffers that repair adds after global placement
# are legalized inside it.
foreach channel $channels {
  lassign $channel name box
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($core_x0 + $x0) * $dbu)}] [expr {round(($core_y0 + $y0) * $dbu)}] \
    [expr {round(($core_x0 + $x1) * $dbu)}] [expr {round(($core_y0 + $y1) * $dbu)}]]
  $blockage setSoft
}

# The channels are kept in the database, in microns from the die origin, for the reports of later stages.
set record {}
foreach channel $channels {
  lassign $channel name box
  lassign $box x0 y0 x1 y1
  lappend record [list $name [expr {$core_x0 + $x0}] [expr {$core_y0 + $y0}] [expr {$core_x0 + $x1}] [expr {$core_y0 + $y1}]]
}
odb::dbStringProperty_create $block channels $record

set report [open $::env(FLOW_BUILD)/reports/macros.txt w]
foreach inst [lsort -command {apply {{p q} {string compare [$p getName] [$q getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-60s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts $report ""
foreach channel $record {
  lassign $channel name x0 y0 x1 y1
  puts $report [format "channel %-16s x %9.2f to %9.2f, y %9.2f to %9.2f" $name $x0 $x1 $y0 $y1]
}
close $report

write_stage macros
