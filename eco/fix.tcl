source flow/load.tcl
source flow/settings.tcl
set ::clock_tree_built 1

set start $::env(FIX_START)
set out $::env(FIX_OUT)
set reports $out/reports
file mkdir $reports
set summary [open $reports/fix.txt w]
proc note {text} {
  puts $::summary $text
  flush $::summary
  utl::info FLW 801 $text
}

read_corners
read_db $start/final.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set ::block $block
set dbu [$block getDbUnitsPerMicron]

# START TIMING
# On the start's own extraction.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $start/final_$corner.spef
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  note [format "start %s: setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# SPARE CELLS
# A spare is taken by its group and master, the first free one in name order. Spares stay do-not-touch once used.
set used {}
proc take {group master} {
  set names [lsort -dictionary [lmap inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_${group}_\\d+$" $name] || [[$inst getMaster] getName] ne $master} continue
    set name
  }]]
  foreach name $names {
    if {[lsearch -exact $::used $name] < 0} {
      lappend ::used $name
      return [$::block findInst $name]
    }
  }
  utl::error FLW 802 "spare group $group has no free $master"
}

proc existing {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 803 "net $name is missing"
  }
  return $net
}

# Every net whose pins change is recorded with the layers of its old wire.
set changed [dict create]
proc touch {net} {
  dict set ::changed [$net getName] $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch 0
  }
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# A gate: group, master, output net, and its inputs as pin and net pairs. Inputs that are not named keep their tie.
set gates {}
proc gate {label group master output inputs} {
  set inst [take $group $master]
  set net [$::block findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $output]
  }
  set pin [expr {[string match *buf* $master] || [string match *a21o* $master] || [string match *mux* $master] ? "X" : "Y"}]
  join_pin $inst $pin $net
  foreach {input name} $inputs {
    join_pin $inst $input [existing $name]
  }
  $inst setDoNotTouch 1
  lappend ::gates [list $label [$inst getName] $master $output $inputs]
}

# DIFFERENCE RANGE
# A difference of -512 (10'h200) leaves as -511: bit 0 of the output register takes dif5[0] or the pattern. The term
# joins ahead of the nor2b that clears the register while valid[5] is low or in reset, since dif5 has no reset.
# Beamlet 1 is built in group 13, beside its registers, with one NOR2 from group 14, whose inverter drives that leg
# back. Beamlet 0 is built in group 14, with its middle four bits reduced in group 15. Group 15's buffer drives the
# leg back to 14, and group 14's buffer the leg to the clear gate. Group 0, behind map SRAM 0, is nearer by distance
# but about 450 um away by wire.
proc dif {beamlet bit} {
  return "u_beamlet${beamlet}.u_compare.dif5\\\[$bit\\\]"
}

gate b1.n56 14 sg13g2_nor2_1 fix_b1_n56_far [list A [dif 1 5] B [dif 1 6]]
gate b1.o56 14 sg13g2_inv_2 fix_b1_o56 {A fix_b1_n56_far}
gate b1.n56l 13 sg13g2_inv_2 fix_b1_n56 {A fix_b1_o56}
gate b1.n12 13 sg13g2_nor2_1 fix_b1_n12 [list A [dif 1 1] B [dif 1 2]]
gate b1.n34 13 sg13g2_nor2_1 fix_b1_n34 [list A [dif 1 3] B [dif 1 4]]
gate b1.n78 13 sg13g2_a22oi_1 fix_b1_n78 [list A1 [dif 1 7] A2 [dif 1 7] B1 [dif 1 8] B2 [dif 1 8]]
gate b1.u 13 sg13g2_nand2_1 fix_b1_u {A fix_b1_n12 B fix_b1_n34}
gate b1.v 13 sg13g2_nand2_1 fix_b1_v {A fix_b1_n56 B fix_b1_n78}
gate b1.nv 13 sg13g2_inv_2 fix_b1_nv {A fix_b1_v}
gate b1.t 13 sg13g2_mux2_1 fix_b1_t [list S fix_b1_u A0 [dif 1 9]]
gate b1.f 13 sg13g2_a21o_1 fix_b1_dif0 [list A1 fix_b1_t A2 fix_b1_nv B1 [dif 1 0]]

