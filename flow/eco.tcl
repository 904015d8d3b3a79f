source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/clock_nets.tcl
source [file dirname [info script]]/stage_report.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
# Nets that the round changes are estimated with the platform's layer and wire values.
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)

# SIGN-OFF PARASITICS
# Each corner takes the parasitics that sign-off extracted from this database.
proc read_signoff_parasitics {} {
  foreach corner $::env(CORNERS) {
    set files [glob -nocomplain $::env(ECO_PARASITICS)/parasitics/*.spef]
    set pattern [dict get {slow {SS|WC|slow} fast {FF|BC|fast}} $corner]
    set found [lsearch -all -inline -regexp $files "/(${pattern})\[^/\]*\\.spef$"]
    if {[llength $found] != 1} {
      utl::error FLW 811 "no single sign-off parasitics file for the $corner corner in $::env(ECO_PARASITICS)/parasitics"
    }
    read_spef -corner $corner [lindex $found 0]
  }
}
read_signoff_parasitics

# FIGURES BEFORE
proc worst {kind corner} {
  return [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack] 0] slack]]
}

proc worst_endpoints {kind corner count} {
  return [join [lmap path_end [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack \
                                 -group_path_count $count -endpoint_path_count 1] {
    format "%s %.1f ps" [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
  }] {, }]
}

proc slacks {} {
  return [format "setup slow %.1f ps, fast %.1f ps; hold slow %.1f ps, fast %.1f ps" \
    [worst max slow] [worst max fast] [worst min slow] [worst min fast]]
}

# Pins that a report_check_types check (-max_slew, -max_capacitance) lists as violated.
proc limit_violators {check file} {
  sta::worst_slack_cmd max
  report_check_types $check -violators > $file
  set stream [open $file]
  set pins {}
  foreach line [split [read $stream] \n] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $stream
  return $pins
}

proc slew_violators {file} {
  return [limit_violators -max_slew $file]
}

puts "Before the ECO: [slacks]"
puts "Before the ECO: [llength [slew_violators $::env(REPORTS_DIR)/7_eco_slew_before.rpt]] pins over the slew limit,\
  [llength [limit_violators -max_capacitance $::env(REPORTS_DIR)/7_eco_capacitance_before.rpt]] over the capacitance limit"

# Pins and places of every signal net, to find the nets that the round changes.
# The thresholds of a kit cell (_R, _L, _SL) differ only in their implant layers: their size, pins and pin shapes
# are the same, so a cell that changes threshold keeps its place and its nets their wires.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}

proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

set before [net_shapes]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Global routing follows every net that changes from here on, so that detailed routing gets guides for them.
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# THRESHOLDS
# A cell on a missing setup path first takes a faster threshold of itself, which changes no wire. Sign-off's
# parasitics therefore still hold for every net after the pass, and they are read again, so that the second pass
# and every later step of the round judge the new thresholds on them rather than on the placement estimates that
# the repair gives the nets of the cells it changes. The margin of 20 ps covers those estimates within a pass and
# the new cells' effect on their neighbours' slew after extraction. The repair also sizes up a few cells that are
# at the fastest threshold already; those move in legalization and their nets are routed again. The hold cells
# keep their delay. A repair that stops is reported, and the round goes on with what it changed.
set threshold_margin 20
set hold_instances [get_cells -quiet hold*]
if {[llength $hold_instances]} {
  set_dont_touch $hold_instances
}
# ECO_THRESHOLD_PASSES sets another count, such as 0 for a database whose thresholds a round has already set.
set threshold_passes [expr {[info exists ::env(ECO_THRESHOLD_PASSES)] ? $::env(ECO_THRESHOLD_PASSES) : 2}]
for {set pass 1} {$pass <= $threshold_passes} {incr pass} {
  if {[worst max slow] >= $threshold_margin} {
    break
  }
  if {[catch {repair_timing -setup -setup_margin $threshold_margin -sequence vt_swap -skip_pin_swap -repair_tns 100 \
                -verbose} message]} {
    puts "ECO: threshold pass $pass stopped: $message"
  }
  set faster 0
  set larger 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name] || [dict get $masters $name] eq $master} {
      continue
    }
    if {[footprint [dict get $masters $name]] eq [footprint $master]} {
      incr faster
    } else {
      incr larger
    }
  }
  read_signoff_parasitics
  puts "ECO: threshold pass $pass: $faster cells at a faster threshold and $larger at a larger size in all,\
    with sign-off's parasitics: [slacks]"
}
if {[llength $hold_instances]} {
  unset_dont_touch $hold_instances
}

# PORT REGISTER WINDOW
# Sign-off counts a port register late when its clock arrives more than 5% of the period (55.6 ps) after the
# mean of clk_core's registers at SS. A clock gate with a port register past 90% of the window takes its clock
# one or two buffer levels further up the tree, whichever brings its latest port register nearest the mean
# while no register below it falls more than 90% of the window before the mean. The arrivals are sign-off's
# own. The wire to the new tap is estimated, and it is short, since that buffer drives the gate's present net.
set window 55.5
set arrivals [register_clocks clk_core slow]
set centre [mean [lmap {name times} $arrivals {dict get $times slow}]]

# Sign-off counts the first and last register of each scan chain among the port registers too, since scan_in
# and scan_out are ports. The flow's own list holds the functional ports only.
proc scan_port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^scan_(in|out)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register [$inst getMaster]]} {
          lappend found [$inst getName]
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          set next [$inst findITerm [expr {$forward ? "Y" : "A"}]]
          if {$next ne "NULL" && [$next getNet] ne "NULL"} {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
  return $found
}

set port_cells [dict create]
foreach name [concat [port_registers] [scan_port_registers]] {
  dict set port_cells [string map {\\ {}} $name] 1
}

proc clock_gate_above {pin} {
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [sta::sta_to_db_inst $cell]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# Clock pins of the registers below a clock gate, as sign-off names them.
proc gated_registers {gate} {
  set found {}
  if {[[$gate findITerm GCLK] getNet] eq "NULL"} {
    return $found
  }
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register [$inst getMaster]]} {
        lappend found "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      } elseif {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc db_pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Offsets from the mean of the port registers and of all registers below a clock gate.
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
    puts "ECO: port register $name is [format %.1f $offset] ps after the mean, with no clock gate above it"
    continue
  }
  dict set late_gates [$gate getName] $gate
}
if {[llength $early]} {
  puts "ECO: [llength $early] port registers more than 90% of the window before the mean, left as they are: [join $early {, }]"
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
    puts "ECO: clock gate $gate_name has port registers up to [format %.1f $latest] ps after the mean and no earlier tap"
    continue
  }
  lassign $best net gain level
  $clock_iterm disconnect
  $clock_iterm connect $net
  lappend retimed [format "%s %d level(s) up to %s (%.1f ps earlier, latest port register %.1f to %.1f ps)" \
    $gate_name $level [$net getName] $gain $latest [expr {$latest - $gain}]]
}
puts "ECO: [llength $retimed] clock gates take their clock further up the tree: [join $retimed {; }]"

# CLOCK GATE ENABLES
# A clock gate sits high in its tree, since the tree brings the registers below it to the mean of the others,
# so its enable has less time than a register path from the same launch: on the layout of 2136739 the only
# setup misses that the round left ended on a fill buffer's data gate enable (-15.9 ps at sign-off), while the
# paths launched by the 129 registers below that gate kept +123.8 ps. A gate whose enable is within the
# threshold margin takes up to two of the tree's delay buffers (BUFx2) at its clock pin, one at a time until
# its enable reaches the margin. Each buffer's delay is the gate's clock latency at SS after it less that
# before, and a buffer is taken out again if, with that delay, the paths launched below the gate would fall
# within the margin or its latest port register beyond 90% of the window. The hold repair below covers the
# paths into those registers, which lose the same delay on hold.
proc remove_gate_delay {gate} {
  set clock_iterm [$gate findITerm CLK]
  set net [$clock_iterm getNet]
  set buffer [[net_driver $net] getInst]
  set input [[$buffer findITerm A] getNet]
  $clock_iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $clock_iterm connect $input
}

# The enables are listed first, since a later path search frees the path ends of the one before.
set delayed {}
set undelayed {}
set enables {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $threshold_margin] {
  set pin [$path_end pin]
  if {[regexp {^(.*)/ENA$} [get_full_name $pin] -> gate_name] &&
      [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend enables [list $gate_name [get_cells -of_objects $pin] [sta::time_sta_ui [$path_end slack]]]
  }
}
foreach entry $enables {
  lassign $entry gate_name cell slack
  set gate [sta::sta_to_db_inst $cell]
  set clock_pins [gated_registers $gate]
  if {![llength $clock_pins]} {
    lappend undelayed "$gate_name (no register below it)"
    continue
  }
  set launches [find_timing_paths -from [get_pins $clock_pins] -path_delay max -scenes slow -sort_by_slack \
                  -group_path_count 1]
  set launch [expr {[llength $launches] ? [sta::time_sta_ui [[lindex $launches 0] slack]] : 1e9}]
  lassign [offsets_below $gate] port_offsets all_offsets
  set latest [expr {[llength $port_offsets] ? [tcl::mathfunc::max {*}$port_offsets] : -1e9}]
  set clock_iterm [$gate findITerm CLK]
  lassign [$clock_iterm getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set clock_pin ""
  foreach candidate [get_pins -of_objects $cell] {
    if {[string match */CLK [get_full_name $candidate]]} {
      set clock_pin $candidate
    }
  }
  set start [pin_latency [db_pin_name $clock_iterm] clk_core slow]
  set added 0.0
  set count 0
  set stopped ""
  while {$count < 2 && $slack + $added < $threshold_margin} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clock_pin -location $location \
      -buffer_name eco_gate_delay -net_name eco_gate_delay_net
    set delay [expr {[pin_latency [db_pin_name $clock_iterm] clk_core slow] - $start}]
    if {$launch - $delay < $threshold_margin || $latest + $delay > 0.9 * $window} {
      remove_gate_delay $gate
      set stopped [format ", a buffer more (%.1f ps in all) taken out again" $delay]
      break
    }
    set added $delay
    incr count
  }
  set text [format "%s (enable %.1f ps, launch %.1f ps, latest port register %+.1f ps, %d registers)%s" \
    $gate_name $slack $launch $latest [llength $clock_pins] $stopped]
  if {$count} {
    lappend delayed [format "%s: %d, %.1f ps later" $text $count $added]
  } else {
    lappend undelayed $text
  }
}
puts "ECO: [llength $delayed] clock gates take delay buffers at their clock pin: [join $delayed {; }]"
if {[llength $undelayed]} {
  puts "ECO: [llength $undelayed] clock gates within the margin keep their clock: [join $undelayed {; }]"
}
puts "ECO: after the clock gate delays, with their nets estimated: [slacks]"
puts "ECO: worst setup endpoints at SS after the clock gate delays: [worst_endpoints max slow 8]"

