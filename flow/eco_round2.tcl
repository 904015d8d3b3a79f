# ECO, SECOND ROUND
# The first round (flow/eco.tcl) repaired the routed database on sign-off's parasitics, but it estimated the
# clock nets that it changed and then routed every net afresh, clock nets too, so that its database came out
# with other clock arrivals than it had repaired against. This round reads that database with sign-off's
# parasitics of it, repairs what is left, and keeps the wires of every clock net that it does not change, so
# that the arrivals it repairs against are the ones that sign-off reads again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/clock_nets.tcl
source [file dirname [info script]]/stage_report.tcl

# The procedures of the first round's script, without its steps: each complete command of the script that
# defines a procedure is evaluated, and nothing else.
proc source_procedures {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set command ""
  set count 0
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*proc\s} $command]} {
      uplevel #0 $command
      incr count
    }
    set command ""
  }
  if {$count == 0 || [string trim $command] ne ""} {
    utl::error FLW 821 "could not take the procedures of $file ($count found)"
  }
  return $count
}
puts "ECO round 2: [source_procedures [file dirname [info script]]/eco.tcl] procedures of the first round"

read_db $::env(ECO_SOURCE)/6_final.odb
# Nets that this round changes are estimated with the platform's layer and wire values.
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)
read_signoff_parasitics

puts "ECO round 2, before: [slacks]"
set before [net_shapes]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Nets of every clock tree, from each clock's source port, which keep their wires unless this round changes them.
set clock_nets [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach entry [clock_tree_nets [get_full_name $source]] {
      dict set clock_nets [[lindex $entry 0] getName] 1
    }
  }
}
puts "ECO round 2: [dict size $clock_nets] clock nets"

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# PORT REGISTER WINDOW
# Sign-off counts a register of a functional or scan port late when its clock arrives more than 5% of the
# period (55.6 ps) after the mean of clk_core's registers at SS. A clock gate with such a register takes its
# clock one or two buffer levels further up the tree, whichever brings its latest port register nearest the
# mean while no register below it falls more than 90% of the window before the mean. The arrivals are
# sign-off's own here; the wire to the new tap is estimated, and it is short, since that buffer drives the
# gate's present net.
set window 55.5
set arrivals [register_clocks clk_core slow]
set centre [mean [lmap {name times} $arrivals {dict get $times slow}]]
set port_cells [dict create]
foreach name [concat [port_registers] [scan_port_registers]] {
  dict set port_cells [string map {\\ {}} $name] 1
}

proc offsets_below {gate} {
  upvar arrivals arrivals centre centre port_cells port_cells
  set port {}
  set all {}
  foreach name [gated_registers $gate] {
    if {![dict exists $arrivals $name]} {
      continue
    }
    set offset [expr {[dict get $arrivals $name slow] - $centre}]
    lappend all $offset
    if {[dict exists $port_cells [regsub {/[^/]+$} $name ""]]} {
      lappend port $offset
    }
  }
  return [list $port $all]
}

set late_gates [dict create]
set early {}
dict for {name times} $arrivals {
  set offset [expr {[dict get $times slow] - $centre}]
  if {abs($offset) <= 0.9 * $window || ![dict exists $port_cells [regsub {/[^/]+$} $name ""]]} {
    continue
  }
  if {$offset < 0} {
    lappend early [format "%s %.1f ps" $name $offset]
    continue
  }
  set gate [clock_gate_above [get_pins $name]]
  if {$gate eq ""} {
    puts "ECO round 2: port register $name is [format %.1f $offset] ps after the mean, with no clock gate above it"
    continue
  }
  dict set late_gates [$gate getName] $gate
}
if {[llength $early]} {
  puts "ECO round 2: [llength $early] port registers more than 90% of the window before the mean, left as they are: [join $early {, }]"
}

set retimed {}
dict for {gate_name gate} $late_gates {
  lassign [offsets_below $gate] port_offsets all_offsets
  set latest [tcl::mathfunc::max {*}$port_offsets]
  set earliest [tcl::mathfunc::min {*}$all_offsets]
  set clock_iterm [$gate findITerm CLK]
  set gate_arrival [pin_latency [db_pin_name $clock_iterm] clk_core slow]
  set best ""
  set net [$clock_iterm getNet]
  for {set level 1} {$level <= 2} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set gain [expr {$gate_arrival - [pin_latency [db_pin_name $input] clk_core slow]}]
    if {$earliest - $gain < -0.9 * $window} {
      break
    }
    if {$best eq "" || abs($latest - $gain) < abs($latest - [lindex $best 1])} {
      set best [list $net $gain $level]
    }
  }
  if {$best eq ""} {
    puts "ECO round 2: clock gate $gate_name has port registers up to [format %.1f $latest] ps after the mean and no earlier tap"
    continue
  }
  lassign $best net gain level
  $clock_iterm disconnect
  $clock_iterm connect $net
  lappend retimed [format "%s %d level(s) up to %s (%.1f ps earlier, latest port register %.1f to %.1f ps)" \
    $gate_name $level [$net getName] $gain $latest [expr {$latest - $gain}]]
}
puts "ECO round 2: [llength $retimed] clock gates take their clock further up the tree: [join $retimed {; }]"

