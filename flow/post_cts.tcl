source [file dirname [info script]]/stage_report.tcl

set block [ord::get_db_block]

# CONSTRAINTS ON THE BUILT TREE
# Port delays now count from the registers' mean clock arrival, which the SDC measures when it is read
# with the tree built.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
estimate_parasitics -placement

# STRAY REGISTERS
# The tree builder hangs a few registers straight on branch nets, beside clock buffers and its dummy loads,
# where they see a slow edge and arrive early. Each moves to the nearest leaf net below its branch.
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend children $inst
    }
  }
  return $children
}

proc nearest_leaf {net x y} {
  while {[llength [set children [clock_children $net]]]} {
    set best ""
    foreach child $children {
      lassign [$child getLocation] child_x child_y
      set gap [expr {abs($child_x - $x) + abs($child_y - $y)}]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $child $gap]
      }
    }
    set net [[[lindex $best 0] findITerm Y] getNet]
  }
  return $net
}

set strays 0
foreach port {clk_core clk_reg} {
  foreach entry [clock_tree_nets $port] {
    set net [lindex $entry 0]
    if {![llength [clock_children $net]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        set leaf [nearest_leaf $net $x $y]
        $iterm disconnect
        $iterm connect $leaf
        incr strays
      }
    }
  }
}
puts "Registers moved from branch nets to leaf nets: $strays"

# LEAF DRIVERS
# The tree builder leaves some leaf buffers at their branch point, up to 100 um from the registers they drive,
# and on the short clk_reg tree one leaf reaches registers 170 um apart. Their slew then breaks the clock pin
# limit. The registers of such a leaf are split into groups no wider than CLOCK_LEAF_SPAN, each group gets a
# copy of the buffer, and every leaf buffer moves to the centre of its registers, so that the long wire is
# driven from the level above.
proc leaf_sinks {net driver} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$iterm eq $driver} {
      continue
    }
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]} {
      return {}
    }
    lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
  }
  return $sinks
}

proc centre {sinks} {
  set count [expr {double([llength $sinks])}]
  return [list [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count)}] \
    [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $count)}]]
}

