# Scan chains of a finished database: the chain table of scan_chains.rpt and
# the hop table of scan_hops.rpt, traced from the layout; exits 1 when a
# chain cannot be traced, inverts, mixes clocks or ends on a synchronizer's
# first stage, or when a scan flop is on no chain
#
#   CHAIN_ODB=6_final.odb [SCAN_CHAINS="clk 0 4"] [CHAIN_OUT=dir] \
#   openroad -exit -no_init flow/scripts/chain_report.tcl
#
# Without SCAN_CHAINS every scan_in bit is traced; a bit that leads into a
# macro (a slice's chain at the top) is left to the macro's own report. Hold
# buffers on a link count as part of the link: a hop is measured from QN to
# the next SI. No timing is loaded, so the hop table has no arrival columns.
source [file join [file dirname [info script]] scan_restitch.tcl]

proc chain_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Chain indices with their clocks: from SCAN_CHAINS, else every scan_in bit
proc chain_indices {block} {
  set indices {}
  set configured [chain_setting SCAN_CHAINS ""]
  if {$configured ne ""} {
    foreach {clock first count} $configured {
      for {set index $first} {$index < $first + $count} {incr index} {
        lappend indices [list $index $clock]
      }
    }
    return $indices
  }
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend indices [list $index ""]
    }
  }
  return [lsort -integer -index 0 $indices]
}

proc chain_report {} {
  read_db [chain_setting CHAIN_ODB ""]
  set block [ord::get_db_block]
  set failures {}
  set rows {}
  set chained 0
  foreach entry [chain_indices $block] {
    lassign $entry index clock
    lassign [scan_restitch::trace_chain $block $index] flops end inversions
    if {$end eq "macro" && ![llength $flops]} {
      puts "chain $index: into a macro, reported with the macro"
      continue
    }
    set out_name [[scan_restitch::scan_port $block scan_out $index] getName]
    set domains [lsort -unique [lmap inst $flops {scan_restitch::clock_domain [$inst findITerm CLK]}]]
    if {$end ne $out_name} {
      lappend failures "chain $index ends at $end after [llength $flops] flops, not at $out_name"
    } elseif {![llength $flops]} {
      lappend failures "chain $index has no flops"
    } elseif {$inversions % 2} {
      lappend failures "chain $index inverts from scan_in to scan_out"
    }
    if {[llength $domains] > 1 || ($clock ne "" && [llength $domains] && $domains ne [list $clock])} {
      lappend failures "chain $index mixes clocks or is off its clock $clock: $domains"
    }
    if {[llength $domains] == 1 && [scan_restitch::is_sync_first_stage [lindex $flops end] $domains]} {
      lappend failures "chain $index ends on a synchronizer's first stage"
    }
    incr chained [llength $flops]
    lappend rows [list $index [expr {[llength $domains] == 1 ? $domains : ([llength $domains] ? "mixed" : "-")}] $flops $end $inversions]
  }
  if {![llength $rows]} {
    lappend failures "no scan chain found from any scan_in port"
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    incr scan_flops [scan_restitch::is_scan_flop [$inst getMaster]]
  }
  if {$chained != $scan_flops} {
    lappend failures "the chains pass $chained flops, the block has $scan_flops scan flops"
  }

  set out [chain_setting CHAIN_OUT [pwd]]
  file mkdir $out
  scan_restitch::write_reports $block $rows $out/scan_chains.rpt $out/scan_hops.rpt
  foreach name {scan_chains.rpt scan_hops.rpt} {
    set file [open $out/$name]
    puts [read -nonewline $file]
    close $file
  }
  return $failures
}

# A report that cannot run fails
if {[catch {chain_report} failures]} {
  puts "FAIL chain report could not run: $failures"
  exit 1
}
foreach failure $failures {
  puts "FAIL $failure"
}
puts [expr {[llength $failures] ? "CHAINS FAILED: [llength $failures] faults" : "CHAINS PASSED"}]
exit [expr {[llength $failures] ? 1 : 0}]
