set_thread_count $::env(NUM_CORES)

proc read_corners {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

proc read_stage {name} {
  read_corners
  read_db $::env(FLOW_BUILD)/$name.odb
  read_sdc $::env(FUNC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc write_stage {name} {
  write_db $::env(FLOW_BUILD)/$name.odb
}

# The layout's DEF. The notch's obstructions and the placement blockages mean nothing in the layout, so they go, and
# the die area is written as the L, with the notch taken from its hard blockage, so that the GDS boundary is the L.
proc write_layout_def {file} {
  set block [ord::get_db_block]
  set notch ""
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set notch [$blockage getBBox]
    }
  }
  if {$notch eq ""} {
    utl::error FLW 901 "No notch blockage to draw the L from."
  }
  set x [$notch xMin]
  set y [$notch yMin]
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  write_def $file
  set die [$block getDieArea]
  set x1 [$die xMax]
  set y1 [$die yMax]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set old "DIEAREA ( [$die xMin] [$die yMin] ) ( $x1 $y1 ) ;"
  set new "DIEAREA ( 0 0 ) ( $x1 0 ) ( $x1 $y ) ( $x $y ) ( $x $y1 ) ( 0 $y1 ) ;"
  if {[$die xMin] != 0 || [$die yMin] != 0 || [string first $old $text] < 0} {
    utl::error FLW 902 "The DEF's die area is not the rectangle ($old), so the L cannot be drawn."
  }
  set channel [open $file w]
  puts -nonewline $channel [string map [list $old $new] $text]
  close $channel
}

# Constant inputs share tie cells, eight pins at most (the Liberty fanout limit). The pins of one SRAM are taken in
# order along its pin edge and the bits of one register in bit order, so that each tie serves close neighbours.
proc share_ties {tie_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tie_cell]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set port [$mterm getName]
    }
  }

  set groups [dict create]
  set old {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    lappend old $inst
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} continue
      set name [$load getName]
      if {[[$load getMaster] isBlock]} {
        set key $name
        set order [[[$iterm getMTerm] getBBox] xMin]
      } elseif {[regexp {^(.*)\\\[(\d+)\\\]([^\[\]]*)$} $name -> base order suffix]
          && [regexp {^sg13g2_s?df} [[$load getMaster] getName]]} {
        set key "$base|[[$iterm getMTerm] getName]"
      } else {
        set key "$name|[[$iterm getMTerm] getName]"
        set order 0
      }
      dict lappend groups $key [list $order $iterm]
    }
  }

  set kind [string range $tie_cell end-1 end]
  set count 0
  dict for {key members} $groups {
    regsub {\|.*$} $key {} base
    regsub {\.u_sram$} $base {} base
    set members [lsort -integer -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first 8} {
      set name ${base}_tie${kind}_[expr {$first / 8}]
      while {[$block findInst $name] ne "NULL"} {
        append name _
      }
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $port] connect $net
      foreach member [lrange $members $first [expr {$first + 7}]] {
        set iterm [lindex $member 1]
        $iterm disconnect
        $iterm connect $net
      }
      incr count
    }
  }

  foreach inst $old {
    set net [[$inst findITerm $port] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 11 "$count $tie_cell cells for [dict size $groups] groups of constant pins."
}