# CLOCK PIN SLEW
# A leaf of a small gated tree can run a long wire. Every clock buffer that drives a register clock pin slower
# than the 60 ps clock slew limit becomes a BUFx24. The limit applies at TT, and it is judged here on the worse
# of the loaded corners.
set slew_limit 60
set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set upsized {}
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]] <= $slew_limit} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {$buffer ne "NULL" && [string match BUF* [[$buffer getMaster] getName]] && [$buffer getMaster] ne $strong} {
    $buffer swapMaster $strong
    lappend upsized [$buffer getName]
  }
}
puts "ECO: [llength $upsized] clock buffers upsized for clock pin slew: [join $upsized {, }]"

# A register still over the limit sits far from the other registers of its leaf, since the tree groups
# registers within 80 um. It moves to the leaf of the same gated tree whose registers lie nearest.
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc tree_root {net} {
  while {[set driver [net_driver $net]] ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[llength [register_sinks $net]]} {
      lappend leaves $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $leaves
}

set retapped {}
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]] <= $slew_limit} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set current [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [tree_leaves [tree_root $current]] {
    if {$leaf eq $current} {
      continue
    }
    foreach sink [register_sinks $leaf] {
      lassign [$sink getAvgXY] found sink_x sink_y
      set gap [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $leaf $gap]
      }
    }
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect [lindex $best 0]
    lappend retapped "[$inst getName] to [[lindex $best 0] getName]"
  }
}
puts "ECO: [llength $retapped] registers moved to a nearer leaf: [join $retapped {, }]"

