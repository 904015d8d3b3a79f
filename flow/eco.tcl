source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/clock_nets.tcl
source [file dirname [info script]]/stage_report.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
# The repair estimates the wires of the nets that it changes with the platform's layer and wire values.
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set block [ord::get_db_block]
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

proc worst {kind corner} {
  return [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack] 0] slack]]
}

proc slacks {} {
  return [format "setup slow %.1f ps, fast %.1f ps; hold slow %.1f ps, fast %.1f ps" \
    [worst max slow] [worst max fast] [worst min slow] [worst min fast]]
}

puts "Before the ECO: [slacks]"
set misses [expr {min([worst max slow], [worst max fast]) < 0 || min([worst min slow], [worst min fast]) < 0}]

# DETAILED ROUTING
# Detailed routing can stop at a pin without an access point (DRT-1231) on a net that the round did not touch.
# The pins named in this run's log lose the wires of every net of their cell, and routing starts again, at
# most three times; a cell named a second time is also mirrored in place.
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

proc route_eco {} {
  set block [ord::get_db_block]
  set done {}
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set offset [file size [run_log]]
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1} message]} {
      return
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
        # Cleared wires were not enough: the cell is mirrored about its vertical axis in place, which the row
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
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend cleared [$net getName]
        }
      }
    }
    if {![llength $cleared] && ![llength $flipped]} {
      utl::error FLW 815 "detailed routing stopped at a pin without an access point, and no new pin is named in the log"
    }
    puts "ECO: detailed routing stopped at a pin without an access point; [llength $flipped] cells mirrored ([join $flipped {, }]), [llength $cleared] nets of the named cells lose their wires and routing starts again: [join $cleared {, }]"
  }
  utl::error FLW 816 "detailed routing stopped three times at pins without an access point"
}

# Pins and places of every signal net, to find the nets that the repair touches.
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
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

# The clk_reg reset synchronizer is placed with its domain before global placement, so nothing moves here.
set moved_cells {}

# Global routing follows every net that changes from here on, so that detailed routing gets guides for them.
remove_fillers
global_route -start_incremental

proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# CLOCK PIN SLEW
# A few leaves of the small gated trees (the send queue's places) run long wires, and their clock pins saw up
# to 97 ps at SS with global-route parasitics, against the limit of 60 ps at TT. Every clock buffer that drives
# a register clock pin slower than 60 ps at SS becomes a BUFx24.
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
  set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {$buffer ne "NULL" && [string match BUF* [[$buffer getMaster] getName]] && [$buffer getMaster] ne $strong} {
    $buffer swapMaster $strong
    lappend upsized [$buffer getName]
  }
}
puts "ECO: [llength $upsized] clock buffers upsized for clock pin slew: [join $upsized {, }]"

# A register still slower than the limit sits far from the other registers of its leaf (the leaf split after
# the tree groups registers within 80 um, and one such leaf holds a register 70 um from the rest). It moves
# to the leaf of the same gated tree whose registers lie nearest.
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
# PORT REGISTER WINDOW
# Sign-off's parasitics can put the registers of a gated branch later than the port window allows: on the
# release run's routed database sign-off read two address registers of one entry 66.4 ps after the clk_core
# mean at SS, against 55.6 ps (5% of the period), while the flow's own extraction put them within 44 ps.
# Every clock gate with a port register later than 90% of the window takes its clock one or two buffer levels
# further up the tree, at the level that brings its latest port register nearest the mean while none of its
# registers falls below the window. The arrival gained is read from the tree's own arrivals at SS; the wire to
# the new tap is short, since that buffer drives the gate's present net.
set window 55.5
set arrivals [register_clocks clk_core slow]
set centre [mean [lmap {name times} $arrivals {dict get $times slow}]]
# Sign-off counts the first and last register of each scan chain among the port registers too, since scan_in
# and scan_out are ports; the flow's own list holds the functional ports only.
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

