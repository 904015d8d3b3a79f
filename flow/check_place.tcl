source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Every name in the committed SDC must match, so any warning while it is read is a failure. OpenSTA warns
# that the monitor's output pins are not valid start points and its enable and trim pins not valid
# endpoints, yet times their set_max_delay and set_min_delay paths from and to them.
utl::teeStringBegin
read_sdc constraints/$::env(CHECK_MODE).sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {STA-155[14].*'u_monitor/} $line]} {
    continue
  }
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "sdc: $line"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# check_setup does not count a set_max_delay from an internal pin, such as the monitor's outputs, so an
# endpoint or port that it lists passes only if a path delay bounds it.
proc bounded {from_or_to object} {
  foreach path_end [find_timing_paths $from_or_to $object -path_delay max] {
    if {[$path_end is_path_delay]} {
      return 1
    }
  }
  return 0
}

# Shift mode times only the scan paths, and its ports are left to the sign-off tool's early run.
if {$::env(CHECK_MODE) eq "func"} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  set kind ""
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
      if {![regexp {unconstrained endpoint|missing set_(in|out)put_delay} $kind]} {
        lappend failures "check_setup: $line"
      }
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $kind eq ""} {
      continue
    }
    if {[string match "*unconstrained endpoint*" $kind]} {
      set ok [bounded -to [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]]
    } elseif {[string match "*input_delay*" $kind]} {
      set ok [bounded -from [get_ports $name]]
    } else {
      set ok [bounded -to [get_ports $name]]
    }
    if {!$ok} {
      lappend failures "check_setup: $kind: $name"
    }
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# Globally placed cells are not yet on their rows, so the grid is checked without them.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 751 "[llength $failures] placement checks failed in mode $::env(CHECK_MODE)"
}
puts "Placement checks passed in mode $::env(CHECK_MODE)"