# SPLITTING BY PLACE
# A net's loads are cut in two along their longer spread, at the widest gap between neighbours in the middle
# half of the order, until no part holds more than a given count or spans more than a given half-perimeter.
# The driver keeps the part nearest to it, and each other part gets a new buffer at its centre, with repeaters
# evenly on the way where that centre lies more than 80 um from the driver.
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
  insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $centre -buffer_name eco_buffer \
    -net_name eco_net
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
      -buffer_name eco_repeater -net_name eco_repeater_net
  }
  return [expr {max(0, $steps - 1)}]
}

# Repeaters of the given cell evenly between a net's driver and the centre of its loads, so that no stretch
# of the wire is longer than ::stretch um; the last takes every load. A net whose loads lie within one stretch
# of the driver is left as it is. Returns a description, or "" when nothing is added.
set ::stretch 60

proc repeat_net {net buffer_cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {![llength $loads] || [llength $driver] != 1} {
    return ""
  }
  set x 0.0
  set y 0.0
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + double($pin_x) / $dbu / [llength $loads]}]
    set y [expr {$y + double($pin_y) / $dbu / [llength $loads]}]
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set driver_x [expr {double($driver_x) / $dbu}]
  set driver_y [expr {double($driver_y) / $dbu}]
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set steps [expr {int(ceil($distance / $::stretch))}]
  if {$steps < 2} {
    return ""
  }
  set pins $loads
  for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
    set fraction [expr {double($step) / $steps}]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -location [list [expr {$driver_x + $fraction * ($x - $driver_x)}] [expr {$driver_y + $fraction * ($y - $driver_y)}]] \
      -buffer_name eco_repeater -net_name eco_repeater_net
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]
    set pins [get_pins -of_objects $buffer -filter "direction == input"]
  }
  return [format "%d loads %.1f um from the driver, %d repeaters %s" [llength $loads] $distance [expr {$steps - 1}] \
    $buffer_cell]
}

