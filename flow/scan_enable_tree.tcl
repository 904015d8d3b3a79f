set block [ord::get_db_block]
set tree_start [clock milliseconds]

# PLACEMENT TREE
# The port buffer is found from the port, because insert_buffer adds a number to its name.
set root ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match scan_enable_input* [[$iterm getInst] getName]]} {
    set root [$iterm getInst]
  }
}
if {$root eq "" || [[$root findITerm Y] getNet] eq "NULL"} {
  utl::error FLW 761 "scan_en has no port buffer scan_enable_input driving a net"
}
set root_net [[$root findITerm Y] getNet]

set loads {}
set old_cells {}
set old_nets {}
set pending [list [list $root_net 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  if {[llength [$net getBTerms]]} {
    utl::error FLW 762 "scan enable net [$net getName] reaches a port"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend old_cells $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend old_nets $output
        lappend pending [list $output [expr {$inverted ^ [string match INV* $master]}]]
      }
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
}

# Every load must see scan_en itself, since the new tree has buffers only.
if {![llength $loads]} {
  utl::error FLW 765 "scan_enable_input drives no loads"
}
foreach entry $loads {
  lassign $entry iterm inverted
  if {$inverted} {
    utl::error FLW 763 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
  }
}

set removed [dict create buffers 0 inverters 0]
foreach entry $loads {
  [lindex $entry 0] disconnect
}
foreach inst $old_cells {
  dict incr removed [expr {[string match INV* [[$inst getMaster] getName]] ? "inverters" : "buffers"}]
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# GROUPING
# Items are {x y weight payload}. A set heavier than the limit, or wider than the span, is cut across its
# longer side where the two sides need parts in the ratio floor(n/2) to ceil(n/2), n being the parts that the
# whole set needs. The parts then come out compact and close to the limit.
proc partition {items limit {span ""}} {
  set total [tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {$span ne "" && max($width, $height) > $span}]
  if {($total <= $limit && !$wide) || [llength $items] < 2} {
    return [list $items]
  }
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]

  set parts [expr {max(2, ($total + $limit - 1) / $limit)}]
  set share [expr {double($total) * ($parts / 2) / $parts}]
  set cut 1
  set sum [lindex $items 0 2]
  set best [expr {abs($sum - $share)}]
  for {set index 1} {$index < [llength $items] - 1} {incr index} {
    incr sum [lindex $items $index 2]
    if {abs($sum - $share) < $best} {
      set best [expr {abs($sum - $share)}]
      set cut [expr {$index + 1}]
    }
  }
  return [concat [partition [lrange $items 0 [expr {$cut - 1}]] $limit $span] \
    [partition [lrange $items $cut end] $limit $span]]
}

proc centroid {items} {
  set total 0
  set x 0
  set y 0
  foreach item $items {
    lassign $item item_x item_y weight
    incr total $weight
    incr x [expr {$weight * $item_x}]
    incr y [expr {$weight * $item_y}]
  }
  return [list [expr {round(double($x) / $total)}] [expr {round(double($y) / $total)}]]
}

# Macros with the rows' halo around them, and placement blockages. The flow does not pass the floorplan's
# halo settings to the tree step, so the gap is a setting of its own.
set obstacles {}
set halo_x [ord::microns_to_dbu $::env(SCAN_ENABLE_MACRO_GAP)]
set halo_y $halo_x
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A buffer whose centroid falls on a macro goes to the nearest point outside it, to avoid a long move in
# legalization.
proc add_buffer {master name x y obstacles} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $obstacles {
      lassign $box x_min y_min x_max y_max
      if {$x > $x_min - $width / 2 && $x < $x_max + $width / 2 && \
          $y > $y_min - $height / 2 && $y < $y_max + $height / 2} {
        set exits [list [list [expr {$x - $x_min}] [expr {$x_min - $width}] $y] \
          [list [expr {$x_max - $x}] [expr {$x_max + $width}] $y] \
          [list [expr {$y - $y_min}] $x [expr {$y_min - $height}]] \
          [list [expr {$y_max - $y}] $x [expr {$y_max + $height}]]]
        lassign [lindex [lsort -integer -index 0 $exits] 0] gap x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]

  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc input_item {buffer} {
  lassign [$buffer getLocation] x y
  set master [$buffer getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] 1 [$buffer findITerm A]]
}

# LEAVES
# A leaf takes whole clock leaves, one or a few neighbouring ones. A clock leaf over the fanout or the span
# is cut first. Clock gates come as single items and join the leaf around them.
set leaf_fanout $::env(SCAN_ENABLE_LEAF_FANOUT)
set leaf_span [ord::microns_to_dbu $::env(SCAN_ENABLE_LEAF_SPAN)]
set clock_leaves [dict create]
set atoms {}
set load_kinds [dict create]
foreach entry $loads {
  set iterm [lindex $entry 0]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set clock_net "NULL"
  if {[regexp {^(SDF|DFF)} $master]} {
    set clock_net [[$inst findITerm CLK] getNet]
    dict incr load_kinds flops
  } elseif {[string match ICG* $master]} {
    dict incr load_kinds "clock gates"
  } else {
    dict incr load_kinds "other cells"
  }
  if {$clock_net eq "NULL"} {
    lappend atoms [list $x $y 1 [list $iterm]]
  } else {
    dict lappend clock_leaves [$clock_net getName] [list $x $y 1 $iterm]
  }
}
dict for {name pins} $clock_leaves {
  foreach part [partition $pins $leaf_fanout $leaf_span] {
    lappend atoms [list {*}[centroid $part] [llength $part] [lmap pin $part {lindex $pin 3}]]
  }
}

set leaf_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_LEAF_BUFFER)]
set branch_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BRANCH_BUFFER)]
if {$leaf_master eq "NULL" || $branch_master eq "NULL"} {
  utl::error FLW 764 "scan enable buffer $::env(SCAN_ENABLE_LEAF_BUFFER) or $::env(SCAN_ENABLE_BRANCH_BUFFER) not found"
}
set leaf_count 0
set leaf_nets {}
set leaf_fanouts {}
set items {}
foreach group [partition $atoms $leaf_fanout $leaf_span] {
  lassign [centroid $group] x y
  set buffer [add_buffer $leaf_master scan_enable_leaf_[incr leaf_count] $x $y $obstacles]
  set net [[$buffer findITerm Y] getNet]
  set sinks [concat {*}[lmap atom $group {lindex $atom 3}]]
  foreach iterm $sinks {
    $iterm connect $net
  }
  lappend leaf_nets $net
  lappend leaf_fanouts [llength $sinks]
  lappend items [input_item $buffer]
}

