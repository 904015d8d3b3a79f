set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

proc instances_of {master count} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  if {[dict size $found] != $count} {
    utl::error FLW 721 "expected $count instances of $master, found [dict size $found]"
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Macro origins go on the 48 nm pitch of the M4 tracks, to which every SRAM pin offset is aligned.
proc on_track {value direction} {
  return [expr {$direction eq "down" ? floor($value / 0.048) * 0.048 : ceil($value / 0.048) * 0.048}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# DATA SRAMS
# Two columns in the west third, stacked from the top of the core. The outer column is mirrored so that
# both columns' pins face the channel between them. The strip west of the outer column holds the west port
# register and lets the M4 pins of the west edge escape.
set west_strip 17.28
set data_channel 22.0
lassign [size_of [lindex [instances_of fakeregfile_64x64 9] 0]] data_width data_height
set data_pitch [on_track $data_height up]
set outer_x [expr {$core_x0 + $west_strip}]
set inner_x [expr {$outer_x + $data_width + $data_channel}]
set index 0
foreach inst [instances_of fakeregfile_64x64 9] {
  set row [expr {$index / 2}]
  set y [expr {[on_track [expr {$core_y1 - $data_height}] down] - $row * $data_pitch}]
  if {$index % 2 == 0} {
    place $inst $outer_x $y MY
  } else {
    place $inst $inner_x $y R0
  }
  incr index
}
set inner_bottom [expr {[on_track [expr {$core_y1 - $data_height}] down] - 3 * $data_pitch}]

# TAG SRAMS
# Two back-to-back pairs in each group: the integrity ways flush with the top of the core, the ownership
# ways flush with the bottom. In a pair the west way is R0 and the east way MY, so the pins face the
# channels on both sides of the pair.
set east_channel 20.0
set tag_channel 22.0
lassign [size_of [lindex [instances_of fakeram_256x128 4] 0]] tag_width integrity_height
set pair_east_x [expr {$core_x1 - $east_channel - 2 * $tag_width}]
set pair_west_x [expr {$pair_east_x - $tag_channel - 2 * $tag_width}]
# The tag ways belong to the east half. The die follows the synthesized area, and where it comes out too
# narrow for the full channel between the pairs, that channel gives way.
if {$pair_west_x < $die_width / 2} {
  set pair_west_x [on_track [expr {$die_width / 2}] up]
}
set tag_columns [list $pair_west_x [expr {$pair_west_x + $tag_width}] $pair_east_x [expr {$pair_east_x + $tag_width}]]

foreach inst [instances_of fakeram_256x128 4] x $tag_columns orientation {R0 MY R0 MY} {
  place $inst $x [on_track [expr {$core_y1 - $integrity_height}] down] $orientation
}
foreach inst [instances_of fakeram_256x64 4] x $tag_columns orientation {R0 MY R0 MY} {
  place $inst $x [on_track $core_y0 up] $orientation
}

# MONITOR
# The thermal map fixes the monitor's centre as a share of the die's width and height.
set monitor [instances_of thermal_droop_monitor 1]
lassign [size_of $monitor] monitor_width monitor_height
lassign $::env(MONITOR_CENTRE) centre_x centre_y
set monitor_x [on_track [expr {$centre_x * $die_width - $monitor_width / 2}] down]
set monitor_y [on_track [expr {$centre_y * $die_height - $monitor_height / 2}] down]
place $monitor $monitor_x $monitor_y R0

set bbox [$monitor getBBox]
if {$inner_bottom < [ord::dbu_to_microns [$bbox yMax]] + 3.0 && $inner_x + $data_width > [ord::dbu_to_microns [$bbox xMin]] - 3.0} {
  utl::error FLW 722 "the inner data column reaches into the monitor's halo"
}

# No cell within 3 um of the monitor.
set halo [ord::microns_to_dbu 3.0]
odb::dbBlockage_create $block [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
  [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]

# Nothing routes on M1 to M4 over the monitor. On M4 the blockage stops 48 nm short of the signal pins at
# the monitor's edge, so that they can still be reached from outside.
lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] x0 y0 x1 y1
set spacing [ord::microns_to_dbu 0.048]
foreach iterm [$monitor getITerms] {
  set on_m4 0
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        set on_m4 1
      }
    }
  }
  if {[$iterm getSigType] ne "SIGNAL" || !$on_m4} {
    continue
  }
  set pin [$iterm getBBox]
  if {[$pin xMax] == [$bbox xMax]} { set x1 [expr {min($x1, [$pin xMin] - $spacing)}] }
  if {[$pin xMin] == [$bbox xMin]} { set x0 [expr {max($x0, [$pin xMax] + $spacing)}] }
  if {[$pin yMax] == [$bbox yMax]} { set y1 [expr {min($y1, [$pin yMin] - $spacing)}] }
  if {[$pin yMin] == [$bbox yMin]} { set y0 [expr {max($y0, [$pin yMax] + $spacing)}] }
}
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
}
odb::dbObstruction_create $block [$tech findLayer M4] $x0 $y0 $x1 $y1

# CHANNELS
# Global placement may fill the SRAM channels to half their area. The rest is kept for the hold buffers that
# the SRAM inputs need after clock tree synthesis.
proc reserve {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setMaxDensity 50
}

reserve [expr {$outer_x + $data_width}] $inner_bottom $inner_x $core_y1
set integrity_bottom [expr {$core_y1 - $integrity_height}]
set ownership_top [expr {$core_y0 + [lindex [size_of [lindex [instances_of fakeram_256x64 4] 0]] 1]}]
# The west pins of the westmost ways face open core. In the first full pass global routing overflowed there,
# where their nets met the traffic that crosses over the ways, so a strip along that edge is kept half free.
set pin_strip 8.0
reserve [expr {$pair_west_x - $pin_strip}] $integrity_bottom $pair_west_x $core_y1
reserve [expr {$pair_west_x - $pin_strip}] $core_y0 $pair_west_x $ownership_top
foreach x0 [list [expr {$pair_west_x + 2 * $tag_width}] [expr {$pair_east_x + 2 * $tag_width}]] \
        x1 [list $pair_east_x $core_x1] {
  reserve $x0 $integrity_bottom $x1 $core_y1
  reserve $x0 $core_y0 $x1 $ownership_top
}
