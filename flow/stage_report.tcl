source [file dirname [info script]]/clock_nets.tcl

proc ps {seconds} {
  return [format "%.1f" [sta::time_sta_ui $seconds]]
}

# Worst slack, total negative slack and failing endpoints of one check at one corner.
proc slack_summary {kind corner} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set slack [$path_end slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  set worst [[lindex [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack] 0] slack]
  return [list [ps $worst] [format "%.3f" [expr {[sta::time_sta_ui $total] / 1000.0}]] $failing]
}

# Register clock pins of one clock, with the latency of each at each loaded corner and its worst slew.
proc register_clocks {clock corners} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock]} {
      continue
    }
    foreach corner $corners {
      if {[dict exists $times $clock $corner]} {
        dict set found $name $corner [sta::time_sta_ui [dict get $times $clock $corner]]
      }
    }
    dict set found $name slew [vertex_slew [lindex [$pin vertices] 0]]
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Worst slew at a pin over the loaded corners.
proc vertex_slew {vertex} {
  return [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
}

# Whether a clock pin that OpenSTA names belongs to a macro (an SRAM) rather than to a register.
proc is_macro_pin {name} {
  return [[[sta::sta_to_db_inst [[get_pins $name] instance]] getMaster] isBlock]
}

proc is_register {master} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]
}

