lassign $argv folder
set revisions [lrange $argv 1 end]

proc read_report {path} {
  if {![file exists $path]} {
    puts "integration_figures: FAIL, no report $path"
    exit 1
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

# FIGURES OF ONE REVISION
# Pins, port wires, straps and chains do not depend on the corner and are taken from the slow report.
proc figures {name slow fast} {
  set figures [dict create]
  foreach line $slow {
    if {[regexp {^(\S+)\s+(Metal\d|TopMetal\d)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+(\S+)\s} $line -> edge layer count from to pitch]} {
      dict set figures "pins, $edge edge" [format "%d on %s, %.2f to %.2f, pitch %s" $count $layer $from $to $pitch]
    } elseif {[regexp {^port (\S+)\s+INPUT\s+([\d.]+) um} $line -> port length]} {
      if {$port in {clk ring_clk}} {
        dict set figures "input wire, $port (um)" $length
      } elseif {![dict exists $figures "input wire, longest data (um)"]
          || $length > [lindex [dict get $figures "input wire, longest data (um)"] 0]} {
        dict set figures "input wire, longest data (um)" "$length ($port)"
      }
    } elseif {[regexp {^supply (\S+): (\d+) straps on (\S+), .* pitch (\S+) um, x (\S+) to (\S+), y from (\S+) to (\S+)$} $line \
        -> rail count layer pitch x0 x1 y0 y1]} {
      dict set figures "straps, $rail" "$count on $layer, pitch $pitch, x $x0 to $x1"
      dict set figures "straps, $rail, south ends (um)" $y0
      dict set figures "straps, $rail, north ends (um)" $y1
    } elseif {[regexp {^chain (\d+): .*, (\d+) flops, (\d+) repeaters \((\d+) inverting\)} $line -> chain flops repeaters inverting]} {
      dict lappend figures chains [list $flops $repeaters $inverting]
    } elseif {[regexp {^scan flops (\d+), chained (\d+), in no chain (\d+).*spare flops (\d+)$} $line -> flops chained loose spares]} {
      dict set figures "scan flops chained, outside, spare" "$chained of $flops, $loose, $spares"
    }
  }
  if {[dict exists $figures chains]} {
    set chains [dict get $figures chains]
    dict unset figures chains
    set repeaters [tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 1}]]
    set inverting [tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 2}]]
    dict set figures "scan chains, flops per chain" [join [lsort -unique -integer [lmap chain $chains {lindex $chain 0}]] /]
    dict set figures "scan chains, repeaters (inverting)" "$repeaters ($inverting)"
  }

  # Clock insertion is the latency midway between early and late arrival: mean and spread, at each corner.
  foreach line [concat $slow $fast] {
    if {[regexp {^(clk|ring_clk)\s+(slow|fast)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s} $line \
        -> clock corner group count low mean high spread]} {
      dict set figures "insertion $clock $corner, $group (ns)" "$mean, spread $spread ($count)"
    }
  }
  return $figures
}

# ONE FILE PER REVISION
set all [dict create]
set order {}
foreach revision $revisions {
  lassign [split $revision :] name database period
  set slow [read_report $folder/${name}_slow.txt]
  set fast [read_report $folder/${name}_fast.txt]
  set figures [dict merge [dict create database $database "period (ns)" $period] [figures $name $slow $fast]]
  foreach key [dict keys $figures] {
    if {$key ni $order} {
      lappend order $key
    }
  }
  dict set all $name $figures

  set file [open $folder/$name.txt w]
  puts $file "revision $name, $database, period $period ns"
  puts $file ""
  puts $file [join $slow \n]
  puts $file ""
  puts $file [join [lsearch -all -inline -regexp $fast {^(clock|clk|ring_clk) }] \n]
  close $file
}

# SUMMARY TABLE
set width 40
dict for {name figures} $all {
  dict for {key value} $figures {
    set width [expr {max($width, [string length $value] + 2)}]
  }
}
set file [open $folder/summary.txt w]
set header [format %-40s figure]
dict for {name figures} $all {
  append header [format " %-*s" $width $name]
}
puts $file $header
foreach key $order {
  set line [format %-40s $key]
  dict for {name figures} $all {
    set value -
    if {[dict exists $figures $key]} {
      set value [dict get $figures $key]
    }
    append line [format " %-*s" $width $value]
  }
  puts $file [string trimright $line]
}
close $file
puts [exec cat $folder/summary.txt]
