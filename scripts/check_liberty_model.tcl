proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {CHECK_LIB CHECK_REPORTS CHECK_CORNER CHECK_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "cannot run: $name is not set"
  }
}
set corner $::env(CHECK_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  stop "cannot run: CHECK_CORNER is $corner, not slow or fast"
}
set label "$corner view at [dict get {slow SS fast FF} $corner]"

# INTEGRATION REPORTS
# The func mode's summary and list of untimed port checks at the same corner, written by make views from the
# same database as the view.
set summary [file join $::env(CHECK_REPORTS) func_${corner}_summary.txt]
if {[catch {open $summary r} stream]} {
  stop "cannot run: no integration summary $summary"
}
set mean_arrival {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^clock (\S+) +mean arrival at the registers (-?[0-9.]+) ps$} $line -> clock time]} {
    dict set mean_arrival $clock $time
  }
}
close $stream
foreach clock {clk_core clk_reg} {
  if {![dict exists $mean_arrival $clock]} {
    stop "cannot run: $summary gives no mean arrival of $clock"
  }
}

set untimed_list [file join $::env(CHECK_REPORTS) func_${corner}_untimed_ports.txt]
if {[catch {open $untimed_list r} stream]} {
  stop "cannot run: no list of untimed port checks $untimed_list"
}
set untimed {}
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(\S+) (setup|hold)$} $line -> name check]} {
    stop "cannot run: $untimed_list has a line that is not a port and a check: $line"
  }
  dict set untimed "$name $check" 1
}
close $stream

# BLOCK MODEL
set view $::env(CHECK_LIB)
if {![file readable $view]} {
  stop "cannot run: no Liberty view $view"
}
if {[catch {read_liberty $view} message]} {
  stop "cannot run: $view does not read ($message)"
}
set cell [sta::find_liberty_cell brunnera_sb]
if {$cell eq "" || $cell eq "NULL"} {
  stop "cannot run: $view has no cell brunnera_sb"
}

# ONE-INSTANCE TOP
# The top's ports take the block's names, so the block's constraints find them unchanged.
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    set bits [$port member_iterator]
    set indices {}
    while {[$bits has_next]} {
      regexp {\[([0-9]+)\]$} [get_name [$bits next]] -> index
      lappend indices $index
    }
    $bits finish
    set range "\[[lindex $indices 0]:[lindex $indices end]\] "
  }
  lappend names $name
  lappend declarations "  [get_property $port direction] $range$name;"
  lappend connections "    .$name\($name\)"
}
$ports finish

file mkdir $::env(CHECK_WORK)
set top_file [file join $::env(CHECK_WORK) brunnera_sb_top_$corner.v]
set stream [open $top_file w]
puts $stream "module brunnera_sb_top ([join $names {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  brunnera_sb u_block ("
puts $stream [join $connections ",\n"]
puts $stream "  );"
puts $stream "endmodule"
close $stream
if {[catch {read_verilog $top_file; link_design brunnera_sb_top} message]} {
  stop "cannot run: the top around $view does not link ($message)"
}

# CONVERTED CONSTRAINTS
# In the block a port delay counts from the clock pin of a register near the mean arrival (-reference_pin),
# which the model does not have. Each delay is moved to the clock port by the domain's mean arrival, later
# for an input and earlier for an output.
set constrained {input {} output {}}

proc moved_port_delay {command direction args} {
  set clock ""
  set options {}
  set values {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-clock"} {
      set clock [get_name [get_clocks [lindex $args [incr index]]]]
    } elseif {$word eq "-reference_pin"} {
      incr index
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend options $word
    } else {
      lappend values $word
    }
  }
  if {![dict exists $::mean_arrival $clock]} {
    error "$command on a port without one of the clocks clk_core and clk_reg"
  }
  lassign $values delay objects
  set shift [dict get $::mean_arrival $clock]
  set moved [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]
  foreach object $objects {
    dict set ::constrained $direction [get_full_name $object] $object
  }
  sta::$command {*}$options -clock $clock $moved $objects
}

