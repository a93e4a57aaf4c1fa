# Hold slack at every timing endpoint of a level, as hold repair estimated it after the clock tree
# or as routed, one corner at a time
#
#   HOLD_RESULTS=build/msr_slice/results/asap7/msr_slice/base HOLD_STATE=estimate|routed \
#   HOLD_OUT=estimate.tsv [HOLD_CORNER=FF] [HOLD_VIEWS=build/views/msr_slice] \
#   [HOLD_SDC=written|source] [HOLD_SCAN_EN_FREE=1] [HOLD_CLOCK_LAYER=M5] \
#   [HOLD_EARLIER=estimate.tsv] openroad -no_init -exit flow/scripts/hold_estimate.tcl
#
# estimate: 4_cts.odb with the slow and fast corners loaded as the flow loads them, and parasitics
# estimated from placement as post_cts.tcl leaves them after repair. routed: 6_final.odb with
# 6_final.spef, one corner in the session. HOLD_SDC=source reads the level's SDC with the tree
# built, as post_cts.tcl and sign-off do; HOLD_SDC=written reads the SDC that the step wrote
# (4_cts.sdc, 6_final.sdc). The estimate reads the written one unless told otherwise: the port
# budgets count from a register that the SDC picks by its clock arrival, post_cts.tcl picked it
# from the parasitics before the repair, and a read after the repair picks another (at revision
# a's levels the two picks are 7 to 10 ps apart). HOLD_VIEWS holds the slice's
# views for a top. HOLD_SCAN_EN_FREE=0 reads the source SDC as sign-off does, with scan_en held at
# 0. With HOLD_EARLIER, an earlier output, each endpoint also gets the cell delay on its path
# through instances that the earlier state did not have (hold buffers of the routing steps).
# flow/scripts/hold_margins.py compares two outputs. Exits 1 on a missing input, on drivers
# without parasitics, or when no endpoint is found.

# Settings live in one array: the SDCs set global variables of their own (reference, chain)
array set job [list results $::env(HOLD_RESULTS) state $::env(HOLD_STATE) out $::env(HOLD_OUT) \
  corner FF views "" scan_en_free 1 clock_layer M5 earlier ""]
set job(constraints) [expr {$job(state) eq "estimate" ? "written" : "source"}]
foreach {key name} {corner HOLD_CORNER views HOLD_VIEWS scan_en_free HOLD_SCAN_EN_FREE \
    clock_layer HOLD_CLOCK_LAYER earlier HOLD_EARLIER constraints HOLD_SDC} {
  if {[info exists ::env($name)]} {
    set job($key) $::env($name)
  }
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

# Flow corner names and the views' file suffixes
set roles {SS slow TT typical FF fast}
if {![dict exists $roles $job(corner)]} {
  fail "HOLD_CORNER is $job(corner), not SS, TT or FF"
}
if {$job(state) eq "estimate"} {
  # The tree step loads the repair corners of CORNERS = slow fast
  if {$job(corner) eq "TT"} {
    fail "the flow's repair has no typical corner"
  }
  set job(database) $job(results)/4_cts.odb
  set job(written) $job(results)/4_cts.sdc
  set job(loaded) {SS FF}
  require $job(results)/3_place.sdc
} elseif {$job(state) eq "routed"} {
  set job(database) $job(results)/6_final.odb
  set job(written) $job(results)/6_final.sdc
  set job(loaded) [list $job(corner)]
  require $job(results)/6_final.spef
} else {
  fail "HOLD_STATE is $job(state), not estimate or routed"
}
require $job(database)
require $job(written)
if {$job(constraints) ni {written source}} {
  fail "HOLD_SDC is $job(constraints), not written or source"
}
if {$job(constraints) eq "written" && !$job(scan_en_free)} {
  fail "the written SDC has scan_en free; HOLD_SCAN_EN_FREE=0 needs HOLD_SDC=source"
}

# Instances of the earlier state
set earlier [dict create]
if {$job(earlier) ne ""} {
  require $job(earlier)
  set input [open $job(earlier)]
  while {[gets $input line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "cell"} {
      dict set earlier [lindex $fields 1] 1
    }
  }
  close $input
  if {![dict size $earlier]} {
    fail "no cell listed in $job(earlier)"
  }
}

# Vts of the placed cells, by their names' suffix
proc used_vts {block} {
  set vts {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
      lappend vts [dict get {SL SLVT L LVT R RVT} $tag]
    }
  }
  return [lsort -unique $vts]
}

