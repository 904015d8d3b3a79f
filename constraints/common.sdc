# This file is sourced again once the clock tree is built, and the clocks must then stay propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SKEW BETWEEN THE CLOCK PINS
# The chip may bring the clk_core and clk_reg pins up to 20 ps apart either way, so paths between the two
# domains carry that skew on top of the uncertainty of 33 ps for setup and 8 ps for hold.
set pin_skew 20
foreach {launch capture} {clk_core clk_reg clk_reg clk_core} {
  set_clock_uncertainty -setup [expr {33 + $pin_skew}] -from $launch -to $capture
  set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from $launch -to $capture
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their cells take twice the standard derate.
foreach sram {fakeregfile_64x64 fakeram_256x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT DELAYS
# Delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

proc port_budget {outside period share patterns} {
  set delay [expr {$share * $period}]
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# SCAN PORTS
# Chain 19 holds the clk_reg flops, every other chain clk_core flops.
set core_chains {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_chains scan_in[$chain] scan_out[$chain]
}
port_budget $core_outside $core_period 0.50 $core_chains
port_budget $reg_outside $reg_period 0.50 {scan_in[19] scan_out[19]}

# RESETS
# The specification's limit on a bound of an asynchronous input is 1111 ps, in shift mode as well.
set async_bound 1111

# The reset ports are asynchronous. They clear the reset synchronizers and gate the readies and valids
# directly, so their paths are bounded instead of being timed against a clock.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# Asynchronous reset ports have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# MONITOR
set monitor [get_full_name [get_cells -hierarchical -filter "ref_name == thermal_droop_monitor" *]]

# The strobe and reading come from the monitor's own 25 MHz clock. The strobe enters a two-stage synchronizer on
# clk_reg and the reading is loaded by the synchronized edge, so both are bounded.
set_max_delay $async_bound -ignore_clock_latency -from [get_pins "$monitor/strobe $monitor/reading[*]"]
# The strobe and reading have no hold relation to clk_reg.
set_false_path -hold -from [get_pins "$monitor/strobe $monitor/reading[*]"]

# The droop alarm is asynchronous. Its path to the two-stage synchronizer of the droop cause is bounded like the strobe.
set_max_delay $async_bound -ignore_clock_latency -from [get_pins $monitor/droop_alarm]
# The power controller takes pwr_droop_alarm unregistered and needs it within 400 ps of the monitor pin.
set_max_delay 400 -ignore_clock_latency -from [get_pins $monitor/droop_alarm] -to [get_ports pwr_droop_alarm]
# The droop alarm has no hold relation to any clock.
set_false_path -hold -from [get_pins $monitor/droop_alarm]

# Enable and trim are sampled on the monitor's own clock, and its views hold no check on them. Each of the nine
# paths is bounded from the clk_reg edge, clock tree included, so a new word is complete at the pins within the bound.
set monitor_controls [get_pins "$monitor/enable $monitor/trim[*]"]
set_max_delay $async_bound -to $monitor_controls
# A minimum of 0 gives the same paths a hold-side check, so every bit arrives between 0 and the bound and the
# spread between them is at most the bound.
set_min_delay 0 -to $monitor_controls
