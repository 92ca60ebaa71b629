# HELD WIRES
# The detailed router reworks the wires of nets next to its markers, the clock nets among them, whatever their wire
# type. While it runs, each held net is therefore a special net: its wire is detached and its shapes, written out by
# eco/clock_shapes.py, stand as special wires. The router then routes round them and the net gets its own wire back
# unchanged. Its global route guides are set aside meanwhile, or the router takes the net for one to route
# (DRT-0218), and its pins are disconnected, or the router, which computes no access point for a special net's pins,
# stops when it writes them back (DRT-0300, or a crash in setAccessPoint). Nets in the dict free are not held.
proc hold_wires {files free} {
  set ::held [dict create]
  set tech [ord::get_db_tech]
  set lines {}
  foreach path $files {
    set file [open $path]
    lappend lines {*}[split [string trimright [read $file] \n] \n]
    close $file
  }
  foreach line $lines {
    lassign [split $line " "] name layer x0 y0 x1 y1
    if {[dict exists $free $name]} continue
    if {![dict exists $::held $name]} {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 705 "held net $name is missing"
      }
      # A diode from the antenna repair takes the wire off its net, which is then routed, not held.
      if {[$net getWire] eq "NULL"} {
        dict set free $name 1
        lappend ::unheld $name
        continue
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
  note "wires held: [dict size $::held] nets"
  flush stdout
}

proc release_wires {} {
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

# LEGALIZATION BESIDE HELD WIRES
# The clock nets' Metal1 jogs run over free sites between their pins. A new or resized cell placed on one would
# short it through its own Metal1, and the router, which holds the clock wires, neither moves nor reports it (a
# second round's hold buffers shorted four clock nets to VDD, VSS and their own nets). Those sites are blocked
# while the cells are legalized. A new, resized or moved cell under a clock net's Metal2 can leave its net no access
# that clears the held wire (a resized buffer under a clock via on release 1.1's first base; the router left a
# Metal2 short), so each such cell is legalized again with the Metal2 shapes above it blocked, three times at most.
# Cells that kept their master stay locked meanwhile. The dict before gives each old cell's master, placement status
# and location, and the proc returns the number of new or resized cells and of Metal2 shapes blocked.
proc legalize_beside_held {before shapes_file} {
  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    } else {
      incr changed
    }
  }

  set blockages {}
  set metal2 {}
  set file [open $shapes_file]
  while {[gets $file line] >= 0} {
    lassign [split $line " "] name layer x0 y0 x1 y1
    if {$layer eq "Metal2"} {
      lappend metal2 [list [expr {$x0 - 240}] [expr {$y0 - 240}] [expr {$x1 + 240}] [expr {$y1 + 240}]]
    }
    if {$layer ne "Metal1"} continue
    lappend blockages [odb::dbBlockage_create $::block [expr {$x0 - 240}] $y0 [expr {$x1 + 240}] $y1]
  }
  close $file
  detailed_placement

  set under 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set hits {}
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name]} {
        lassign [dict get $before $name] master status location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
      }
      set box [$inst getBBox]
      foreach shape $metal2 {
        lassign $shape x0 y0 x1 y1
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
          lappend hits $shape
        }
      }
    }
    if {![llength $hits]} break
    foreach shape [lsort -unique $hits] {
      lappend blockages [odb::dbBlockage_create $::block {*}$shape]
      incr under
    }
    detailed_placement
  }

  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 1]
    }
  }
  return [list $changed $under]
}