# Standard cells of the Vts in use, by the library names that the flow and sign-off read
proc read_corner {corner scene vts} {
  global job
  foreach vt $vts {
    foreach {kind release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set library [glob -nocomplain $job(libraries)/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${release}.lib*]
      if {[llength $library] != 1} {
        fail "no single $kind $vt $corner library in $job(libraries)"
      }
      read_liberty {*}$scene [lindex $library 0]
    }
  }
}

# Macro views: the slice's from HOLD_VIEWS, the SRAMs' single typical view from the platform
proc read_macros {block corner scene} {
  global job roles
  set done {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isBlock] || $name in $done} {
      continue
    }
    lappend done $name
    set view $job(views)/${name}_[dict get $roles $corner].lib
    if {$job(views) ne "" && [file exists $view]} {
      read_liberty {*}$scene $view
    } elseif {[file exists $job(libraries)/$name.lib]} {
      read_liberty {*}$scene $job(libraries)/$name.lib
    } else {
      fail "no timing view of macro $name (HOLD_VIEWS is '$job(views)')"
    }
  }
}

# Library notes: tables from output pins, the SRAM view read for two corners
suppress_message STA 1212
suppress_message STA 1140

proc scene_option {corner} {
  global job roles
  return [expr {[llength $job(loaded)] > 1 ? [list -corner [dict get $roles $corner]] : {}}]
}
if {[llength $job(loaded)] > 1} {
  define_corners {*}[lmap corner $job(loaded) {dict get $roles $corner}]
}
read_db $job(database)
set block [ord::get_db_block]
foreach corner $job(loaded) {
  read_corner $corner [scene_option $corner] [used_vts $block]
  read_macros $block $corner [scene_option $corner]
}

# The flow's SDC reads MSR_SCAN_EN_FREE from the environment
if {$job(scan_en_free)} {
  set ::env(MSR_SCAN_EN_FREE) 1
} else {
  unset -nocomplain ::env(MSR_SCAN_EN_FREE)
}
set job(design) [$block getName]
set job(sdc) $job(root)/flow/sdc/$job(design)_func.sdc
require $job(sdc)

# Registers that the written SDC's port budgets count from, by clock
proc written_references {path} {
  set input [open $path]
  set text [read $input]
  close $input
  set found {}
  foreach {-> clock pin} [regexp -all -inline {\[get_clocks \{([^\}]+)\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {"$clock=$pin" ni $found} {
      lappend found $clock=$pin
    }
  }
  return [lsort $found]
}

# The level's SDC as post_cts.tcl reads it, or the one that the step wrote
proc read_constraints {} {
  global job
  set ::clock_tree_built 1
  if {$job(constraints) eq "written"} {
    read_sdc $job(written)
    set job(references) [written_references $job(written)]
  } else {
    read_sdc $job(sdc)
    set job(references) [lsort [lmap key [array names ::clock_arrival::chosen] {string map {, =} $key}]]
  }
}

if {$job(state) eq "estimate"} {
  # As in the tree step: the placed design's SDC, the platform's wire values, the clock wires of
  # cts_pre.tcl, then the SDC once the tree is built
  read_sdc $job(results)/3_place.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {$job(clock_layer) ne ""} {
    set_wire_rc -clock -layer $job(clock_layer)
  }
  estimate_parasitics -placement
  read_constraints
  estimate_parasitics -placement
  set job(scenes) [list -scenes [dict get $roles $job(corner)]]
} else {
  read_spef $job(results)/6_final.spef
  read_constraints
  set job(scenes) {}

  # Every driver with a load must carry parasitics: a net that the SPEF names differently from
  # the database stays unannotated without an error
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "no parasitic annotation summary"
  }
  set unannotated {}
  foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found*" $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    set net [expr {$driver ne "" ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
  }
  puts "parasitics: $listed drivers unannotated, [llength $unannotated] of them with loads"
  if {[llength $unannotated]} {
    fail "drivers with loads and no parasitics: [lrange $unannotated 0 9]"
  }
}