gate b0.n34 15 sg13g2_nor2_1 fix_b0_n34 [list A [dif 0 3] B [dif 0 4]]
gate b0.n56 15 sg13g2_nor2_1 fix_b0_n56 [list A [dif 0 5] B [dif 0 6]]
gate b0.o36 15 sg13g2_nand2_1 fix_b0_o36_far {A fix_b0_n34 B fix_b0_n56}
gate b0.o36l 15 sg13g2_buf_2 fix_b0_o36 {A fix_b0_o36_far}
gate b0.n12 14 sg13g2_nor2_1 fix_b0_n12 [list A [dif 0 1] B [dif 0 2]]
gate b0.n78 14 sg13g2_a22oi_1 fix_b0_n78 [list A1 [dif 0 7] A2 [dif 0 7] B1 [dif 0 8] B2 [dif 0 8]]
gate b0.u 14 sg13g2_nand2_1 fix_b0_u {A fix_b0_n12 B fix_b0_n78}
gate b0.nv 14 sg13g2_inv_2 fix_b0_nv {A fix_b0_o36}
gate b0.t 14 sg13g2_mux2_1 fix_b0_t [list S fix_b0_u A0 [dif 0 9]]
gate b0.f 14 sg13g2_a21o_1 fix_b0_dif0_far [list A1 fix_b0_t A2 fix_b0_nv B1 [dif 0 0]]
gate b0.fl 14 sg13g2_buf_2 fix_b0_dif0 {A fix_b0_dif0_far}

foreach {beamlet clear} {0 _75029_ 1 _73185_} {
  set inst [$block findInst $clear]
  if {$inst eq "NULL" || [[[$inst findITerm B_N] getNet] getName] ne [dif $beamlet 0]} {
    utl::error FLW 804 "the clear gate of beamlet $beamlet is not $clear on dif5\[0\]"
  }
  join_pin $inst B_N [existing fix_b${beamlet}_dif0]
}

# METAL REVISION
# Bit 0 of the ring node's outgoing data is set when this slice answers a read of address 0x03. The read reply
# (in_valid, position 2, target, read) and the address decode are taken from nets that the ring node already has,
# all routed below Metal4: _19917_ is !position[1], _19919_ !target, _19926_ position[0] | !in_valid, _19843_
# !(access_address[1] & access_address[0]), _19844_ access_address[3:2] == 0 and _20017_ access_address[7:4] == 0.
# The term joins at the D pin of out_data[0], whose register has an asynchronous reset.
gate rev.p 4 sg13g2_nor2_1 fix_rev_target {A _19917_ B _19919_}
gate rev.q 4 sg13g2_nor2_1 fix_rev_valid {A u_ring_node.write B _19926_}
gate rev.r 4 sg13g2_nand2_1 fix_rev_idle {A fix_rev_target B fix_rev_valid}
gate rev.s 4 sg13g2_nand2_1 fix_rev_high {A _19844_ B _20017_}
gate rev.a 4 sg13g2_a22oi_1 fix_rev_address {A1 fix_rev_high A2 fix_rev_high B1 _19843_ B2 _19843_}
gate rev.n 4 sg13g2_inv_2 fix_rev_reply {A fix_rev_idle}
set next_data {u_ring_node.next_data\[0\]}
gate rev.d 4 sg13g2_a21o_1 fix_rev_data0 [list A1 fix_rev_reply A2 fix_rev_address B1 $next_data]
set register [$block findInst {u_ring_node.out_data\[0\]$_DFF_PN0_}]
if {$register eq "NULL" || [[[$register findITerm D] getNet] getName] ne $next_data} {
  utl::error FLW 805 "out_data\[0\] is not fed by next_data\[0\]"
}
join_pin $register D [existing fix_rev_data0]

# GATE TABLE
set table [open $out/spares_used.txt w]
foreach entry $gates {
  lassign $entry label inst master output inputs
  puts $table [format "%-9s %-12s %-16s %s <- %s" $label $inst $master $output [join $inputs " "]]
}
close $table
note "spares used: [llength $used] in groups [lsort -unique -integer [lmap name $used {lindex [split $name _] 1}]]"