# Worst slew at a pin over the loaded corners, in ps.
proc pin_slew {pin} {
  return [vertex_slew [lindex [$pin vertices] 0]]
}

# SETUP
# A net on a missing path whose load pin on the path sees at least 60 ps more slew than its driver loses its
# time on the wire, which sizing cannot win back. Such a net of four or more loads is split by place into parts
# of at most 8 loads within 30 um, each with a BUFx4f of the driver's threshold; a single far load stays with
# the driver.
set split_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max 0] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "input" || [$pin is_top_level_port]} {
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
puts "ECO: [llength $setup_split] nets on setup misses split by place: [join $setup_split {; }]"

# A data net of one to three loads on a missing path whose load pin on the path sees more than 100 ps of slew
# is a long wire behind a weak driver, such as an input port's buffer or the enable logic of a clock gate placed
# far from its fill port. Sizing cannot help where the driver is already the largest of its function. A BUFx6f
# next to the driver, or at the pin of an input port, takes every load of the net.
set tree_nets [dict create]
foreach port {clk_core clk_reg} {
  foreach entry [clock_tree_nets $port] {
    dict set tree_nets [string map {\\ {}} [[lindex $entry 0] getName]] 1
  }
}
set driven_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max 0] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "input" || [$pin is_top_level_port] || [pin_slew $pin] <= 100} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[dict exists $split_nets [get_full_name $net]] || [dict exists $tree_nets [get_full_name $net]] ||
        [llength [get_pins -of_objects $net -filter "direction == input"]] > 3} {
      continue
    }
    dict set driven_nets [get_full_name $net] $net
  }
}
set driver_buffers {}
dict for {name net} $driven_nets {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    regexp {(_ASAP7_75t_.+)$} [get_property [get_cells -of_objects $driver] ref_name] -> suffix
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      continue
    }
    set suffix _ASAP7_75t_L
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  insert_buffer -buffer_cell BUFx6f$suffix -load_pins $loads -location $location -buffer_name eco_driver \
    -net_name eco_driver_net
  lappend driver_buffers [format "%s (%d loads, BUFx6f%s at %.1f, %.1f)" $name [llength $loads] $suffix {*}$location]
}
puts "ECO: [llength $driver_buffers] nets on setup misses get a buffer at their driver: [join $driver_buffers {; }]"

