# Slice macros: line-buffer banks in two edge columns, tap schedule at the north of the centre
#
# Banks 0-3 (even local columns) form the west column and banks 4-7 (odd
# columns) the east column, with their pins facing the lanes and crossbar in
# the centre, so the west column is mirrored. Each column hangs from the north
# edge with bank 0 (4) lowest, which leaves the south corners beside the pins
# for the write path. The schedule sits at the north end of the centre, above
# the sequencer that reads it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Macros by instance name
set banks {}
set schedule ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {u_bank([0-9]+)} [$inst getName] -> index]} {
    dict set banks $index $inst
  } elseif {[regexp {u_sched_ram} [$inst getName]]} {
    set schedule $inst
  } else {
    utl::error FLW 921 "Macro [$inst getName] has no place in the slice floorplan"
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || $schedule eq ""} {
  utl::error FLW 922 "Expected u_bank0..7 and u_sched_ram, found banks [dict keys $banks] and schedule '$schedule'"
}

# Place one macro, then check that the track snap kept it inside the core
proc place_in_core {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
    -orientation $orientation
  set box [$inst getBBox]
  set dx 0
  set dy 0
  if {[$box xMin] < [$core xMin]} { set dx [expr {[$core xMin] - [$box xMin]}] }
  if {[$box xMax] > [$core xMax]} { set dx [expr {[$core xMax] - [$box xMax]}] }
  if {[$box yMax] > [$core yMax]} { set dy [expr {[$core yMax] - [$box yMax]}] }
  if {$dx != 0 || $dy != 0} {
    # Snapped past the core edge: step back by the overshoot plus a track,
    # so the snap rounds inwards (the macro overlaps only its old place)
    set track [[[[ord::get_db] getTech] findLayer M4] getPitch]
    set dx [expr {$dx > 0 ? $dx + $track : ($dx < 0 ? $dx - $track : 0)}]
    set dy [expr {$dy < 0 ? $dy - $track : 0}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation $orientation -allow_overlap \
      -location [list [microns [expr {[$box xMin] + $dx}]] [microns [expr {[$box yMin] + $dy}]]]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 924 "[$inst getName] cannot be placed inside the core"
    }
  }
  $inst setPlacementStatus LOCKED
}

# Bank columns
set bank_master [[dict get $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set column_height [expr {4 * $bank_height + 3 * $channel}]
if {$column_height > [$core dy]} {
  utl::error FLW 923 "Bank column of [microns $column_height] um does not fit a core of [microns [$core dy]] um"
}
dict for {index inst} $banks {
  set slot [expr {3 - $index % 4}]
  set y [expr {[$core yMax] - ($slot + 1) * $bank_height - $slot * $channel}]
  if {$index < 4} {
    place_in_core $inst [$core xMin] $y MY
  } else {
    place_in_core $inst [expr {[$core xMax] - $bank_width}] $y R0
  }
}

# Tap schedule
set schedule_master [$schedule getMaster]
place_in_core $schedule \
  [expr {([$core xMin] + [$core xMax] - [$schedule_master getWidth]) / 2}] \
  [expr {[$core yMax] - [$schedule_master getHeight]}] R0

# Halos on every side
dict for {index inst} $banks {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
odb::dbBox_create $schedule $halo $halo $halo $halo

# Soft blockages in the channels between stacked banks: buffers may go there,
# logic may not
foreach first {0 4} {
  for {set index $first} {$index < $first + 3} {incr index} {
    set lower [[dict get $banks $index] getBBox]
    set upper [[dict get $banks [expr {$index + 1}]] getBBox]
    create_blockage -soft -region [list \
      [microns [$lower xMin]] [microns [$lower yMax]] \
      [microns [$lower xMax]] [microns [$upper yMin]]]
  }
}

# Crossbar region: the centre between the columns, below the schedule, kept
# at a lower local density because the 512 read bits of the banks fan in there
set west [[dict get $banks 0] getBBox]
set east [[dict get $banks 4] getBBox]
set top [$schedule getBBox]
create_blockage -max_density $::env(CROSSBAR_MAX_DENSITY) -region [list \
  [microns [expr {[$west xMax] + $halo}]] [microns [$west yMin]] \
  [microns [expr {[$east xMin] - $halo}]] [microns [expr {[$top yMin] - $halo}]]]