# Registers that a functional port reaches through logic, or that reach one: a search of the netlist from the
# port nets, forward from inputs and backward from outputs, that stops at registers.
proc port_registers {} {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^(wb|eng|mac|mem|cmd|reg)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        if {[is_register $master]} {
          dict set found [$inst getName] 1
          continue
        }
        if {[$master isBlock]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# The lead that the tree step plans for an SRAM clock pin at the slow corner, in ps. The two-port SRAMs'
# write clock leads further than the others. At another corner the lead shrinks with the tree's delays, so
# the figure there is a reading, not a target.
proc planned_lead {inst pin} {
  if {$pin eq "wclk" && [$inst findITerm rclk] ne "NULL"} {
    return $::env(SRAM_WRITE_CLOCK_LEAD)
  }
  return $::env(SRAM_CLOCK_LEAD)
}

# Timing, cell and clock figures of a stage, written to REPORTS_DIR/<stem>.rpt and printed.
proc stage_report {stem corners {details 1}} {
  set lines {}
  set block [ord::get_db_block]

  # TIMING
  foreach corner $corners {
    lassign [slack_summary max $corner] worst total failing
    lappend lines "setup $corner: worst $worst ps, total $total ns, $failing failing endpoints"
    lassign [slack_summary min $corner] worst total failing
    lappend lines "hold $corner: worst $worst ps, total $total ns, $failing failing endpoints"
  }

  # CELLS
  set counts [dict create all 0 buffers 0 inverters 0 hold 0 clock 0 taps 0 fill 0 macros 0]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
      dict incr counts fill
      continue
    }
    dict incr counts all
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match BUF* $name]} {
      dict incr counts buffers
    } elseif {[string match INV* $name]} {
      dict incr counts inverters
    }
    if {[string match hold* [$inst getName]]} {
      dict incr counts hold
    }
    if {[regexp {^(clkbuf|clkload|sram_clock_buffer|clock_delay|clk_reg_delay)} [$inst getName]]} {
      dict incr counts clock
    }
  }
  lappend lines [format "cells: %d (buffers %d, inverters %d, hold buffers %d, clock tree %d), taps %d, fill %d, macros %d" \
    [dict get $counts all] [dict get $counts buffers] [dict get $counts inverters] [dict get $counts hold] \
    [dict get $counts clock] [dict get $counts taps] [dict get $counts fill] [dict get $counts macros]]
  set vt [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      dict incr vt $flavour
    }
  }
  set logic [expr {max(1, [dict get $vt L] + [dict get $vt R] + [dict get $vt SL])}]
  lappend lines [format "threshold flavours: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" [expr {100.0 * [dict get $vt L] / $logic}] \
    [expr {100.0 * [dict get $vt R] / $logic}] [expr {100.0 * [dict get $vt SL] / $logic}]]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      set fixed_area [expr {$fixed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  lappend lines [format "cell area %.0f um2, utilization %.1f%% (cells, taps and macros over the core of %.0f um2)" \
    $cell_area [expr {100.0 * ($cell_area + $fixed_area) / $core_area}] $core_area]

  # CLOCKS
  set clocks [dict create]
  foreach clock {clk_core clk_reg} {
    # OpenSTA counts an SRAM's clock pin among the register clock pins. The register figures leave the SRAMs
    # out; they follow on lines of their own, at their planned lead.
    set clock_pins [register_clocks $clock $corners]
    set registers [dict filter $clock_pins script {name times} {expr {![is_macro_pin $name]}}]
    set macro_count [expr {[dict size $clock_pins] - [dict size $registers]}]
    dict set clocks $clock $registers
    foreach corner $corners {
      set values [lmap {name times} $registers {dict get $times $corner}]
      set centre [mean $values]
      set slews [lmap {name times} $registers {dict get $times slew}]
      lappend lines [format "clock %s %s: %d registers, insertion mean %.1f ps, min %.1f, max %.1f, skew %.1f ps, worst clock pin slew over the loaded corners %.1f ps" \
        $clock $corner [llength $values] $centre [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [tcl::mathfunc::max {*}$slews]]
      if {$macro_count} {
        set all [lmap {name times} $clock_pins {dict get $times $corner}]
        lappend lines [format "clock %s %s with the %d SRAM clock pins that OpenSTA counts as register clock pins: min %.1f, max %.1f, spread %.1f ps" \
          $clock $corner $macro_count [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
          [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
      }
      if {$clock eq "clk_core"} {
        set sram_offsets {}
        set sram_planned {}
        set sram_slew 0.0
        foreach entry [clock_tree_nets clk_core] {
          foreach iterm [[lindex $entry 0] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
              set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
              set offset [expr {[pin_latency $pin clk_core $corner] - $centre}]
              lappend sram_offsets $offset
              lappend sram_planned [expr {$offset + [planned_lead [$iterm getInst] [[$iterm getMTerm] getName]]}]
              set sram_slew [expr {max($sram_slew, [vertex_slew [lindex [[get_pins $pin] vertices] 0]])}]
            }
          }
        }
        if {[llength $sram_offsets]} {
          lappend lines [format "SRAM clock pins %s: %d pins, from the register mean %.1f to %.1f ps, worst slew over the loaded corners %.1f ps" \
            $corner [llength $sram_offsets] [tcl::mathfunc::min {*}$sram_offsets] [tcl::mathfunc::max {*}$sram_offsets] $sram_slew]
          set planned [concat [lmap value $values {expr {$value - $centre}}] $sram_planned]
          lappend lines [format "clk_core skew %s with the SRAM clock pins at their planned lead: %.1f ps" $corner \
            [expr {[tcl::mathfunc::max {*}$planned] - [tcl::mathfunc::min {*}$planned]}]]
        }
      }
    }
  }
  set port_cells [dict create]
  foreach name [port_registers] {
    dict set port_cells [string map {\\ {}} $name] 1
  }
  foreach corner $corners {
    set worst 0.0
    set worst_name ""
    foreach clock {clk_core clk_reg} {
      set registers [dict get $clocks $clock]
      set centre [mean [lmap {name times} $registers {dict get $times $corner}]]
      dict for {name times} $registers {
        if {![dict exists $port_cells [regsub {/[^/]+$} $name ""]]} {
          continue
        }
        set offset [expr {[dict get $times $corner] - $centre}]
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_name $name
        }
      }
    }
    lappend lines [format "port registers %s: %d registers, farthest from their clock's mean %.1f ps (%s)" \
      $corner [dict size $port_cells] $worst $worst_name]
  }

  set report [open $::env(REPORTS_DIR)/$stem.rpt w]
  foreach line $lines {
    puts $report $line
    puts $line
  }
  if {$details} {
    close $report
    foreach corner $corners {
      report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 \
        -fields {fanout capacitance slew} >> $::env(REPORTS_DIR)/$stem.rpt
      report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 1 \
        >> $::env(REPORTS_DIR)/$stem.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/$stem.rpt
  } else {
    close $report
  }
}