# BUDGET
# The stage from dif5 to the output register, and the ring term, timed before routing with every net estimated from
# its placement.
estimate_parasitics -placement
foreach {label pin} {beamlet0 _75029_/Y beamlet1 _73185_/Y revision {u_ring_node.out_data\[0\]$_DFF_PN0_/D}} {
  foreach {corner kind} {slow max fast min} {
    set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $kind -corner $corner] 0]
    note [format "budget %-9s %s %s: slack %.3f ns, arrival %.3f ns" $label $corner $kind \
      [sta::time_sta_ui [$path slack]] [sta::time_sta_ui [$path data_arrival_time]]]
  }
}

# NETS TO ROUTE
# Each net whose pins changed loses its old wire, which ran on Metal1 to Metal3 only for every one of them (the check
# below stops otherwise), and gets guides on Metal1 to Metal3 over its pins. The router then routes only these nets
# and the masks above Metal3 keep every shape.
set layer_names {Metal1 Metal2 Metal3}
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      lappend layers [$layer getName]
    }
  }
  return [lsort -unique $layers]
}

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc snap {values value direction} {
  set best [lindex $values 0]
  foreach point $values {
    if {$direction < 0 && $point <= $value} {
      set best $point
    }
    if {$direction > 0 && $point >= $value} {
      return $point
    }
  }
  return [expr {$direction > 0 ? [lindex $values end] : $best}]
}

set tech [ord::get_db_tech]
set routed {}
dict for {name net} $changed {
  set layers [wire_layers $net]
  foreach layer $layers {
    if {$layer ni $layer_names} {
      utl::error FLW 806 "net $name has wire on $layer, which the fix keeps"
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] < 2} {
    lappend routed $name
    note "net $name: [llength $boxes] pin left, wire removed"
    continue
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set margin [expr {round(5.0 * $dbu)}]
  set x0 [snap $grid_x [expr {$x0 - $margin}] -1]
  set y0 [snap $grid_y [expr {$y0 - $margin}] -1]
  set x1 [snap $grid_x [expr {$x1 + $margin}] 1]
  set y1 [snap $grid_y [expr {$y1 + $margin}] 1]
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  foreach layer $layer_names {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $box 0
  }
  lappend routed $name
  note [format "route %-40s pins %2d, old wire on %s, box %.0f x %.0f um" $name [llength $boxes] \
    [expr {[llength $layers] ? [join $layers ,] : "none"}] [expr {($x1 - $x0) / double($dbu)}] \
    [expr {($y1 - $y0) / double($dbu)}]]
}
set file [open $out/fix_nets.txt w]
puts $file [join $routed \n]
close $file
note "nets routed: [llength $routed]"

# DETAILED ROUTING
# The router's top layer is Metal3. The clock nets, and the nets of ports on Metal4, stand as special wires while it
# runs (flow/held_wires.tcl): the router otherwise drops a port's pin above its top layer down to it with a route of
# its own, and stops on a port net that is already routed (DRT-0415).
exec openroad -python -no_init -no_splash eco/clock_shapes.py $start/final.odb $out/clock_shapes.txt \
  >& $reports/clock_shapes.log
set ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
    lappend ports [$net getName]
  }
}
exec openroad -python -no_init -no_splash eco/clock_shapes.py $start/final.odb $out/port_shapes.txt {*}$ports \
  >& $reports/port_shapes.log
source flow/held_wires.tcl
hold_wires [list $out/clock_shapes.txt $out/port_shapes.txt] [dict create]

# Every other net keeps its wire and loses its global route guides, which reach above Metal3 (DRT-0155).
foreach net [$block getNets] {
  if {[lsearch -exact $routed [$net getName]] < 0} {
    $net clearGuides
  }
}
set_routing_layers -signal Metal1-Metal3 -clock Metal1-Metal3
detailed_route -droute_end_iter 30 -verbose 1 -output_drc $reports/drc.rpt
release_wires
set markers 0
if {[file exists $reports/drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/drc.rpt]]
}
note "detailed route: $markers markers"
write_db $out/routed.odb
if {$markers > 0} {
  utl::error FLW 807 "the fix's routing ends with $markers markers"
}
close $summary
