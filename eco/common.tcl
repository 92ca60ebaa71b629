source flow/load.tcl
source flow/settings.tcl
set ::clock_tree_built 1

set ::eco_in $::env(ECO_IN)
set ::eco_out $::env(ECO_OUT)
set ::reports $::eco_out/reports
file mkdir $::reports
set ::summary [open $::reports/round.txt w]

proc note {text} {
  puts $::summary $text
  flush $::summary
  utl::info FLW 701 $text
}

proc record_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    note [format "%-10s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# START
# The round times the database that it starts from on that database's own extraction. Nets that the round edits
# are estimated from their placement, since the placement estimate is set up before the SPEF is read.
proc read_start {} {
  read_corners
  read_db $::eco_in/final.odb
  read_sdc $::env(FUNC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  # Only fill goes, since remove_fillers would take the decap too (both are spacers in the kit's LEF).
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  freeze_clock_tree
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::eco_in/final_$corner.spef
  }
  record_slack start

  # Restored nets of an earlier run in this folder must not be held by the antenna session.
  file delete {*}[glob -nocomplain $::eco_out/held_shapes_*.txt]
  exec openroad -python -no_init -no_splash eco/clock_shapes.py $::eco_in/final.odb $::eco_out/clock_shapes.txt \
    >& $::reports/clock_shapes.log
}

# FROZEN CLOCK TREE
# Registers, clock gates, clock buffers and clock nets are never edited, so the tree keeps its cells, places
# and wires. A register that was resized would move its clock pin and the leaf's wire with it.
proc freeze_clock_tree {} {
  set ::frozen_nets {}
  set ::frozen_cells {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    lappend ::frozen_nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
        [$iterm getInst] setDoNotTouch 1
        lappend ::frozen_cells [$iterm getInst]
      }
    }
  }
  # Registers stay free for buffers at their pins, which the resizer refuses at a do-not-touch cell (RSZ-3009).
  # They keep their size because no flip-flop, latch or clock gate of the library may be chosen.
  set sequential [get_lib_cells {*/sg13g2_*df* */sg13g2_dl[hl]* */sg13g2_*lgcp*}]
  set_dont_use $sequential
  note "clock tree held: [llength $::frozen_cells] clock drivers and [llength $::frozen_nets] clock nets do-not-touch, [llength [lsort -unique [lmap cell $sequential {get_full_name $cell}]]] sequential cells not used"
}

proc thaw_clock_tree {} {
  foreach net $::frozen_nets {
    $net setDoNotTouch 0
  }
  foreach cell $::frozen_cells {
    $cell setDoNotTouch 0
  }
}

# INCREMENTAL ROUTING
proc open_routing {} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::signal_layers -]
  set_global_routing_layer_adjustment Metal1 0.65
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -start_incremental
  set ::before [dict create]
  foreach inst [$::block getInsts] {
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation] \
      [$inst getOrient]]
  }
}

