# Threshold-voltage mix of a database's logic cells, in total and by top-level instance
#
#   VT_ODB=1_synth.odb [VT_SLVT_MAX=32] openroad -exit -no_init flow/scripts/vt_count.tcl
#
# Logic cells are the standard cells less taps, end caps, fillers and decaps;
# macros are counted apart. Exits 1 when the SLVT share exceeds VT_SLVT_MAX (%)
# or the database cannot be read.
proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(SL|SRAM|L|R)$} [$master getName] -> tag]} {
    return [dict get {L LVT R RVT SL SLVT SRAM SRAM} $tag]
  }
  return other
}

proc count {} {
  read_db $::env(VT_ODB)
  set block [ord::get_db_block]
  set totals {}
  set groups {}
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]
        || [string match DECAP* [$master getName]]} {
      continue
    }
    set vt [vt_of $master]
    dict incr totals $vt
    set group [lindex [split [$inst getName] {/.}] 0]
    if {![regexp {^u_} $group]} {
      set group (top)
    }
    dict incr groups "$group $vt"
  }

  set cells [tcl::mathop::+ 0 {*}[dict values $totals]]
  puts [format "%d logic cells, %d macros" $cells $macros]
  foreach vt {LVT RVT SLVT SRAM other} {
    if {[dict exists $totals $vt]} {
      puts [format "  %-5s %7d  %5.1f%%" $vt [dict get $totals $vt] [expr {100.0 * [dict get $totals $vt] / $cells}]]
    }
  }

  puts "\nBy instance (SLVT share):"
  set names [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
  foreach name $names {
    set all 0
    set fast 0
    dict for {key number} $groups {
      if {[lindex $key 0] eq $name} {
        incr all $number
        if {[lindex $key 1] eq "SLVT"} {
          incr fast $number
        }
      }
    }
    puts [format "  %-16s %7d cells  %5.1f%% SLVT" $name $all [expr {100.0 * $fast / $all}]]
  }

  set share [expr {$cells ? 100.0 * ([dict exists $totals SLVT] ? [dict get $totals SLVT] : 0) / $cells : 0}]
  if {[info exists ::env(VT_SLVT_MAX)] && $share > $::env(VT_SLVT_MAX)} {
    puts [format "FAIL: SLVT share %.1f%% above %s%%" $share $::env(VT_SLVT_MAX)]
    return 1
  }
  return 0
}

if {[catch {count} status]} {
  puts "FAIL: $status"
  exit 1
}
exit $status
