set pin_skew_ps 20.0
set least_uncertainty_ps [dict create max [expr {33.0 + $pin_skew_ps}] min [expr {8.0 + $pin_skew_ps}]]
set check_names {max setup min hold}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# INPUTS
foreach name {FLOW_HOME CHECK_DB CHECK_MODE CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "cannot run: $name is not set"
  }
}
if {![file readable $::env(CHECK_DB)]} {
  stop "cannot run: no database $::env(CHECK_DB)"
}
set mode $::env(CHECK_MODE)
if {$mode ni {func shift}} {
  stop "cannot run: CHECK_MODE is $mode, not func or shift"
}
set corner $::env(CHECK_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  stop "cannot run: CHECK_CORNER is $corner, not slow or fast"
}
set process [dict get {slow SS fast FF} $corner]
set sdc constraints/$mode.sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set sdc $::env(CHECK_SDC)
}
if {![file readable $sdc]} {
  stop "cannot run: no constraints $sdc"
}

# LIBERTY OF ONE CORNER
# The kit's stamps are named one by one because the FF directory holds two SIMPLE_RVT views. A kit view is
# read first so that the session's time unit is the picosecond of the SDC, not the SRAMs' nanosecond.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {LVT RVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$stamp
  }
}
foreach sram {fakeregfile_64x64 fakeram_256x64 fakeram_256x128} {
  lappend libraries $lib_dir/$sram.lib
}
lappend libraries views/monitor/thermal_droop_monitor_$process.lib
foreach library $libraries {
  if {![file readable $library]} {
    stop "cannot run: no Liberty $library"
  }
  read_liberty $library
}
if {[sta::unit_scale_suffix time] ne "1ps"} {
  stop "cannot run: the session's time unit is not the picosecond"
}

# DATABASE
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# CLOCK TREE
# Before the tree is built the clock ports drive the registers themselves. After it they drive only tree
# buffers, and the SDC then propagates the clocks and counts port delays from the mean arrival.
set tree_ports 0
foreach port {clk_core clk_reg} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "cannot run: $::env(CHECK_DB) has no net on port $port"
  }
  set tree_root 1
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set tree_root 0
    }
  }
  incr tree_ports $tree_root
}
set ::clock_tree_built [expr {$tree_ports == 2}]
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]

# CONSTRAINTS
if {[catch {read_sdc $sdc} message]} {
  stop "cannot run: $sdc does not read ($message)"
}
foreach clock {clk_core clk_reg} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    stop "cannot run: $sdc defines no clock $clock"
  }
}

# PARASITICS
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} {
    stop "cannot run: no parasitics $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "$::env(CHECK_DB), mode $mode, $process, $sdc, $clocks clocks, parasitics $parasitics"

# PATHS BETWEEN THE CLOCKS
# Both directions hold paths in both modes, since the shift mode's case analysis leaves the D-input checks of
# the scan flops in place. A direction without a path points at a wrong clock or SDC.
sta::set_report_path_format full_clock_expanded
set failures 0
foreach {launch capture} {clk_core clk_reg clk_reg clk_core} {
  foreach side {max min} {
    # Worst path and endpoints
    set label "$mode $process $launch to $capture [dict get $check_names $side]"
    set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1]
    set endpoints {}
    set worst ""
    foreach path_end $path_ends {
      if {[$path_end is_unconstrained]} {
        continue
      }
      dict set endpoints [get_full_name [$path_end pin]] 1
      if {$worst eq "" || [$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      puts "FAIL $label: no path between the clocks"
      incr failures
      continue
    }
    set endpoint [get_full_name [$worst pin]]
    set slack_ps [sta::time_sta_ui [$worst slack]]

    # The expanded report shows the uncertainty that OpenSTA applied, as inter-clock uncertainty where a
    # -from/-to value matched. It is negative there for setup, and a report without the line applied none.
    utl::teeStringBegin
    sta::report_path_end $worst
    set report [utl::teeStringEnd]
    set uncertainty_ps 0.0
    foreach line [split $report "\n"] {
      if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:inter-)?clock uncertainty\s*$} $line -> value]} {
        set uncertainty_ps [expr {$side eq "max" ? -$value : $value}]
      }
    }

    # Uncertainty limit
    set least [dict get $least_uncertainty_ps $side]
    set line [format "%s: uncertainty %.1f ps on the worst path to %s (at least %.1f ps)" \
      $label $uncertainty_ps $endpoint $least]
    if {$uncertainty_ps < $least} {
      puts "FAIL $line"
      incr failures
    } else {
      puts "PASS $line"
    }

    # Slack
    set line [format "%s: worst slack %.1f ps over %d endpoints" $label $slack_ps [dict size $endpoints]]
    if {$slack_ps < 0} {
      puts "FAIL $line"
      incr failures
    } else {
      puts "PASS $line"
    }
  }
}

# VERDICT
if {$failures} {
  exit 1
}