# The clock gate above a net, or the port's net for a free branch.
proc gate_above {net} {
  while {[set driver [net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

set orphans {}
set span [ord::microns_to_dbu $::env(CLOCK_LEAF_SPAN)]
set leaf_limit [ord::microns_to_dbu $::env(CLOCK_LEAF_OFFSET)]
set moved 0
set split 0
foreach port {clk_core clk_reg} {
  foreach entry [clock_tree_nets $port] {
    set net [lindex $entry 0]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks [leaf_sinks $net $driver]
    if {![llength $sinks]} {
      continue
    }
    set buffer [$driver getInst]

    # Each group grows around the westernmost sink that is still free.
    set groups {}
    set free [lsort -integer -index 1 $sinks]
    while {[llength $free]} {
      lassign [lindex $free 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach sink $free {
        if {abs([lindex $sink 1] - $seed_x) <= $span && abs([lindex $sink 2] - $seed_y) <= $span} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      lappend groups $group
      set free $rest
    }
    foreach group [lrange $groups 1 end] {
      if {[llength $group] < $::env(CLOCK_LEAF_MIN_GROUP)} {
        lappend orphans [list [gate_above $net] $net $group]
        continue
      }
      set copy [odb::dbInst_create [ord::get_db_block] [$buffer getMaster] "[$buffer getName]_split[incr split]"]
      set copy_net [odb::dbNet_create [ord::get_db_block] "[$copy getName]_clock"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$buffer findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $copy_net
      }
      $copy setLocation {*}[centre $group]
      $copy setPlacementStatus PLACED
    }

    lassign [centre [lindex $groups 0]] x y
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > $leaf_limit} {
      $buffer setLocation $x $y
      incr moved
    }
  }
}

# A group of a split leaf too small for the split (a lone port register far from its leaf, say) gets its
# copy of the leaf buffer fed from a branch net under the same clock gate within SRAM_CLOCK_REACH, the latest
# one that still brings it to the registers' mean, rather than from the far leaf's own input at the end of a
# long wire. Joining the nearest leaf instead left that leaf with 132 ps of clock slew, and feeding the copy
# from a leaf net put it a whole level late.
global_connect
estimate_parasitics -placement
set feeds {}
foreach port {clk_core clk_reg} {
  foreach entry [clock_tree_nets $port] {
    set net [lindex $entry 0]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUFx12* [[[$driver getInst] getMaster] getName]] || [llength [leaf_sinks $net $driver]]} {
      continue
    }
    lappend feeds [list $net [gate_above $net] $port \
      [pin_latency "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $port slow]]
  }
}
set copy_reach [ord::microns_to_dbu $::env(SRAM_CLOCK_REACH)]
set adopted 0
foreach orphan $orphans {
  lassign $orphan gate origin group
  lassign [centre $group] x y
  set port [expr {[string match *clk_reg* [gate_above $origin]] ? "clk_reg" : "clk_core"}]
  set wanted [expr {[mean_clock_arrival $port slow] - $::env(SRAM_CLOCK_BUFFER_PS)}]
  set best ""
  foreach feed $feeds {
    lassign $feed net feed_gate feed_port latency
    if {$feed_gate ne $gate || $latency > $wanted} {
      continue
    }
    set gap [tcl::mathfunc::min {*}[lmap iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      expr {abs($pin_x - $x) + abs($pin_y - $y)}
    }]]
    if {$gap <= $copy_reach && ($best eq "" || $latency > [lindex $best 1])} {
      set best [list $net $latency]
    }
  }
  set buffer [net_driver $origin]
  set copy [odb::dbInst_create [ord::get_db_block] [[$buffer getInst] getMaster] "[[$buffer getInst] getName]_near[incr adopted]"]
  set copy_net [odb::dbNet_create [ord::get_db_block] "[$copy getName]_clock"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [expr {$best ne "" ? [lindex $best 0] : [[[$buffer getInst] findITerm A] getNet]}]
  [$copy findITerm Y] connect $copy_net
  foreach sink $group {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $copy_net
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "Leaf buffers moved to their registers: $moved, copies for split leaves: $split, copies fed from a nearer net: $adopted"

# TREE BALANCE
# The tree builder balances each gate's subtree on its own and the gates' clock pins with the free registers,
# and leaves its branches unequal where a subtree spreads wide. The tree is balanced from the root down
# against a target, the 99.5th percentile of the register arrivals at the slow corner: every child of a
# branch net (a buffer or a gate) whose latest register arrives a whole step or more before the target gets
# BUFx2 delay cells ahead of its input, one for each CLOCK_BALANCE_STEP_PS, as high in the tree as they fit,
# and its own children are then judged against the target less that delay. A register later than the target
# stays as it is. A first attempt by means (each child brought to its latest sibling's mean) left gaps of
# less than a step at every level, which added up to 74 ps.
proc tree_children {net} {
  set children {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend children [list $iterm $output]
      }
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend children [list $iterm $output]
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [list $children $sinks]
}

# Latest register arrival below a net, or "" with no register below it.
proc subtree_latest {net} {
  set name [$net getName]
  if {[dict exists $::subtree_latest $name]} {
    return [dict get $::subtree_latest $name]
  }
  lassign [tree_children $net] children sinks
  set latest ""
  foreach sink $sinks {
    set arrival [dict get $::register_arrival $sink]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  foreach child $children {
    set below [subtree_latest [lindex $child 1]]
    if {$below ne "" && ($latest eq "" || $below > $latest)} {
      set latest $below
    }
  }
  dict set ::subtree_latest $name $latest
  return $latest
}

proc plan_delays {net target} {
  foreach child [lindex [tree_children $net] 0] {
    lassign $child iterm output
    set latest [subtree_latest $output]
    if {$latest eq ""} {
      continue
    }
    set steps [expr {int(floor(($target - $latest) / $::env(CLOCK_BALANCE_STEP_PS)))}]
    if {$steps > 0} {
      dict set ::balance_plan $iterm $steps
      plan_delays $output [expr {$target - $steps * $::env(CLOCK_BALANCE_STEP_PS)}]
    } else {
      plan_delays $output $target
    }
  }
}

# Arrivals at the slow corner of the registers in clk_core's tree, into ::register_arrival; returns them sorted.
proc measure_registers {} {
  set ::register_arrival [dict create]
  set values {}
  foreach entry [clock_tree_nets clk_core] {
    foreach iterm [[lindex $entry 0] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set arrival [pin_latency $name clk_core slow]
        dict set ::register_arrival $name $arrival
        lappend values $arrival
      }
    }
  }
  return [lsort -real $values]
}

proc balance_tree {passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    set values [measure_registers]
    set target [lindex $values [expr {int(0.995 * ([llength $values] - 1))}]]
    set ::subtree_latest [dict create]
    set ::balance_plan [dict create]
    plan_delays [[[ord::get_db_block] findBTerm clk_core] getNet] $target
    set added 0
    dict for {iterm steps} $::balance_plan {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      for {set step 0} {$step < $steps} {incr step} {
        set name "clock_delay_[incr ::tree_delay_buffers]"
        insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins [list [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_clock
        incr added
      }
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set values [measure_registers]
    puts [format "Tree balance pass %d: target %.1f ps, %d delay cells on %d pins, clk_core registers %.1f to %.1f ps at the slow corner" \
      $pass $target $added [dict size $::balance_plan] [lindex $values 0] [lindex $values end]]
  }
}

set ::tree_delay_buffers 0
balance_tree 2

# REGISTER CLOCK BALANCE
# clk_reg enters aligned with clk_core, but its tree of a few dozen registers is far shorter than the core's.
# A chain of buffers at its root brings its mean arrival to clk_core's at the slow corner, so paths between the
# two domains see only the skew of the trees and need no hold buffers for the difference.
proc clock_gap {} {
  return [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_reg slow]}]
}

proc add_delay_buffers {count} {
  set port_box [[lindex [[[ord::get_db_block] findBTerm clk_reg] getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {[$port_box yMax] + [ord::microns_to_dbu $::env(SRAM_CLOCK_BUFFER_GAP)]}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -net clk_reg -location [list $x $y] \
      -buffer_name clk_reg_delay_[incr ::clock_balance_buffers]
  }
  estimate_parasitics -placement
}

set ::clock_balance_buffers 0
set gap [clock_gap]
puts [format "clk_reg arrives %.1f ps before clk_core at the slow corner" $gap]
set step 0.0
while {$gap > $step / 2.0} {
  set count [expr {$step > 0 ? max(1, round($gap / $step)) : 1}]
  add_delay_buffers $count
  set step [expr {($gap - [clock_gap]) / $count}]
  if {$step <= 0} {
    utl::error FLW 802 "delay buffers on clk_reg add no latency"
  }
  set gap [clock_gap]
}
global_connect
puts [format "clk_reg after %d delay buffers: %.1f ps from clk_core at the slow corner" $::clock_balance_buffers [clock_gap]]

# SRAM CLOCK FEED
# Each SRAM clock pin group gets one buffer next to its pins, fed from the ungated clk_core net nearby whose
# arrival brings it ahead of the registers' mean at the slow corner. A read or single-port clock leads by
# SRAM_CLOCK_LEAD. The two-port SRAMs' write clock leads by SRAM_WRITE_CLOCK_LEAD, so that the 50 ps hold of
# the write data, address and mask comes from the launching flops' clock-to-output delay and not from hold
# cells on every bit. The write pins start at the A2 registers in the channel and have most of the period.
set mean [mean_clock_arrival clk_core slow]
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set reach [ord::microns_to_dbu $::env(SRAM_CLOCK_REACH)]

# Taps are the free branch nets of the tree's own buffers. A leaf net would carry the long wire to the SRAM
# into its registers' clock slew, and a net behind a delay cell is driven by a BUFx2.
set taps {}
foreach entry [clock_tree_nets clk_core] {
  lassign $entry net gated
  set driver [net_driver $net]
  if {$gated || $driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq $::env(CLOCK_BALANCE_BUFFER)} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    continue
  }
  set pin_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  lappend taps [list $net [pin_latency $pin_name clk_core slow]]
}

proc distance {iterm x y} {
  set box [$iterm getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# The latest tap within reach that is not later than wanted, else the earliest within reach, else the
# nearest tap. Delay buffers then make up the difference.
proc choose_tap {taps x y wanted reach} {
  set best ""
  set earliest ""
  set nearest ""
  foreach tap $taps {
    lassign $tap net latency
    set gap [tcl::mathfunc::min {*}[lmap iterm [$net getITerms] {distance $iterm $x $y}]]
    if {$nearest eq "" || $gap < [lindex $nearest 1]} {
      set nearest [list $net $gap]
    }
    if {$gap > $reach} {
      continue
    }
    if {$latency <= $wanted && ($best eq "" || $latency > [lindex $best 1])} {
      set best [list $net $latency]
    }
    if {$earliest eq "" || $latency < [lindex $earliest 1]} {
      set earliest [list $net $latency]
    }
  }
  foreach choice [list $best $earliest $nearest] {
    if {$choice ne ""} {
      return [lindex $choice 0]
    }
  }
}

# Pin groups of one buffer each: {buffer_name pins lead}.
proc sram_clock_groups {sram pins} {
  set base "sram_clock_buffer_[regsub -all {[^A-Za-z0-9]+} $sram _]"
  set write [lsearch -all -inline -exact $pins wclk]
  set other [lsearch -all -inline -not -exact $pins wclk]
  if {![llength $write] || ![llength $other]} {
    return [list [list $base $pins $::env(SRAM_CLOCK_LEAD)]]
  }
  return [list [list $base $other $::env(SRAM_CLOCK_LEAD)] [list ${base}_write $write $::env(SRAM_WRITE_CLOCK_LEAD)]]
}

set ::sram_clock_feeds {}
dict for {name pins} $::sram_clock_pins {
  foreach group [sram_clock_groups $name $pins] {
    lappend ::sram_clock_feeds [list $name {*}$group]
  }
}

# The buffer sits just outside the macro edge that holds the clock pins, level with them.
set halo [ord::microns_to_dbu $::env(SRAM_CLOCK_BUFFER_GAP)]
set estimate $::env(SRAM_CLOCK_BUFFER_PS)
foreach feed $::sram_clock_feeds {
  lassign $feed name buffer_name pins lead
  set sram [$block findInst $name]
  set pin_box [[$sram findITerm [lindex $pins 0]] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set sram_box [$sram getBBox]
  set buffer_x [expr {$x - [$sram_box xMin] < [$sram_box xMax] - $x ? [$sram_box xMin] - $halo - [$buffer_master getWidth] : [$sram_box xMax] + $halo}]

  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block "${buffer_name}_clock"]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  foreach pin $pins {
    [$sram findITerm $pin] connect $clock_net
  }
  [$buffer findITerm A] connect [choose_tap $taps $x $y [expr {$mean - $lead - $estimate}] $reach]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Further passes measure each buffer's own delay, wire included, and move its input to a better tap.
for {set pass 0} {$pass < 2} {incr pass} {
  foreach feed $::sram_clock_feeds {
    lassign $feed name buffer_name pins lead
    set input [[$block findInst $buffer_name] findITerm A]
    set tap_driver [net_driver [$input getNet]]
    set tap_latency [pin_latency "[[$tap_driver getInst] getName]/[[$tap_driver getMTerm] getName]" clk_core slow]
    set own [expr {[pin_latency "$name/[lindex $pins 0]" clk_core slow] - $tap_latency}]
    set box [$input getBBox]
    set tap [choose_tap $taps [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [expr {$mean - $lead - $own}] $reach]
    if {$tap ne [$input getNet]} {
      $input disconnect
      $input connect $tap
    }
  }
  estimate_parasitics -placement
}

# Delay buffers ahead of each SRAM clock buffer that arrives early by more than half a buffer's delay.
set delays 0
foreach feed $::sram_clock_feeds {
  lassign $feed name buffer_name pins lead
  set early [expr {$mean - $lead - [pin_latency "$name/[lindex $pins 0]" clk_core slow]}]
  set buffer [$block findInst $buffer_name]
  lassign [$buffer getLocation] x y
  for {set step 0} {$step < int(floor($early / $::env(CLOCK_BALANCE_STEP_PS) + 0.5))} {incr step} {
    set delay_name "clock_delay_[incr ::tree_delay_buffers]"
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins [list [get_pins "$buffer_name/A"]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $delay_name -net_name ${delay_name}_clock
    incr delays
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "SRAM clock delay buffers: $delays"

puts [format "SRAM clock leads %.1f ps (read and single-port) and %.1f ps (write) at the slow corner, before the registers' mean of %.1f ps" \
  $::env(SRAM_CLOCK_LEAD) $::env(SRAM_WRITE_CLOCK_LEAD) $mean]
foreach feed $::sram_clock_feeds {
  lassign $feed name buffer_name pins lead
  set latencies {}
  foreach corner {slow fast} {
    lappend latencies $corner [format "%.1f" [expr {[pin_latency "$name/[lindex $pins 0]" clk_core $corner] - \
      [mean_clock_arrival clk_core $corner]}]]
  }
  puts "SRAM clock $name/[join $pins ,], from the registers' mean: $latencies ps"
}

# SCAN CHAINS
source [file dirname [info script]]/scan_restitch.tcl
source [file dirname [info script]]/scan_enable_tree.tcl
estimate_parasitics -placement

# The SRAM feeds, the scan enable tree and legalization move the arrivals again, so one more pass mends what
# they left before repair.
balance_tree 1

# The built tree before repair.
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# TIMING REPAIR AT BOTH CORNERS
# Slew and capacitance first, with the flow's margin, on the placement estimate: global routing's repair of
# the same misses reroutes each repaired net and took 21 minutes for 55 nets. Hold repair may use the kit's
# hold delay cells, which give more delay for their area than a buffer. The platform's list bars them with
# the other small cells, so they are freed for the hold pass alone.
repair_design_helper
repair_timing_helper -setup
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# CLOCK ROUTING RULE
# Clock nets take double width and spacing on M5 and M6, where the tree's long wires run.
create_ndr -name clock_double -width {M5 0.048 M6 0.064} -spacing {M5 0.048 M6 0.064}
set ndr_nets 0
foreach port {clk_core clk_reg} {
  foreach entry [clock_tree_nets $port] {
    set net [lindex $entry 0]
    $net setSigType CLOCK
    assign_ndr -ndr clock_double -net [$net getName]
    incr ndr_nets
  }
}
puts "Clock routing rule on $ndr_nets nets"

# Figures after the repair, with placement parasitics.
stage_report 4_cts {slow fast}
