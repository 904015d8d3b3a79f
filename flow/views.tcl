source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)
file mkdir $views
set ::clock_tree_built 1

# Sign-off's parasitics of one corner. Sign-off extracts the slow and fast corners only; the kit has one set of
# extraction rules, so both files hold the same parasitics, and the typical corner takes the slow corner's.
proc signoff_spef {corner} {
  set pattern [dict get {slow {SS|WC|slow} typical {SS|WC|slow} fast {FF|BC|fast}} $corner]
  set found [lsearch -all -inline -regexp [glob -nocomplain $::env(VIEW_EXTRACTION)/parasitics/*.spef] \
    "/(${pattern})\[^/\]*\\.spef$"]
  if {[llength $found] != 1} {
    utl::error FLW 821 "no single sign-off parasitics file for the $corner corner in $::env(VIEW_EXTRACTION)/parasitics"
  }
  return [lindex $found 0]
}

# Worst slack in ps of the paths that a report_checks selection gives, or "no path".
proc worst_slack {kind args} {
  set paths [find_timing_paths -path_delay $kind -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return "no path"
  }
  return [format "%.1f ps" [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

switch $::env(VIEW) {
  abstract {
    # LEF ABSTRACT AND NETLIST
    write_abstract_lef -bloat_occupied_layers $views/brunnera_sb.lef
    write_verilog -remove_cells [find_physical_only_masters] $views/brunnera_sb.v
    write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] $views/brunnera_sb_supply.v
  }
  sdc {
    # CONSTRAINTS OF ONE MODE
    # Written out after the tree, so the port delays carry their reference registers.
    read_sdc constraints/$::env(VIEW_MODE).sdc
    write_sdc -no_timestamp $views/brunnera_sb_$::env(VIEW_MODE).sdc
  }
  liberty {
    # TIMING VIEW AND PARASITICS OF ONE CORNER
    # With several corners loaded, the fast view takes the slow clock-to-output. write_timing_model also counts
    # the ports' driving cell into every arc, so set_driving_cell does nothing in this session.
    set corner $::env(CORNERS)
    rename set_driving_cell set_driving_cell_unused
    proc set_driving_cell {args} {}
    read_sdc $::env(TREE_SDC_FILE)

    # The parasitics are those that sign-off extracted from the same database.
    file copy -force [signoff_spef $corner] $views/brunnera_sb_$corner.spef
    read_spef $views/brunnera_sb_$corner.spef

    set_clock_latency -source 0 [all_clocks]
    write_timing_model -scene $corner -library_name brunnera_sb_$corner -cell_name brunnera_sb \
      $views/brunnera_sb_$corner.lib
  }
  reports {
    # INTEGRATION REPORTS OF ONE MODE AND CORNER
    # The block as sign-off times it: the mode's constraints with the tree built and sign-off's parasitics of
    # the corner, one corner a session. Port budgets are the port delays of the constraints, so a port group
    # meets its budget where its worst slack is not negative.
    set corner $::env(CORNERS)
    set mode $::env(VIEW_MODE)
    read_sdc constraints/$mode.sdc
    read_spef [signoff_spef $corner]
    set stem $::env(VIEW_REPORTS)/${mode}_$corner
    file mkdir $::env(VIEW_REPORTS)
    set lines [list "Integration timing, mode $mode, corner $corner, sign-off's parasitics; written by flow/views.tcl (make views)"]

    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > ${stem}_setup.rpt
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > ${stem}_hold.rpt
    foreach clock {clk_core clk_reg} {
      lappend lines [format "clock %-8s setup %s, hold %s" $clock \
        [worst_slack max -to [get_clocks $clock]] [worst_slack min -to [get_clocks $clock]]]
    }

    foreach group {wb eng mac mem cmd reg scan} {
      set inputs [get_ports -quiet -filter "direction == input" ${group}_*]
      set outputs [get_ports -quiet -filter "direction == output" ${group}_*]
      if {[llength $inputs]} {
        lappend lines [format "ports %-4s %4d inputs:  setup %s, hold %s" $group [llength $inputs] \
          [worst_slack max -from $inputs] [worst_slack min -from $inputs]]
      }
      if {[llength $outputs]} {
        lappend lines [format "ports %-4s %4d outputs: setup %s, hold %s" $group [llength $outputs] \
          [worst_slack max -to $outputs] [worst_slack min -to $outputs]]
      }
    }

    set monitor [get_full_name [get_cells -hierarchical -filter "ref_name == thermal_droop_monitor" *]]
    report_checks -path_delay max -from [get_pins $monitor/droop_alarm] -to [get_ports pwr_droop_alarm] \
      -format full -digits 1 > ${stem}_droop.rpt
    lappend lines "droop path $monitor/droop_alarm to pwr_droop_alarm (bound 400 ps): slack\
      [worst_slack max -from [get_pins $monitor/droop_alarm] -to [get_ports pwr_droop_alarm]]"
    set interface [get_pins "$monitor/strobe $monitor/reading[*] $monitor/droop_alarm"]
    report_checks -path_delay max -from $interface -group_path_count 5 -format full -digits 1 > ${stem}_monitor.rpt
    lappend lines "monitor outputs into the block (bounded): slack [worst_slack max -from $interface]"
    # The monitor's views hold no check on enable and trim, which its own clock samples. The constraints
    # bound each path from the CTRL flops instead.
    set inputs [get_pins "$monitor/enable $monitor/trim[*]"]
    lappend lines "monitor enable and trim (bounded by the constraints): setup [worst_slack max -to $inputs], hold [worst_slack min -to $inputs]"

    # INPUTS OF THE LIBERTY MODEL CHECK
    # The mean clock arrivals that the port delays count from, and every port check that the block leaves
    # without a path (unused inputs, tied outputs), for scripts/check_liberty_model.tcl. An input that
    # reaches no pin reads a slack of its own delay, so it is found in the database.
    foreach clock {clk_core clk_reg} {
      lappend lines [format "clock %-8s mean arrival at the registers %.1f ps" $clock [mean_clock_arrival $clock]]
    }
    set block [ord::get_db_block]
    set untimed {}
    foreach port [get_ports {wb_* eng_* mac_* mem_* cmd_* reg_* scan_*}] {
      set name [get_full_name $port]
      set net [[$block findBTerm $name] getNet]
      set unused [expr {[get_property $port direction] eq "input" && ($net eq "NULL" || ![llength [$net getITerms]])}]
      foreach {kind check} {max setup min hold} {
        if {$unused || [get_property $port slack_$kind] eq "INF"} {
          lappend untimed "$name $check"
        }
      }
    }
    set stream [open ${stem}_untimed_ports.txt w]
    foreach entry [lsort -dictionary $untimed] {
      puts $stream $entry
    }
    close $stream
    lappend lines "port checks without a path in the block: [llength $untimed] (${mode}_${corner}_untimed_ports.txt)"

    set summary [open ${stem}_summary.txt w]
    foreach line $lines {
      puts $summary $line
      puts $line
    }
    close $summary
  }
}