set late_gates [dict create]
dict for {name times} $arrivals {
  set offset [expr {[dict get $times slow] - $centre}]
  if {$offset <= 0.9 * $window || ![dict exists $port_cells [regsub {/[^/]+$} $name ""]]} {
    continue
  }
  set gate [clock_gate_above [get_pins $name]]
  if {$gate eq ""} {
    puts "ECO: port register $name is [format %.1f $offset] ps after the mean, with no clock gate above it"
    continue
  }
  dict set late_gates [$gate getName] $gate
}

set retimed {}
dict for {gate_name gate} $late_gates {
  set registers [gated_registers $gate]
  set port_offsets {}
  set all_offsets {}
  foreach name $registers {
    if {![dict exists $arrivals $name]} {
      continue
    }
    set offset [expr {[dict get $arrivals $name slow] - $centre}]
    lappend all_offsets $offset
    if {[dict exists $port_cells [regsub {/[^/]+$} $name ""]]} {
      lappend port_offsets $offset
    }
  }
  set clock_iterm [$gate findITerm CLK]
  set gate_arrival [pin_latency [db_pin_name $clock_iterm] clk_core slow]
  set latest [tcl::mathfunc::max {*}$port_offsets]
  set earliest [tcl::mathfunc::min {*}$all_offsets]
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

# ELECTRICAL
# On the release run's routed database the placement estimate saw 15 pins over the slew limit where sign-off's
# parasitics show 1,208, most of them on the leaf nets of the scan enable tree (70 to 115 loads on one BUFx24
# each). repair_design judges wires by that estimate and left them. Each net with a load over the limit on
# sign-off's parasitics is mended by rule, in up to three rounds (a fourth only counts), since a larger cell loads the net ahead of it:
# - a port's net gets a BUFx16f at the port's pin;
# - a BUFx16f or BUFx24 keeps the part of its loads nearest to it and hands each other part to a new BUFx16f
#   at that part's centre; the parts come from halving the loads along their longer spread until none holds
#   more than 40;
# - any other cell takes the next stronger cell of its function and threshold (a buffer at least twice as
#   strong).
set split_loads 40
set split_buffer BUFx16f_ASAP7_75t_R

proc slew_violators {file} {
  sta::worst_slack_cmd max
  report_check_types -max_slew -violators > $file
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

proc halve_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [halve_loads [lrange $sorted $half end] $limit]]
}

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

