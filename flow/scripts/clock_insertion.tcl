# Clock arrival at the register, clock gate and macro clock pins of a routed level, and its clock
# tree cells by kind, at one corner
#
#   INSERTION_RESULTS=build/msr_top/results/asap7/msr_top/base INSERTION_CORNER=SS|TT|FF \
#   [INSERTION_VIEWS=build/views/msr_slice] openroad -no_init -exit flow/scripts/clock_insertion.tcl
#
# Reads 6_final.odb with 6_final.spef and the level's functional SDC as sign-off reads it (scan_en
# held at 0, the tree built), one corner in the session. An arrival is midway between the early and
# the late arrival of the rising edge, with the SDC's derates, as sign-off's clock figures take it.
# Skew is the latest less the earliest arrival. Tree cells are told by the names that
# cell_accounting.tcl gives them. Exits 1 on a missing input, on drivers without parasitics, or
# when no register is clocked.

array set job [list results $::env(INSERTION_RESULTS) corner $::env(INSERTION_CORNER) views ""]
if {[info exists ::env(INSERTION_VIEWS)]} {
  set job(views) $::env(INSERTION_VIEWS)
}
set job(root) [file normalize [file dirname [info script]]/../..]
set job(libraries) $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc require {path} {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

set roles {SS slow TT typical FF fast}
if {![dict exists $roles $job(corner)]} {
  fail "INSERTION_CORNER is $job(corner), not SS, TT or FF"
}
foreach name {6_final.odb 6_final.spef} {
  require $job(results)/$name
}

suppress_message STA 1212
read_db $job(results)/6_final.odb
set block [ord::get_db_block]

# Standard cells of the Vts in use (the cell names' suffix), by the library names that the flow
# and sign-off read
set vts {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    lappend vts [dict get {SL SLVT L LVT R RVT} $tag]
  }
}
foreach vt [lsort -unique $vts] {
  foreach {kind release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set library [glob -nocomplain $job(libraries)/asap7sc7p5t_${kind}_${vt}_$job(corner)_nldm_${release}.lib*]
    if {[llength $library] != 1} {
      fail "no single $kind $vt $job(corner) library in $job(libraries)"
    }
    read_liberty [lindex $library 0]
  }
}

# Macro views: the slice's from INSERTION_VIEWS, the SRAMs' single typical view from the platform
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macros} {
    lappend macros [$master getName]
  }
}
foreach name $macros {
  set view $job(views)/${name}_[dict get $roles $job(corner)].lib
  if {$job(views) ne "" && [file exists $view]} {
    read_liberty $view
  } elseif {[file exists $job(libraries)/$name.lib]} {
    read_liberty $job(libraries)/$name.lib
  } else {
    fail "no timing view of macro $name (INSERTION_VIEWS is '$job(views)')"
  }
}

read_spef $job(results)/6_final.spef
set job(design) [$block getName]
set job(sdc) $job(root)/flow/sdc/$job(design)_func.sdc
require $job(sdc)
unset -nocomplain ::env(MSR_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $job(sdc)

# Every driver with a load must carry parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  fail "no parasitic annotation summary"
}
set unannotated 0
foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
  set driver [get_pins -quiet [string trim $name]]
  if {$driver eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
if {$unannotated} {
  fail "$unannotated drivers with loads have no parasitics"
}

proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Clock pins by clock and group: registers, clock gates, and each macro master
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group [$master getName]
  } elseif {[string match ICG* [$master getName]]} {
    set group gates
  } elseif {[$master isSequential]} {
    set group registers
  } else {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "CLOCK" && ![regexp -nocase {^(clk|clock|ck)$} [$mterm getName]]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
    if {$pin eq "" || [get_property $pin clocks] eq ""} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend groups [list [get_name $clock] $group] [arrival $pin]
    }
  }
}

set clocked 0
foreach key [lsort [dict keys $groups]] {
  lassign $key clock group
  set values [lsort -real [dict get $groups $key]]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {$group eq "registers"} {
    incr clocked [llength $values]
  }
  puts [format "arrival %s %s %s %s pins %d min %.1f mean %.1f max %.1f skew %.1f ps" $job(design) \
    $job(corner) $clock $group [llength $values] $low $mean $high [expr {$high - $low}]]
}
if {!$clocked} {
  fail "no register is clocked in $job(results)/6_final.odb"
}

# Tree cells by kind, with the patterns of cell_accounting.tcl's flow cells; that script runs its
# count when sourced, so only its pattern table is read from it
set source [open $job(root)/flow/scripts/cell_accounting.tcl]
set command ""
while {[gets $source line] >= 0} {
  if {$command eq "" && ![string match "set ::flow_names *" $line]} {
    continue
  }
  append command $line \n
  if {[info complete $command]} {
    break
  }
}
close $source
if {$command eq ""} {
  fail "no flow cell patterns in cell_accounting.tcl"
}
eval $command

set kinds [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set leaf [lindex [regexp -all -inline {(?:[^/\\]|\\.)+} [$inst getName]] end]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set kind gate
  } else {
    set kind ""
    foreach {category part pattern maker} $::flow_names {
      if {$category eq "clock_tree" && [regexp -- $pattern $leaf]} {
        set kind $part
        break
      }
    }
    if {$kind eq ""} {
      continue
    }
  }
  dict incr kinds $kind
  dict incr masters "$kind $master"
}
foreach kind [lsort [dict keys $kinds]] {
  set types [lmap key [lsort [dict keys $masters "$kind *"]] {string cat [lindex $key 1] : [dict get $masters $key]}]
  puts "cells $job(design) $kind [dict get $kinds $kind] [join $types ,]"
}
puts "cells $job(design) tree_total [tcl::mathop::+ {*}[lmap {kind count} $kinds {expr {$kind eq "gate" ? 0 : $count}}]]"
exit 0