# SPLITTING BY PLACE
# On the first round's database the slew misses that are left lie on nets whose wires, not their drivers, set
# the slew: a pin far down a net sees 370 to 430 ps where its driver's output sees under 150 ps, at SS and FF
# alike. Such a net is split by place. Its loads are cut in two along their longer spread, at the widest gap
# between neighbours in the middle half of the order, until no part holds more than a given count or spans
# more than a given half-perimeter. The driver keeps the part nearest to it, and each other part gets a new
# buffer at its centre, with repeaters evenly on the way where that centre lies more than 80 um from the driver.
set ::reach 80

proc place_parts {loads limit span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || ([llength $loads] <= $limit && $width + $height <= $span)} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set count [llength $sorted]
  set cut [expr {$count / 2}]
  set widest -1.0
  for {set i [expr {max(1, $count / 4)}]} {$i <= max(1, (3 * $count) / 4)} {incr i} {
    set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [place_parts [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [place_parts [lrange $sorted $cut end] $limit $span]]
}

# Splits a net with a driver cell or an input port into parts of at most limit loads within span um; a part of
# fewer than min_part loads stays with the driver. Returns a description, or "" when nothing is split off.
proc split_by_place {net limit span buffer_cell {min_part 1}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list [get_full_name $pin] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  if {![llength $loads]} {
    return ""
  }
  set parts [place_parts $loads $limit $span]
  if {[llength $parts] < 2} {
    return ""
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver]} {
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  } else {
    set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $net]] getBPins] 0] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set driver_x [expr {double($driver_x) / $dbu}]
  set driver_y [expr {double($driver_y) / $dbu}]
  set nearest ""
  set centres {}
  foreach part $parts {
    set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
    set gap [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend centres [list $x $y]
    if {$nearest eq "" || $gap < [lindex $nearest 1]} {
      set nearest [list [llength $centres] $gap]
    }
  }
  set added {}
  set index 0
  foreach part $parts centre $centres {
    if {[incr index] == [lindex $nearest 0] || [llength $part] < $min_part} {
      continue
    }
    set repeaters [buffer_part $part $centre [list $driver_x $driver_y] $buffer_cell]
    lappend added [format "%d at (%.1f, %.1f)%s" [llength $part] {*}$centre \
      [expr {$repeaters ? " with $repeaters repeaters" : ""}]]
  }
  if {![llength $added]} {
    return ""
  }
  return "[llength $loads] loads, [llength $added] new $buffer_cell for [join $added {, }]"
}

# A new buffer for the loads of a part at its centre, and repeaters of the same cell evenly between it and the
# driver where it lies more than reach um away. Returns the count of repeaters.
proc buffer_part {part centre driver_xy buffer_cell} {
  set pins [get_pins [lmap load $part {lindex $load 0}]]
  insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $centre -buffer_name eco2_buffer \
    -net_name eco2_net
  lassign $centre x y
  lassign $driver_xy driver_x driver_y
  set steps [expr {int(ceil((abs($x - $driver_x) + abs($y - $driver_y)) / $::reach))}]
  set pin [lindex $pins 0]
  for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set pin [get_pins -of_objects $buffer -filter "direction == input"]
    set fraction [expr {double($step) / $steps}]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -location [list [expr {$driver_x + $fraction * ($x - $driver_x)}] [expr {$driver_y + $fraction * ($y - $driver_y)}]] \
      -buffer_name eco2_repeater -net_name eco2_repeater_net
  }
  return [expr {max(0, $steps - 1)}]
}

# Worst slew at a pin over the loaded corners, in ps.
proc pin_slew {pin} {
  return [vertex_slew [lindex [$pin vertices] 0]]
}