# The registers that the port budgets count from, against those in the SDC that the step wrote
set flow_references [written_references $job(written)]
puts "port budgets count from [join $job(references) {, }] ($job(constraints) SDC)"
if {$job(references) ne $flow_references} {
  puts "note: the step's written SDC counts from [join $flow_references {, }]"
}

# Endpoint classes: scan input, data input, scan enable, clock gate enable, macro input, output
# port; anything else is named by its pin
proc endpoint_class {pin master} {
  if {[$pin is_top_level_port]} {
    return output
  }
  if {[$master isBlock]} {
    return macro
  }
  set port [$pin port_name]
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  if {[$master isSequential] && $port in {D SI SE}} {
    return $port
  }
  return other_$port
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# Points of the data path, from the startpoint on (the launch clock's tree comes before it)
proc data_points {end} {
  set points [get_property $end points]
  set start [get_property $end startpoint]
  set first [lsearch -exact [lmap point $points {$point pin}] $start]
  return [lrange $points [expr {max($first, 0)}] end]
}

# Instances on the data path, with their cells, so that a compare can tell a path changed after
# this state from an estimate error
proc path_cells {end} {
  set cells {}
  foreach point [data_points $end] {
    set pin [$point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set entry [$inst getName]:[[$inst getMaster] getName]
    if {$entry ni $cells} {
      lappend cells $entry
    }
  }
  return [join $cells " "]
}

# Cell delay on the path through instances that the earlier state did not have
proc added_delay {end} {
  global earlier
  set added 0.0
  set previous ""
  foreach point [data_points $end] {
    set pin [$point pin]
    if {$previous ne "" && [$pin is_driver] && ![$pin is_top_level_port]} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set before [$previous pin]
      if {![dict exists $earlier [$inst getName]] && ![$before is_top_level_port] \
          && [sta::sta_to_db_inst [$before instance]] eq $inst} {
        set added [expr {$added + [$point arrival] - [$previous arrival]}]
      }
    }
    set previous $point
  }
  return $added
}

# Worst hold path of every endpoint; an endpoint in several path groups keeps its worst
set ends [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
  {*}$job(scenes)]
set rows [dict create]
foreach end $ends {
  set pin [$end pin]
  set name [get_full_name $pin]
  set slack [$end slack]
  if {[dict exists $rows $name] && [lindex [dict get $rows $name] 0] <= $slack} {
    continue
  }
  if {[$pin is_top_level_port]} {
    set master ""
    set cell port
  } else {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set cell [$master getName]
  }
  set added [expr {[dict size $earlier] ? [ps [added_delay $end]] : ""}]
  dict set rows $name [list $slack [endpoint_class $pin $master] $cell [$end data_arrival_time] \
    [$end data_required_time] $added [get_full_name [get_property $end startpoint]] \
    [path_cells $end]]
}
if {![dict size $rows]} {
  fail "no hold endpoint found in $job(database)"
}

set out [open $job(out) w]
puts $out [join [list state $job(state) design $job(design) corner $job(corner) database $job(database) \
  scan_en [expr {$job(scan_en_free) ? "free" : "held"}] sdc $job(constraints) clock_layer $job(clock_layer) \
  earlier $job(earlier) port_references [join $job(references) " "]] \t]
puts $out [join {columns end endpoint class cell slack_ps arrival_ps required_ps added_ps startpoint path_cells} \t]
puts $out [join {columns cell instance master} \t]
set counts [dict create]
dict for {name row} $rows {
  lassign $row slack class cell arrival required added start cells
  dict incr counts $class
  puts $out [join [list end $name $class $cell [ps $slack] [ps $arrival] [ps $required] $added $start \
    $cells] \t]
}

# Every placed cell with its master, to find cells added or resized after this state
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isEndCap]} {
    continue
  }
  puts $out "cell\t[$inst getName]\t[$master getName]"
}
close $out

set worst [lindex [lsort -real -index 1 [lmap {name row} $rows {list $name [lindex $row 0]}]] 0]
puts [format "%s %s %s: %d endpoints (%s), worst %.2f ps at %s" $job(design) $job(state) $job(corner) \
  [dict size $rows] \
  [join [lmap {class count} $counts {string cat $class " " $count}] ", "] [expr {[lindex $worst 1] * 1e12}] \
  [lindex $worst 0]]
exit 0
