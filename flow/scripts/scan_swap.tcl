# Swap plain flops for their scan twins (the platform's scan_replace fails on ASAP7)
#
# DFFHQN* and SDFH* differ in their pin count, so odb cannot swap the master
# in place: each flop is rebuilt under its own name with the same nets on D,
# CLK and QN. SI and SE stay open until the chains are stitched. Both cells
# have QN = !D in functional mode, so no inversion is added here.

# Plain flop pattern and scan twin, by master name (global: hooks are
# sourced inside a procedure)
set ::scan_twins {
  {^DFFHQN(x[0-9]+)_(.*)$} {SDFH\1_\2}
  {^DFFLQN(x[0-9]+)_(.*)$} {SDFL\1_\2}
}

proc scan_twin {db name} {
  foreach {pattern twin} $::scan_twins {
    if {[regsub $pattern $name $twin twin_name]} {
      set master [$db findMaster $twin_name]
      if {$master eq "NULL"} {
        utl::error FLW 911 "Scan twin $twin_name of $name is not in the libraries"
      }
      return $master
    }
  }
  return ""
}

proc rebuild_instance {block inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$twin findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 912 "$name: pin $pin missing on [$master getName]"
    }
    $iterm connect $net
  }
  $twin setOrient $orientation
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
}

set db [ord::get_db]
set block [ord::get_db_block]

# Swap every flop that has a twin; list the sequential cells that have none
set swapped 0
set no_twin {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set twin [scan_twin $db [$master getName]]
  if {$twin eq ""} {
    # Clock gates and scan flops are expected here
    if {[$master findMTerm GCLK] eq "NULL" && [$master findMTerm SI] eq "NULL"} {
      lappend no_twin "[$inst getName] ([$master getName])"
    }
    continue
  }
  rebuild_instance $block $inst $twin
  incr swapped
}

utl::info FLW 913 "Scan swap: $swapped flops replaced by scan flops"
foreach entry $no_twin {
  utl::warn FLW 914 "No scan twin, stays off the chains: $entry"
}
