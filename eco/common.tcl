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
  remove_fillers
  freeze_clock_tree
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::eco_in/final_$corner.spef
  }
  record_slack start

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
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
  }
}

# Cells that the round left alone are locked, so that only new and resized cells are legalized. The nets of every
# new, resized or moved cell lose their wires and are routed again; every other net keeps its wires.
proc close_routing {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  # The clock nets' Metal1 jogs run over free sites between their pins. A new or resized cell placed on one would
  # short it through its own Metal1, and the router, which holds the clock wires, neither moves nor reports it (a
  # second round's hold buffers shorted four clock nets to VDD, VSS and their own nets). Those sites are blocked
  # while the cells are legalized.
  set blockages {}
  set file [open $::eco_out/clock_shapes.txt]
  while {[gets $file line] >= 0} {
    lassign [split $line " "] name layer x0 y0 x1 y1
    if {$layer ne "Metal1"} continue
    lappend blockages [odb::dbBlockage_create $::block [expr {$x0 - 240}] $y0 [expr {$x1 + 240}] $y1]
  }
  close $file
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  note "placement: [llength $blockages] clock Metal1 jogs kept free of new and resized cells"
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
      $inst setPlacementStatus $status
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
    return
  }

  set failed [catch {global_route -end_incremental -congestion_report_file $::reports/congestion.rpt} message]
  if {$failed} {
    utl::error FLW 703 "global route of the touched nets ends with overflow: $message"
  }
  set route_args [list -droute_end_iter 30 -verbose 1 -output_drc $::reports/drc.rpt]
  hold_clock_wires {}
  detailed_route -droute_end_iter 12 -verbose 1 -output_drc $::reports/drc.rpt
  release_clock_wires

  # A marker between a held clock wire and another net that the router could not clear in its passes leaves that
  # clock net to the router: every other clock net is held again, and the router routes once more.
  set freed [dict create]
  if {[file exists $::reports/drc.rpt]} {
    foreach line [split [exec cat $::reports/drc.rpt] \n] {
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
      foreach source [split [string trim $sources] " "] {
        if {[regsub {^net:} $source {} name] && [dict exists $::held $name]} {
          dict set freed $name 1
        }
      }
    }
  }
  if {[dict size $freed]} {
    note "clock nets left to the router after [regexp -all -line {^\s*violation type:} [exec cat $::reports/drc.rpt]] markers: [lsort [dict keys $freed]]"
    hold_clock_wires [dict keys $freed]
    detailed_route {*}$route_args
    release_clock_wires
  }
  set rounds 0
  while {[check_antennas -report_file $::reports/antennas.txt] > 0 && $rounds < 2} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    check_placement
    global_connect
    hold_clock_wires [dict keys $freed]
    detailed_route {*}$route_args
    release_clock_wires
    incr rounds
  }
  set markers 0
  if {[file exists $::reports/drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $::reports/drc.rpt]]
  }
  set antennas [check_antennas -report_file $::reports/antennas.txt]
  note "detailed route: $markers DRC markers, $antennas antenna violations"
  if {$markers > 0} {
    write_db $::eco_out/failed.odb
    utl::error FLW 704 "routing after the edits did not converge: $markers markers left"
  }
}

# HELD CLOCK WIRES
# The detailed router reworks the wires of nets next to its markers, the clock nets among them (187 of them on the
# first trial round), whatever their wire type. While it runs, each clock net is therefore a special net: its wire
# is detached and its shapes, written out from the start database, stand as special wires. The router then routes
# round them and the net gets its own wire back unchanged. Its global route guides are set aside meanwhile, or the
# router takes the net for one to route (DRT-0218), and its pins are disconnected, or the router, which computes no
# access point for a special net's pins, stops when it writes them back (DRT-0300, or a crash in setAccessPoint).
proc hold_clock_wires {free} {
  set ::held [dict create]
  set tech [ord::get_db_tech]
  set file [open $::eco_out/clock_shapes.txt]
  while {[gets $file line] >= 0} {
    lassign [split $line " "] name layer x0 y0 x1 y1
    if {$name in $free} continue
    if {![dict exists $::held $name]} {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 705 "clock net $name of the start database is missing"
      }
      set wire [$net getWire]
      $wire detach
      set guides {}
      foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
          [$guide isConnectedToTerm] [$guide isJumper]]
      }
      $net clearGuides
      set iterms {}
      foreach iterm [$net getITerms] {
        lappend iterms [list $iterm [[$iterm getInst] isDoNotTouch]]
      }
      set net_flag [$net isDoNotTouch]
      $net setDoNotTouch 0
      foreach entry $iterms {
        set iterm [lindex $entry 0]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
      }
      $net setSpecial
      dict set ::held $name [list $net $wire [odb::dbSWire_create $net ROUTED] $guides $iterms $net_flag]
    }
    set swire [lindex [dict get $::held $name] 2]
    if {$layer eq "via"} {
      set via [$tech findVia $x0]
      if {$via eq "NULL"} {
        set via [$::block findVia $x0]
      }
      odb::dbSBox_create $swire $via $y0 $x1 NONE
    } else {
      odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
    }
  }
  close $file
  note "clock wires held: [dict size $::held] nets"
  flush stdout
}

proc release_clock_wires {} {
  set cells {}
  dict for {name entry} $::held {
    lassign $entry net wire swire guides iterms net_flag
    $net destroySWires
    $net clearSpecial
    foreach pair $iterms {
      lassign $pair iterm flag
      [$iterm getInst] setDoNotTouch 0
      $iterm connect $net
      lappend cells [$iterm getInst] $flag
    }
    $net setDoNotTouch $net_flag
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested connected jumper
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsConnectedToTerm $connected
      $copy setIsJumper $jumper
    }
  }
  foreach {cell flag} $cells {
    if {$flag} {
      $cell setDoNotTouch 1
    }
  }
}

# FILL, VIEWS AND EXTRACTION
# As the base's finishing stage: plain fill, the DEF without the notch's obstructions and blockages, and one SPEF a
# corner with the extracted RC scaled by 12%.
proc finish_round {} {
  set added 0
  set resized 0
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} {
      incr added
    } elseif {[lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[lindex [dict get $::before $name] 2] ne [$inst getLocation]} {
      incr moved
    }
  }
  note "cells after antenna repair: $added added, $resized resized, $moved moved, [expr {$added + $resized + $moved}] in all"

  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fill_cells
  check_placement
  global_connect
  thaw_clock_tree
  write_db $::eco_out/final.odb

  write_layout_def $::eco_out/final.def
  write_verilog -remove_cells $fill_cells $::eco_out/final.v

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::eco_out/final_slow.spef
  adjust_rc -res_factor 0.88 -cc_factor 0.88 -gndc_factor 0.88
  write_spef $::eco_out/final_fast.spef
  close $::summary
}