# LONG WIRES
# A net of one to three loads on a path within the threshold margin, whose loads lie together more than a
# stretch from a driver cell and see more than 100 ps of slew on the path, loses its time on the wire. BUFx12f
# repeaters of the driver's threshold at most a stretch apart take its loads. On the third round's database of
# the third layout of the mends, the in-flight queue words missed by 3.6 ps at sign-off on a path whose BUFx6f
# drives three loads that lie together 110 um away, with 207 ps of slew at the load on the path; no threshold
# was left to take there, and the earlier steps look at missing paths only, which the round's estimates after
# its clock gate step no longer showed.
set wire_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $threshold_margin] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "input" || [$pin is_top_level_port] || [pin_slew $pin] <= 100} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[dict exists $split_nets $name] || [dict exists $driven_nets $name] || [dict exists $tree_nets $name] ||
        [llength [get_pins -of_objects $net -filter "direction == input"]] > 3 ||
        [llength [get_pins -quiet -of_objects $net -filter "direction == output"]] != 1} {
      continue
    }
    dict set wire_nets $name $net
  }
}
set wire_repeaters {}
dict for {name net} $wire_nets {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  regexp {(_ASAP7_75t_.+)$} [get_property [get_cells -of_objects $driver] ref_name] -> suffix
  set text [repeat_net $net BUFx12f$suffix]
  if {$text ne ""} {
    lappend wire_repeaters "$name: $text"
  }
}
puts "ECO: [llength $wire_repeaters] long wires on paths within the margin take repeaters: [join $wire_repeaters {; }]"