# SETUP
# The paths that miss setup at SS on the first round's database lose most of their time on the wires of two
# nets with many loads (a BUFx3 with 11 loads whose far pin sees 246 ps of slew and 79 ps of wire delay, a
# BUFx10 with 34 loads and 59 ps). Each net on a missing path whose load pin on the path sees at least 60 ps
# more slew than its driver is split by place into parts of at most 8 loads within 30 um, each with a BUFx4f of
# the driver's threshold; a single far load stays with the driver.
set split_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max 0] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [pin_slew $pin] - [pin_slew $driver] < 60 ||
        [llength [get_pins -of_objects $net -filter "direction == input"]] < 4} {
      continue
    }
    dict set split_nets [get_full_name $net] [list $net $driver]
  }
}
set setup_split {}
dict for {name entry} $split_nets {
  lassign $entry net driver
  regexp {(_ASAP7_75t_.+)$} [get_property [get_cells -of_objects $driver] ref_name] -> suffix
  set text [split_by_place $net 8 30 BUFx4f$suffix 2]
  if {$text ne ""} {
    lappend setup_split "$name: $text"
  }
}
puts "ECO round 2: [llength $setup_split] nets on setup misses split by place: [join $setup_split {; }]"

# ELECTRICAL
# A net with a pin over the slew limit is split by place into parts of at most 20 loads within 50 um, each
# with a BUFx16f, where its worst pin sees more than 1.5 times its driver's slew; otherwise its driver takes
# the next stronger cell of its function and threshold, as in the first round. Up to three rounds; a fourth
# only counts.
set split_buffer BUFx16f_ASAP7_75t_R
set strengths [cell_strengths]
set mended [dict create]
set electrical 0
for {set round 1} {$round <= 4} {incr round} {
  set violators [slew_violators $::env(REPORTS_DIR)/7_eco2_slew_round_$round.rpt]
  set violating_nets [dict create]
  foreach name $violators {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {![dict exists $violating_nets $net_name] || [pin_slew $pin] > [lindex [dict get $violating_nets $net_name] 1]} {
      dict set violating_nets $net_name [list $net [pin_slew $pin]]
    }
  }
  puts "ECO round 2: slew round $round: [llength $violators] pins over the limit on [dict size $violating_nets] nets"
  if {![llength $violators] || $round == 4} {
    break
  }
  set unmended {}
  set changed 0
  dict for {net_name entry} $violating_nets {
    lassign $entry net worst
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set driver_slew [expr {[llength $driver] ? [pin_slew $driver] : 0.0}]
    if {$worst > 1.5 * $driver_slew} {
      set text [split_by_place $net 20 50 $split_buffer]
      if {$text ne ""} {
        dict set mended $net_name $text
        incr changed
        continue
      }
    }
    if {![llength $driver]} {
      lappend unmended "$net_name (port net with one part)"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    set target [stronger_cell $strengths $master [expr {[string match BUF* $master] ? 2.0 : 1.01}]]
    if {$target eq ""} {
      lappend unmended "$net_name (driven by $master, no stronger cell)"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $target]
    dict set mended $net_name "$master to $target"
    incr changed
  }
  if {[llength $unmended]} {
    puts "ECO round 2: slew round $round leaves [llength $unmended] nets: [join $unmended {; }]"
  }
  incr electrical $changed
  if {!$changed} {
    break
  }
}
puts "ECO round 2: [dict size $mended] nets mended for slew: [join [lmap {net text} $mended {string cat $net ": " $text}] {; }]"

# SETUP AND HOLD
# Sizing and pin swaps for setup with 10 ps of margin for the estimated nets, then hold cells with the flow's
# hold margin, as in the first round.
if {[catch {repair_timing -setup -setup_margin 10 -sequence "sizeup,swap" -verbose} message]} {
  puts "ECO round 2: setup repair stopped: $message"
}
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $hold_cells
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose} message]} {
  puts "ECO round 2: hold repair stopped: $message"
}
set_dont_use $hold_cells
puts "ECO round 2, after repair, with the changed nets estimated from placement: [slacks]"
if {[info exists ::env(ECO_REPAIR_ONLY)] && $::env(ECO_REPAIR_ONLY)} {
  # A run to judge the repairs before routing writes nothing.
  exit
}

# LEGALIZATION
# Only new and resized cells move, each with a site kept free on each side, as in the first round.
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
puts "ECO round 2: [llength $padded] new or resized cells to legalize"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# ROUTING
# Every signal net loses its wires and is routed afresh on its guides, as in the first round, except the clock
# nets whose pins neither changed nor moved: they keep their wires, and so sign-off's clock arrivals.
set changed [dict create]
dict for {name pins} [net_shapes] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    dict set changed $name 1
  }
}
global_route -end_incremental
set cleared 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $clock_nets [$net getName]] && ![dict exists $changed [$net getName]]} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "ECO round 2: [dict size $changed] nets changed; $cleared nets lose their wires and are routed again; $kept clock nets keep theirs"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
route_eco
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
# The database takes the place of the fill step's output of its variant, so the flow's final report and GDS
# steps run on it.
file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