# Only new and resized cells are legalized, beside the held clock wires (flow/held_wires.tcl). The nets of every
# new, resized or moved cell lose their wires and are routed again; every other net keeps its wires. Returns 0 when
# there is nothing to route.
proc route_edits {} {
  lassign [legalize_beside_held $::before $::eco_out/clock_shapes.txt] changed under
  note "placement: clock Metal1 jogs kept free of new and resized cells, and $under clock Metal2 shapes over them blocked"
  set added 0
  set resized 0
  set moved 0
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} {
      incr added
    } else {
      lassign [dict get $::before $name] master status location
      if {$master ne [[$inst getMaster] getName]} {
        incr resized
      } elseif {$location ne [$inst getLocation]} {
        incr moved
      } else {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set removed 0
  dict for {name entry} $::before {
    if {[$::block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  set ::touched $touched
  dict for {name net} $touched {
    if {[$net getSigType] eq "CLOCK"} {
      utl::error FLW 702 "clock net $name would lose its wires"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  check_placement
  global_connect
  note "cells: $added added, $resized resized, $moved moved, $removed removed"
  note "nets rerouted: [dict size $touched]"
  if {![dict size $touched]} {
    note "nothing to route: every wire is kept"
    return 0
  }

  set failed [catch {global_route -end_incremental -congestion_report_file $::reports/congestion.rpt} message]
  if {$failed} {
    utl::error FLW 703 "global route of the touched nets ends with overflow: $message"
  }
  file delete $::reports/drc.rpt
  set ::route_args [list -droute_end_iter 30 -verbose 1 -output_drc $::reports/drc.rpt]
  hold_clock_wires {}
  detailed_route -droute_end_iter 12 -verbose 1 -output_drc $::reports/drc.rpt
  release_clock_wires

  # A marker between a held clock wire and another net that the router could not clear in its passes means that the
  # edit left that net no way past the frozen clock wire (a resized cell's pin under a clock net's Metal2, seen on
  # release 1.1's first base). The clock wire stays as it is. The edit is undone instead: every changed cell on the
  # net, and on the rerouted nets of those cells in turn, gets its old master, place and orientation back, and those
  # nets get their old wires back. The router then routes once more with every clock net held.
  # The nets that get their old wires back are held with the clock nets from then on, as special wires drawn from
  # the start database, since the two were clean together there. Three such passes at most.
  for {set pass 0} {$pass < 3} {incr pass} {
    set blocked [dict create]
    if {[file exists $::reports/drc.rpt]} {
      foreach line [split [exec cat $::reports/drc.rpt] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        set names [lmap source [split [string trim $sources] " "] {regsub {^net:} $source {}}]
        if {![llength [lmap name $names {if {[dict exists $::held $name]} {set name} else continue}]]} continue
        foreach name $names {
          if {[dict exists $::touched $name] && ![dict exists $::held $name]} {
            dict set blocked $name 1
          }
        }
      }
    }
    if {![dict size $blocked]} break
    note "edits reverted after [regexp -all -line {^\s*violation type:} [exec cat $::reports/drc.rpt]] markers against held wires: [revert_edits [dict keys $blocked]]"
    exec openroad -python -no_init -no_splash eco/clock_shapes.py $::eco_in/final.odb $::eco_out/held_shapes_$pass.txt \
      {*}$::restored >& $::reports/held_shapes_$pass.log
    lappend ::held_files $::eco_out/held_shapes_$pass.txt
    hold_clock_wires {}
    detailed_route {*}$::route_args
    release_clock_wires
  }
  return 1
}

proc route_markers {} {
  if {[info exists ::start_db]} {
    odb::dbDatabase_destroy $::start_db
    unset ::start_db
  }
  if {![file exists $::reports/drc.rpt]} {
    return 0
  }
  return [regexp -all -line {^\s*violation type:} [exec cat $::reports/drc.rpt]]
}

# ROUTED ROUND
# A round ends with its routed database. A second detailed_route in this session, after an antenna repair, can stop
# with DRT-0053 (updateGCWorker cannot find frNet), so the antenna rounds run in a session of their own on that
# database (flow/eco_antenna.tcl), and fill, views and extraction in the base's finishing stage (flow/finish.tcl).
# The restored nets' shapes stay in held_shapes_N.txt beside it, to be held there too.
proc close_round {} {
  if {[route_edits]} {
    set markers [route_markers]
    note "detailed route: $markers DRC markers"
    if {$markers > 0} {
      write_db $::eco_out/failed.odb
      utl::error FLW 704 "routing after the edits did not converge: $markers markers left"
    }
  }
  thaw_clock_tree
  write_db $::eco_out/eco_routed.odb
  close $::summary
}

# LIMIT DRIVERS
# Every driver over a slew or capacitance limit on the extracted wires gets a buffer of its own at its output, which
# then drives the long wire and all the loads. Buffers and their nets are named after the prefix.
proc split_limit_drivers {prefix} {
  set drivers [dict create]
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::redirectStringEnd]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    set driver [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [$driver getName /] $driver
    }
  }
  set split 0
  dict for {name driver} $drivers {
    set loads {}
    foreach iterm [[$driver getNet] getITerms] {
      if {$iterm ne $driver} {
        lappend loads [get_pins [$iterm getName /]]
      }
    }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [expr {$x / double($::dbu)}] \
      [expr {$y / double($::dbu)}]] -buffer_name ${prefix}_$split -net_name ${prefix}_net_$split
    incr split
  }
  note "electrical: [dict size $drivers] drivers over a limit on the extracted wires ([lsort [dict keys $drivers]]), $split buffers at their outputs"
}

# REVERTED EDITS
# Undoes the edits behind the given rerouted nets: the changed cells on them, and on the rerouted nets of those cells
# in turn, get their start master, place and orientation back, and every net reached gets its start wire back. An
# added cell cannot be undone here and stops the round, as does a placement that the undone cells no longer fit.
proc revert_edits {names} {
  set queue $names
  set nets [dict create]
  set cells [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue name]
    if {[dict exists $nets $name] || ![dict exists $::touched $name]} continue
    set net [dict get $::touched $name]
    dict set nets $name $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [$inst getName]
      if {[dict exists $cells $cell]} continue
      if {![dict exists $::before $cell]} {
        utl::error FLW 706 "net $name, blocked by a held clock wire, has the added cell $cell, which cannot be undone"
      }
      lassign [dict get $::before $cell] master status location orient
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
      dict set cells $cell $inst
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL"} {
          lappend queue [[$other getNet] getName]
        }
      }
    }
  }
  dict for {cell inst} $cells {
    lassign [dict get $::before $cell] master status location orient
    if {$master ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  # The start wires are copied from the start database, read a second time; its layers, vias and the pins of the
  # undone cells have the same numbers in both.
  if {![info exists ::start_db]} {
    set ::start_db [odb::dbDatabase_create]
    odb::read_db $::start_db $::eco_in/final.odb
  }
  set start_block [[$::start_db getChip] getBlock]
  set ::restored {}
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set start_net [$start_block findNet $name]
    if {$start_net eq "NULL" || [$start_net getWire] eq "NULL"} {
      utl::error FLW 708 "net $name has no wire in the start database"
    }
    [odb::dbWire_create $net] append [$start_net getWire]
    lappend ::restored $name
  }
  if {[catch {check_placement} message]} {
    utl::error FLW 707 "the undone cells [dict keys $cells] no longer fit: $message"
  }
  global_connect
  return "[dict size $cells] cells ([lsort [dict keys $cells]]) and [dict size $nets] nets"
}

# HELD CLOCK WIRES
# While the detailed router runs, every clock net of the start database stands as special wires, so that the router
# routes round it (flow/held_wires.tcl). Nets whose old wires an undone edit restored are held with them.
source flow/held_wires.tcl
set ::held_files {}
proc hold_clock_wires {free} {
  set names [dict create]
  foreach name $free {
    dict set names $name 1
  }
  hold_wires [concat [list $::eco_out/clock_shapes.txt] $::held_files] $names
}

proc release_clock_wires {} {
  release_wires
}