# CAPACITANCE
# The monitor's outputs are the only pins whose capacitance limit (its view's 23.04 fF) lies within reach of
# a net of the block, and they drive long wires to loads that lie together: on the layout of 2136739 one read
# 27.9 fF at sign-off, 120 um from its one load. Every monitor output whose loads lie more than a stretch away
# takes BUFx6f repeaters at most a stretch apart, which leave the monitor the first stretch only, whatever its
# present capacitance: a limit set on those pins in the round's constraints did not take effect (the round of
# 7fee554 judged them against 23.04 fF and left one at 23.2 fF at sign-off). Any other pin that OpenSTA finds
# over its limit takes the same repair.
set capacitance_mended {}
set capacitance_left {}
set capacitance_pins [lmap pin [get_pins -of_objects [get_cells u_monitor] -filter "direction == output"] {get_full_name $pin}]
foreach name [limit_violators -max_capacitance $::env(REPORTS_DIR)/7_eco_capacitance.rpt] {
  if {$name ni $capacitance_pins} {
    lappend capacitance_pins $name
  }
}
foreach name $capacitance_pins {
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property $pin direction] ne "output"} {
    lappend capacitance_left "$name (not a cell output)"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    continue
  }
  set text [repeat_net $net BUFx6f_ASAP7_75t_R]
  if {$text ne ""} {
    lappend capacitance_mended "[get_full_name $net]: $text"
  } elseif {[string match u_monitor/* $name]} {
    continue
  } else {
    lappend capacitance_left "$name (its loads lie within $::stretch um)"
  }
}
puts "ECO: [llength $capacitance_mended] monitor outputs and nets over the capacitance limit take repeaters:\
  [join $capacitance_mended {; }]"
if {[llength $capacitance_left]} {
  puts "ECO: [llength $capacitance_left] pins over the capacitance limit are left: [join $capacitance_left {; }]"
}

# SLEW
# Nets with a pin over the limit of the round's constraints, which lies 10% under the library's to cover the
# difference between a changed net's estimate and its route. Where the wire sets the slew (the worst pin sees
# more than 1.5 times the driver's slew), the net is split by place into parts of at most 20 loads within
# 50 um, each with a BUFx16f; loads that lie together far from the driver take BUFx16f repeaters at most a
# stretch apart, since a larger driver does not shorten the wire (on the layout of 2136739 a BUFx24 left
# 390 ps at sign-off on a single load 147 um away). Otherwise the driver takes the next stronger cell of its function and threshold
# (a buffer at least twice as strong), then a faster threshold of the same cell, and failing both a BUFx16f
# next to the driver takes all its loads. Up to three rounds, since a larger cell loads the net ahead of it;
# a fourth only counts.
set split_buffer BUFx16f_ASAP7_75t_R

# Drive strengths of the usable cells, by function and threshold: {BUF _ASAP7_75t_R} {2 BUFx2_ASAP7_75t_R ...}
proc cell_strengths {} {
  set found [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.+)x(\d+)(p(\d+))?f?(_ASAP7_75t_.+)$} $name -> function whole - fraction suffix]} {
        continue
      }
      # A scan flop may take a stronger scan flop of its own function: the flow bars them only from synthesis
      # and repair, since the scan script places them.
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {$pattern ne "SDF*" && [string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        dict lappend found [list $function $suffix] [list [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}] $name]
      }
    }
  }
  return $found
}

proc stronger_cell {strengths master factor} {
  if {![regexp {^(.+)x(\d+)(p(\d+))?f?(_ASAP7_75t_.+)$} $master -> function whole - fraction suffix] ||
      ![dict exists $strengths [list $function $suffix]]} {
    return ""
  }
  set strength [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]
  foreach entry [lsort -real -index 0 [dict get $strengths [list $function $suffix]]] {
    if {[lindex $entry 0] >= $factor * $strength} {
      return [lindex $entry 1]
    }
  }
  return ""
}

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

set strengths [cell_strengths]
set mended [dict create]
set buffered [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set violators [slew_violators $::env(REPORTS_DIR)/7_eco_slew_round_$round.rpt]
  set violating_nets [dict create]
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -of_objects $pin]
    } else {
      # A port over the limit has no instance pin, and its net is reached through its terminal.
      set pin [sta::find_pin $name]
      set net [[$pin term] net]
    }
    set net_name [get_full_name $net]
    if {![dict exists $violating_nets $net_name] || [pin_slew $pin] > [lindex [dict get $violating_nets $net_name] 1]} {
      dict set violating_nets $net_name [list $net [pin_slew $pin]]
    }
  }
  puts "ECO: slew round $round: [llength $violators] pins over the limit on [dict size $violating_nets] nets"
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
      if {![dict exists $buffered $net_name]} {
        set text [repeat_net $net $split_buffer]
        if {$text ne ""} {
          dict set mended $net_name $text
          dict set buffered $net_name 1
          incr changed
          continue
        }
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
    if {[dict exists $buffered $net_name]} {
      lappend unmended "$net_name (driven by $master, already buffered at its driver)"
      continue
    }
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend loads [list [get_full_name $pin]]
    }
    if {![llength $loads]} {
      lappend unmended "$net_name (driven by $master, with an output port as its only load)"
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    set at [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    buffer_part $loads $at $at $split_buffer
    dict set mended $net_name "$master keeps [llength $loads] loads through a new $split_buffer at its output"
    dict set buffered $net_name 1
    incr changed
  }
  if {[llength $unmended]} {
    puts "ECO: slew round $round leaves [llength $unmended] nets: [join $unmended {; }]"
  }
  if {!$changed} {
    break
  }
}
puts "ECO: [dict size $mended] nets mended for slew: [join [lmap {net text} $mended {string cat $net ": " $text}] {; }]"

# SIZING
# After the slew repair, so that a buffer on a missing path is sized with the rest. Sizing and pin swaps only,
# with 25 ps of margin for the nets that are now estimated: on the layout of 2136739 the two clock gate enables
# that missed setup read 19 ps worse at sign-off than the round's estimate, since sign-off read 40 to 48 ohm
# for each um of span on the new long nets of their paths, where the estimate takes 32. A rebuffer needs the global route of its net,
# which a routed database read from disk does not hold (RSZ-0074). A repair that stops is reported, and the
# round goes on with what it changed. ECO_SIZING_MARGIN sets another margin, and a negative one skips the step.
# A second round on the layout of 652ea72 sized 46 cells with this margin and read +25.1 ps by estimate on an
# in-flight queue word that sign-off then read at -13.4 ps: a resized cell moves and its nets are estimated,
# and the wire that feeds such a buffer there reads 69 ps at sign-off. A later round therefore sizes only
# what its threshold passes leave missing (margin 0).
set sizing_margin [expr {[info exists ::env(ECO_SIZING_MARGIN)] ? $::env(ECO_SIZING_MARGIN) : 25}]
if {$sizing_margin >= 0 && [worst max slow] < $sizing_margin} {
  if {[catch {repair_timing -setup -setup_margin $sizing_margin -sequence "sizeup,swap" -verbose} message]} {
    puts "ECO: setup repair stopped: $message"
  }
} else {
  puts "ECO: no sizing (margin $sizing_margin ps, worst setup at SS [worst max slow] ps)"
}

# HOLD
# The hold delay cells are barred from every other repair, so they are freed for this pass only.
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $hold_cells
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose} message]} {
  puts "ECO: hold repair stopped: $message"
}
set_dont_use $hold_cells

puts "ECO: after repair, with the changed nets estimated from placement: [slacks]"
puts "ECO: worst setup endpoints at SS after repair: [worst_endpoints max slow 8]"
puts "ECO: worst hold endpoints at FF after repair: [worst_endpoints min fast 8]"
if {[info exists ::env(ECO_REPAIR_ONLY)] && $::env(ECO_REPAIR_ONLY)} {
  # A run to judge the repairs before routing writes nothing.
  exit
}

# LEGALIZATION
# Only new and resized cells move, and every other placed cell is locked around them. Each cell that moves
# keeps a site free on each side, so that the pins of its locked neighbours keep an access point (DRT-1231).
# Port registers are FIRM, which the legalizer would not move, so a resized one is PLACED while it runs.
set locked {}
set firm {}
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM} || [[$inst getMaster] isFiller]} {
    continue
  }
  if {[dict exists $masters $name] && [footprint [dict get $masters $name]] eq [footprint [[$inst getMaster] getName]]} {
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  if {$status eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend firm $inst
  }
  lappend padded [string map {\\ {}} $name]
}
puts "ECO: [llength $padded] new or resized cells to legalize, [llength $firm] of them FIRM"
if {[llength $padded]} {
  set_placement_padding -instances [get_cells $padded] -left 1 -right 1
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $firm {
  $inst setPlacementStatus FIRM
}
global_connect

# ROUTING
# Only the nets whose pins changed or moved lose their wires, so every other net keeps the slew and the clock
# arrivals that sign-off read. The incremental global route gives the changed nets their guides.
set cleared 0
set routed {}
dict for {name pins} [net_shapes] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend routed $net
  }
  incr cleared
}

# A net with a marker that the source's detailed routing left is routed again with them. The report lies
# beside the source database's results, under reports: the flow's 5_route_drc.rpt, or ECO_ROUTE_REPORT, such
# as an earlier ECO round's 7_eco_drc.rpt.
set route_report [file join [regsub {/results/} $::env(ECO_SOURCE) {/reports/}] \
  [expr {[info exists ::env(ECO_ROUTE_REPORT)] ? $::env(ECO_ROUTE_REPORT) : "5_route_drc.rpt"}]]
if {![file readable $route_report]} {
  utl::error FLW 814 "cannot read the detailed routing report $route_report"
}
# The signal nets named by the markers of a detailed routing report. Supply nets keep their shapes.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set stream [open $report]
  set nets {}
  foreach name [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]] {
    set name [string range $name 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 815 "net $name of the detailed routing report $report is not in the database"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  close $stream
  return $nets
}

set marked {}
foreach net [marker_nets $route_report] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend marked [$net getName]
  lappend routed $net
}
global_route -end_incremental
puts "ECO: $cleared nets changed and are routed again, with [llength $marked] nets that kept a routing marker ([join $marked {, }]); every other net keeps its wires"

# Detailed routing can stop at a pin without an access point (DRT-1231) on a net that the round did not
# change. The named cells' nets then lose their wires and routing starts again, at most three times.
proc run_log {} {
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {![file readable $log]} {
    utl::error FLW 813 "cannot read this run's log $log to find the pins without an access point"
  }
  return $log
}

# Pins named by DRT-1231 in the run's log from the given offset on.
proc pins_without_access {offset} {
  set stream [open [run_log]]
  seek $stream $offset
  set text [read $stream]
  close $stream
  set pins {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# Detailed routing writes what it has routed when it stops, so each new attempt first takes the wires of every
# net that the round routes, as well as those of the named cells, and routes them all again. A routing that
# ends with markers is tried again in the same way with the marker nets added, within the same three attempts.
proc clear_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc route_eco {} {
  global routed
  set block [ord::get_db_block]
  set done {}
  set report $::env(REPORTS_DIR)/7_eco_drc.rpt
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set offset [file size [run_log]]
    file delete $report
    if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
      if {![file exists $report]} {
        utl::error FLW 817 "detailed routing wrote no report $report"
      }
      set markers [marker_nets $report]
      if {![llength $markers]} {
        return
      }
      set added 0
      foreach net $markers {
        if {$net ni $routed} {
          lappend routed $net
          incr added
        }
      }
      if {$attempt == 3} {
        break
      }
      puts "ECO: detailed routing ended with markers on [llength $markers] nets ($added not yet routed by the round); the round's [llength $routed] nets lose their wires and routing starts again"
      clear_wires $routed
      continue
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set cleared {}
    set flipped {}
    foreach pin [pins_without_access $offset] {
      set inst [$block findInst [regsub {/[^/]+$} $pin ""]]
      if {$inst eq "NULL"} {
        utl::error FLW 814 "no cell for the pin $pin without an access point"
      }
      if {$pin in $done} {
        # Cleared wires were not enough. The cell is mirrored about its vertical axis in place, which the row
        # allows, so that the router computes its pins' access anew.
        if {[$inst getName] in $flipped} {
          continue
        }
        set orient [$inst getOrient]
        $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
        lappend flipped [$inst getName]
      }
      lappend done $pin
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend cleared [$net getName]
          if {$net ni $routed} {
            lappend routed $net
          }
        }
      }
    }
    if {![llength $cleared] && ![llength $flipped]} {
      utl::error FLW 815 "detailed routing stopped at a pin without an access point, and no new pin is named in the log"
    }
    puts "ECO: detailed routing stopped at a pin without an access point; [llength $flipped] cells mirrored ([join $flipped {, }]), the nets of the named cells ([join $cleared {, }]) and the round's [llength $routed] nets lose their wires and routing starts again"
    clear_wires $routed
  }
  # The markers stay in the report, and the run goes on so that its database can be read; sign-off's routing
  # and drc checks judge it.
  utl::warn FLW 818 "detailed routing still leaves markers after three attempts; see $report"
}

if {[llength $routed]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
  route_eco
}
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
