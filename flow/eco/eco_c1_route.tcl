# Route the nets of a metal-only ECO in a scratch session; nothing is written back to a database
#
# The detailed router leaves a net with wires alone in its incremental passes, and global routing
# in incremental mode destroys the wires of every net whose pins changed. So the held nets (every
# net with wires that the ECO does not route) become special nets here, their wire shapes special
# wires: the routers see them as fixed metal of their own nets and never rip them up. The nets to
# route have no wires; global and detailed routing run on them alone, within the layers of the run.
# Their wires are written as element lists (eco_wire.tcl) for eco_c1_slice.tcl, which puts them on
# the nets of the edited database.
#
# Environment:
#   ECO_ROUTE_DEF    the edited design with the wires of the nets to route removed
#   TECH_LEF, SC_LEF, ADDITIONAL_LEFS  the flow's LEFs
#   ECO_ROUTE_NETS   file with the names of the nets to route, one a line
#   ECO_LAYERS       routing layers of the run, bottom and top, for example "M2 M3"
#   ECO_ROUTE_OUT    folder for routed.tcl, route_drc.rpt and route_checks.txt
#   ECO_THREADS      threads

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/route/eco_wire.tcl

set out $::env(ECO_ROUTE_OUT)
file mkdir $out
set_thread_count $::env(ECO_THREADS)
lassign $::env(ECO_LAYERS) bottom top

# The design comes from DEF with the flow's LEFs: routing on the database read from the .odb
# stopped the router when it wrote its pin access back (dbITerm::setAccessPoint)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]

set log [open $out/route_checks.txt w]
proc note {text} {
  global log
  puts $log $text
  flush $log
  puts $text
}

set file [open $::env(ECO_ROUTE_NETS) r]
set names [lsearch -all -inline -not [split [string trim [read $file]] \n] ""]
close $file
set routed {}
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "no net $name"
  }
  if { [$net getWire] != "NULL" } {
    error "net $name to route still has a wire"
  }
  # a net left with one pin needs no wire (and global routing gives it no guide)
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    note "net $name has fewer than two pins: no wire"
    continue
  }
  lappend routed $net
}

# 1. held nets: each net with a wire becomes special, its shapes special wires (a tech via stays a
# via, so that the cut rules see it). Regular nets without wires and outside the list become special
# too, so that neither router takes them up. The boxes are the shapes that eco_wire::boxes gives,
# extensions included; they are written as core wires, since the detailed router reads a special
# box of shape type NONE as a path and extends its ends by half its width.
proc eco_route_hold {net} {
  global tech
  set elements [eco_wire::elements $net]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { [llength $elements] } {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach element $elements {
      if { [lindex $element 0] eq "via" } {
        lassign $element - name x y
        odb::dbSBox_create $swire [$tech findVia $name] $x $y COREWIRE
      } else {
        foreach box [eco_wire::boxes $element] {
          lassign $box layer x1 y1 x2 y2
          odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE
        }
      }
    }
  }
  # the flow's guides go: the router checks every guide against the layers of the run
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  return [llength $elements]
}

set start [clock milliseconds]
set held 0
set shapes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || $net in $routed } {
    continue
  }
  incr shapes [eco_route_hold $net]
  incr held
}
note "held nets made special: $held, with $shapes wire elements; nets to route: [llength $routed]"
note "hold seconds: [expr {([clock milliseconds] - $start) / 1000.0}]"

# 2. route the listed nets within the layers of the run
set_routing_layers -signal $bottom-$top
set start [clock milliseconds]
global_route -verbose
note "global_route seconds: [expr {([clock milliseconds] - $start) / 1000.0}]"
set start [clock milliseconds]
detailed_route -output_drc $out/route_drc.rpt -verbose 1
note "detailed_route seconds: [expr {([clock milliseconds] - $start) / 1000.0}]"
# the router's violations at its end, as it reports them (route_drc.rpt)
set violations 0
if { [file exists $out/route_drc.rpt] } {
  set file [open $out/route_drc.rpt r]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
note "router violations: $violations"

# 3. the routed wires, as element lists
set result {}
foreach net $routed {
  set elements [eco_wire::elements $net]
  set layers [lsort -unique [lmap element $elements {lindex [eco_wire::boxes $element] 0 0}]]
  set connectivity [eco_wire::connectivity $net]
  note "net [$net getName]: [llength $elements] elements on [join $layers {, }]; [dict get $connectivity reached] of [dict get $connectivity pins] pins reached, [dict get $connectivity groups] group(s)"
  lappend result [list [$net getName] $elements]
}
set file [open $out/routed.tcl w]
puts $file "# Wires routed by eco_c1_route.tcl from $::env(ECO_ROUTE_DEF), layers $bottom to $top"
puts $file [list set eco_routed $result]
close $file
close $log
