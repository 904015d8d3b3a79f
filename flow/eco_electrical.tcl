# ECO, ELECTRICAL ROUND
# A round for the slew misses that the later rounds (flow/eco_round2.tcl) cannot mend, on the last round's
# database with sign-off's parasitics of it. A later round mends a net only by splitting it where the wire sets
# the slew, or by a stronger cell of the driver's function and threshold; a net whose driver is the strongest of
# its kind and whose own output is slow stays as it is (the third round left a NOR2x2 with 7 loads and 35.7 fF
# of wire at 319.7 ps). Here such a driver takes a faster threshold of its cell, and failing that a buffer next
# to it that takes all its loads. A later round also routes every signal net afresh, and the fourth round's
# reroute took a scan enable leaf of 77 loads from 259.8 to 333.0 ps at FF with the same wire capacitance
# (10.7 and 11.0 fF): the new route's resistance, not its length. Here only the nets that this round changes
# lose their wires, so that every other net keeps the slew that sign-off read.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/clock_nets.tcl
source [file dirname [info script]]/stage_report.tcl

# The procedures of the first and later rounds, without their steps: source_procedures is taken from the later
# round's script, and then takes the rest.
set stream [open [file dirname [info script]]/eco_round2.tcl]
set text [read $stream]
close $stream
if {![regexp {\nproc source_procedures \{file\} \{\n.*?\n\}\n} $text definition]} {
  utl::error FLW 831 "no procedure source_procedures in eco_round2.tcl"
}
eval $definition
puts "ECO electrical round: [source_procedures [file dirname [info script]]/eco.tcl] procedures of the first round,\
  [source_procedures [file dirname [info script]]/eco_round2.tcl] of the later rounds"
set ::reach 80

read_db $::env(ECO_SOURCE)/6_final.odb
# Nets that this round changes are estimated with the platform's layer and wire values.
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
read_signoff_parasitics

puts "ECO electrical round, before: [slacks]"
set before [net_shapes]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# The same cell at a faster threshold (R to L to SL), if the flow may use it.
proc faster_threshold {master} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
    return ""
  }
  foreach next [lrange {R L SL} [expr {[lsearch {R L SL} $vt] + 1}] end] {
    set candidate [[ord::get_db] findMaster $stem$next]
    if {$candidate eq "NULL"} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $stem$next]} {
        set barred 1
      }
    }
    if {!$barred} {
      return $stem$next
    }
  }
  return ""
}

# SLEW
# Nets with a pin over the limit of the round's constraints: split by place where the wire sets the slew (the
# worst pin sees more than 1.5 times the driver's slew), as in the later rounds; otherwise a stronger cell of
# the driver's function and threshold, then a faster threshold, then a BUFx16f next to the driver for all its
# loads. Up to three rounds; a fourth only counts.
set split_buffer BUFx16f_ASAP7_75t_R
set strengths [cell_strengths]
set mended [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set violators [slew_violators $::env(REPORTS_DIR)/7_$::env(FLOW_VARIANT)_slew_round_$round.rpt]
  set violating_nets [dict create]
  foreach name $violators {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {![dict exists $violating_nets $net_name] || [pin_slew $pin] > [lindex [dict get $violating_nets $net_name] 1]} {
      dict set violating_nets $net_name [list $net [pin_slew $pin]]
    }
  }
  puts "ECO electrical round: slew round $round: [llength $violators] pins over the limit on [dict size $violating_nets] nets"
  if {![llength $violators] || $round == 4} {
    break
  }
  set unmended {}
  set changed 0
  dict for {net_name entry} $violating_nets {
    lassign $entry net worst
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      lappend unmended "$net_name (port net)"
      continue
    }
    set driver_slew [pin_slew $driver]
    if {$worst > 1.5 * $driver_slew} {
      set text [split_by_place $net 20 50 $split_buffer]
      if {$text ne ""} {
        dict set mended $net_name $text
        incr changed
        continue
      }
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    set target [stronger_cell $strengths $master [expr {[string match BUF* $master] ? 2.0 : 1.01}]]
    if {$target eq ""} {
      set target [faster_threshold $master]
    }
    if {$target ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $target]
      dict set mended $net_name "$master to $target"
      incr changed
      continue
    }
    if {[dict exists $mended $net_name]} {
      lappend unmended "$net_name (driven by $master, already buffered at its driver)"
      continue
    }
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend loads [list [get_full_name $pin]]
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    set at [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    buffer_part $loads $at $at $split_buffer
    dict set mended $net_name "$master keeps [llength $loads] loads through a new $split_buffer at its output"
    incr changed
  }
  if {[llength $unmended]} {
    puts "ECO electrical round: slew round $round leaves [llength $unmended] nets: [join $unmended {; }]"
  }
  if {!$changed} {
    break
  }
}
puts "ECO electrical round: [dict size $mended] nets mended for slew: [join [lmap {net text} $mended {string cat $net ": " $text}] {; }]"

# SETUP AND HOLD
# As in the later rounds: sizing and pin swaps for setup with 10 ps of margin, then hold cells.
if {[catch {repair_timing -setup -setup_margin 10 -sequence "sizeup,swap" -verbose} message]} {
  puts "ECO electrical round: setup repair stopped: $message"
}
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $hold_cells
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose} message]} {
  puts "ECO electrical round: hold repair stopped: $message"
}
set_dont_use $hold_cells
puts "ECO electrical round, after repair, with the changed nets estimated from placement: [slacks]"
if {[info exists ::env(ECO_REPAIR_ONLY)] && $::env(ECO_REPAIR_ONLY)} {
  exit
}

# LEGALIZATION
# Only new and resized cells move, each with a site kept free on each side.
set locked {}
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isFiller]} {
    continue
  }
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend padded [string map {\\ {}} $name]
  }
}
if {[llength $padded]} {
  set_placement_padding -instances [get_cells $padded] -left 1 -right 1
}
puts "ECO electrical round: [llength $padded] new or resized cells to legalize"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# ROUTING
# Only the nets whose pins changed or moved lose their wires.
set cleared 0
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr cleared
}
global_route -end_incremental
puts "ECO electrical round: $cleared nets changed and are routed again; every other net keeps its wires"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
route_eco
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