proc split_net {net driver_inst limit buffer_cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list [get_full_name $pin] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set parts [halve_loads $loads $limit]
  if {[llength $parts] < 2} {
    return ""
  }
  lassign [$driver_inst getLocation] driver_x driver_y
  set nearest ""
  set centres {}
  foreach part $parts {
    set x [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
    set gap [expr {abs($x - double($driver_x) / $dbu) + abs($y - double($driver_y) / $dbu)}]
    lappend centres [list $x $y]
    if {$nearest eq "" || $gap < [lindex $nearest 1]} {
      set nearest [list [llength $centres] $gap]
    }
  }
  set added {}
  set index 0
  foreach part $parts centre $centres {
    if {[incr index] == [lindex $nearest 0]} {
      continue
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [lmap load $part {lindex $load 0}]] \
      -location $centre -buffer_name eco_slew_buffer -net_name eco_slew_net
    lappend added [format "%d at (%.1f, %.1f)" [llength $part] {*}$centre]
  }
  return "[llength $loads] loads, [llength $added] new $buffer_cell for [join $added {, }]"
}

set_dont_use $::env(DONT_USE_CELLS)
set strengths [cell_strengths]
set dbu [$block getDbUnitsPerMicron]
set mended {}
set electrical 0
for {set round 1} {$round <= 4} {incr round} {
  set violators [slew_violators $::env(REPORTS_DIR)/7_eco_slew_round_$round.rpt]
  set violating_nets [dict create]
  foreach name $violators {
    set net [get_nets -of_objects [get_pins $name]]
    dict set violating_nets [get_full_name $net] $net
  }
  puts "ECO: slew round $round: [llength $violators] pins over the limit on [dict size $violating_nets] nets"
  if {![llength $violators] || $round == 4} {
    break
  }
  set unmended {}
  set changed 0
  dict for {net_name net} $violating_nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      set bterm [$block findBTerm $net_name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [dict exists $mended $net_name]} {
        lappend unmended "$net_name (port net, mended before)"
        continue
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      insert_buffer -buffer_cell $split_buffer -net $net -location [list $x $y] \
        -buffer_name eco_port_buffer -net_name eco_port_net
      dict set mended $net_name "port buffer $split_buffer at ([format %.1f $x], [format %.1f $y])"
      incr changed
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    set factor [expr {[string match BUF* $master] ? 2.0 : 1.01}]
    set target [stronger_cell $strengths $master $factor]
    if {$target eq "" && [string match BUF* $master]} {
      set text [split_net $net $inst $split_loads $split_buffer]
      if {$text ne ""} {
        dict set mended $net_name $text
        incr changed
        continue
      }
    }
    if {$target eq ""} {
      lappend unmended "$net_name (driven by $master, no stronger cell)"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $target]
    dict set mended $net_name "$master to $target"
    incr changed
  }
  if {[llength $unmended]} {
    puts "ECO: slew round $round leaves [llength $unmended] nets: [join $unmended {; }]"
  }
  incr electrical $changed
  if {!$changed} {
    break
  }
}
puts "ECO: [dict size $mended] nets mended for slew: [join [lmap {net text} $mended {string cat $net ": " $text}] {; }]"

if {[llength $upsized] || [llength $retapped] || [llength $retimed] || $electrical} {
  set misses [expr {$misses || min([worst max slow], [worst max fast]) < 0 || min([worst min slow], [worst min fast]) < 0}]
}

if {$misses || [llength $moved_cells] || [llength $upsized] || [llength $retapped] || [llength $retimed] || $electrical} {
  # INCREMENTAL REPAIR
  if {$misses} {
    # The same cells as the flow's repairs, with the hold delay cells freed for the hold pass.
    # Only sizing and pin swaps for setup: a rebuffer needs the global routes of its net, which a routed
    # database read from disk does not hold (RSZ-0074). A repair that stops is reported and the ECO goes on
    # with what it changed.
    if {[catch {repair_timing -setup -setup_margin 0 -sequence "sizeup,swap" -verbose} message]} {
      puts "ECO: setup repair stopped: $message"
    }
    set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
    unset_dont_use $hold_cells
    if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose} message]} {
      puts "ECO: hold repair stopped: $message"
    }
    set_dont_use $hold_cells
  }

  puts "ECO: after repair, with the changed nets estimated from placement: [slacks]"
  if {[info exists ::env(ECO_REPAIR_ONLY)] && $::env(ECO_REPAIR_ONLY)} {
    # A run to judge the repairs before routing writes nothing.
    exit
  }

  # Only new and resized cells may move in legalization, so every other placed cell is locked around it.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName] && $name ni $moved_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # New and resized cells keep a site free on each side, so that the pins of their locked neighbours keep
  # an access point (an ECO round on the release run's database stopped in detailed routing at the SI pin of
  # a flop beside a new hold cell, DRT-1231).
  set padded {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
      lappend padded [string map {\\ {}} [$inst getName]]
    }
  }
  if {[llength $padded]} {
    set_placement_padding -instances [get_cells $padded] -left 1 -right 1
  }
  puts "ECO: [llength $padded] new or resized cells to legalize"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Every net loses its wires and detailed routing starts afresh on the global routes' guides: the original
  # guides of the untouched nets, which the database keeps, and the incremental global route's of the nets
  # whose pins changed or moved. Routing only the changed nets stopped twice on the release run's database,
  # in the third iteration, at SI pins of untouched flops near new cells that had no access point (DRT-1231),
  # and clearing the named cells' nets only moved the stop to another flop.
  set changed 0
  dict for {name pins} [net_shapes] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      incr changed
    }
  }
  global_route -end_incremental
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  set unguided 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        ![llength [$net getGuides]]} {
      incr unguided
    }
  }
  puts "ECO: $changed nets changed; $cleared nets lose their wires and are routed again, $unguided of them without a guide"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
  route_eco
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
} else {
  puts "ECO: no setup or hold miss with sign-off's parasitics and nothing moved, the routed database stays as it is"
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# RESULT
# The ECO database takes the place of the fill step's output, so the flow's final report and GDS steps run on it.
file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