rename set_input_delay {}
proc set_input_delay {args} {
  moved_port_delay set_input_delay input {*}$args
}
rename set_output_delay {}
proc set_output_delay {args} {
  moved_port_delay set_output_delay output {*}$args
}

# The port driver, the derates and the path exceptions are left out.
foreach command {set_driving_cell set_timing_derate set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename $command {}
  proc $command {args} {}
}

# The monitor is inside the model, so the constraints' search for its instance finds nothing.
rename get_full_name {}
proc get_full_name {object} {
  if {$object eq ""} {
    return ""
  }
  return [sta::get_full_name $object]
}

if {[catch {read_sdc constraints/func.sdc} message]} {
  stop "cannot run: constraints/func.sdc in the top ($message)"
}
# The model's arcs already hold the block's clock tree. With an ideal clock OpenSTA takes the tree out of a
# macro's arcs again, so the clocks are propagated, with nothing between the top's ports and the model.
set_propagated_clock [all_clocks]
set input_count [dict size [dict get $constrained input]]
set output_count [dict size [dict get $constrained output]]
if {$input_count + $output_count == 0} {
  stop "cannot run: constraints/func.sdc gives no port a delay in the top"
}

# PATHS OF THE CONSTRAINED PORTS
# Every setup and hold check that the block times at a constrained port must have a path through the model,
# or the parent would leave it untimed. Checks that the block itself leaves without a path (unused inputs,
# tied outputs) are not counted.
set missing {}
set counted 0
set exempt 0
foreach {direction flag} {input -from output -to} {
  dict for {name port} [dict get $constrained $direction] {
    foreach {kind check} {max setup min hold} {
      if {[dict exists $untimed "$name $check"]} {
        incr exempt
        continue
      }
      incr counted
      if {![llength [find_timing_paths $flag $port -path_delay $kind]]} {
        lappend missing "$name $check"
      }
    }
  }
}

# WORST SLACK
# The model holds one clock-to-output delay for each port, the late one, so the hold of an output is read
# against its late delay.
report_checks -path_delay max -format full_clock -digits 1
report_checks -path_delay min -format full_clock -digits 1
set worst {}
foreach kind {max min} {
  set ends [find_timing_paths -path_delay $kind -sort_by_slack]
  if {![llength $ends]} {
    stop "cannot run: no constrained path through $view"
  }
  set end [lindex $ends 0]
  set end_name [get_full_name [$end pin]]
  if {[string first / $end_name] < 0} {
    set place "the block to $end_name"
  } else {
    set place "[get_full_name [[[$end path] start_path] pin]] into the block"
  }
  dict set worst $kind [list [sta::time_sta_ui [$end slack]] $place]
}

# VERDICT
# A view passes when every counted check has a path and neither worst slack is negative.
set failed 0
set port_count [expr {$input_count + $output_count}]
set scope "setup and hold checks that the block times at $port_count constrained ports"
if {[llength $missing]} {
  set shown [lrange [lsort -dictionary $missing] 0 9]
  puts "FAIL $label: [llength $missing] of $counted $scope have no path in the model: [join $shown {, }]"
  set failed 1
} else {
  puts "PASS $label: all $counted $scope have a path in the model ($exempt checks that the block leaves\
    without a path are not counted)"
}

lassign [dict get $worst max] setup setup_place
lassign [dict get $worst min] hold hold_place
set line [format "%s: worst setup %+.1f ps (%s), worst hold %+.1f ps (%s), port delays moved by clk_core %.1f ps\
  and clk_reg %.1f ps (at least 0 ps)" $label $setup $setup_place $hold $hold_place \
  [dict get $mean_arrival clk_core] [dict get $mean_arrival clk_reg]]
if {$setup < 0 || $hold < 0} {
  puts "FAIL $line"
  set failed 1
} else {
  puts "PASS $line"
}
exit $failed