# BRANCHES
# The slew of a branch net grows with the square of its length. An input farther than the reach from its
# driver is fed through repeaters spaced evenly on the way.
set ::scan_enable_branches 0
proc feed {net x y item master obstacles} {
  lassign $item sink_x sink_y weight iterm
  set reach [ord::microns_to_dbu $::env(SCAN_ENABLE_BRANCH_REACH)]
  set hops [expr {(abs($sink_x - $x) + abs($sink_y - $y) + $reach - 1) / $reach}]
  set nets {}
  for {set hop 1} {$hop < $hops} {incr hop} {
    set buffer [add_buffer $master scan_enable_branch_[incr ::scan_enable_branches] \
      [expr {$x + ($sink_x - $x) * $hop / $hops}] [expr {$y + ($sink_y - $y) * $hop / $hops}] $obstacles]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm Y] getNet]
    lappend nets $net
  }
  $iterm connect $net
  return $nets
}

# Branch levels by location
set branch_nets [list $root_net]
set branch_fanouts {}
set repeater_nets {}
set levels 0
while {[llength $items] > $::env(SCAN_ENABLE_BRANCH_FANOUT)} {
  incr levels
  set next {}
  foreach group [partition $items $::env(SCAN_ENABLE_BRANCH_FANOUT)] {
    lassign [centroid $group] x y
    set buffer [add_buffer $branch_master scan_enable_branch_[incr ::scan_enable_branches] $x $y $obstacles]
    set net [[$buffer findITerm Y] getNet]
    lappend branch_nets $net
    lappend branch_fanouts [llength $group]
    set next_item [input_item $buffer]
    foreach item $group {
      lappend repeater_nets {*}[feed $net {*}[lrange $next_item 0 1] $item $branch_master $obstacles]
    }
    lappend next $next_item
  }
  set items $next
}
lassign [[$root findITerm Y] getAvgXY] found x y
foreach item $items {
  lappend repeater_nets {*}[feed $root_net $x $y $item $branch_master $obstacles]
}
lappend branch_nets {*}$repeater_nets
global_connect
detailed_placement
estimate_parasitics -placement

# SUMMARY
proc worst_slew {nets corner} {
  set scenes [sta::find_scenes $corner]
  set worst [list 0.0 ""]
  foreach net $nets {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        set slew [sta::Vertex_slew_scenes_string $vertex $edge $scenes max 0 3]
        if {$slew > [lindex $worst 0]} {
          set worst [list $slew [get_full_name $pin]]
        }
      }
    }
  }
  return $worst
}

proc average {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

puts [format "Scan enable tree: %d buffers and %d inverters of placement's tree removed, %d leaves and %d branch\
  buffers added" [dict get $removed buffers] [dict get $removed inverters] $leaf_count $::scan_enable_branches]
puts [format "Scan enable loads: %d (%s) on %d clock leaves" [llength $loads] \
  [join [lmap {kind count} $load_kinds {format "%d %s" $count $kind}] {, }] [dict size $clock_leaves]]
puts [format "Scan enable leaves: fanout max %d, mean %.1f, min %d" [tcl::mathfunc::max {*}$leaf_fanouts] \
  [average $leaf_fanouts] [tcl::mathfunc::min {*}$leaf_fanouts]]
puts [format "Scan enable branches: %d levels, fanout max %d, mean %.1f, %d repeaters, %d loads on the port buffer" \
  $levels [tcl::mathfunc::max 0 {*}$branch_fanouts] [average $branch_fanouts] [llength $repeater_nets] \
  [expr {[llength [$root_net getITerms]] - 1}]]

# The functional constraints hold scan_en at 0 and leave its nets without slews. The case analysis is lifted
# for these figures alone.
unset_case_analysis [get_ports scan_en]
sta::find_delays
foreach corner $::env(CORNERS) {
  lassign [worst_slew $leaf_nets $corner] leaf_slew leaf_pin
  lassign [worst_slew $branch_nets $corner] branch_slew branch_pin
  puts [format "Scan enable slew %s, placement parasitics: SE pins %.1f ps (%s), buffer inputs %.1f ps (%s)" \
    $corner $leaf_slew $leaf_pin $branch_slew $branch_pin]
}
set_case_analysis 0 [get_ports scan_en]
puts [format "Scan enable tree built in %.1f s" [expr {([clock milliseconds] - $tree_start) / 1000.0}]]
