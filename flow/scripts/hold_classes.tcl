# Hold repair with a margin for each endpoint class, for revision c's repairs after the clock
# tree (post_cts_c.tcl) and at global route (grt_pre_c.tcl). HOLD_MARGIN_SI, HOLD_MARGIN_MACRO and
# HOLD_MARGIN_D give the margins (ps); without them the flow's one margin applies. HOLD_MARGIN_PORT,
# where a level's configuration sets it (the top's), gives the register data pins with a hold path
# from an input port a class of their own; where it is unset (the slice's), those pins stay in D.

# Register data pins with a hold path from an input port other than a clock: the endpoints of the
# worst hold path from each such port and to each endpoint, found by the timer
proc hold_port_endpoints {} {
  set names [dict create]
  set inputs [all_inputs -no_clocks]
  if {![llength $inputs]} {
    return $names
  }
  foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set names [get_full_name [get_property $path endpoint]] 1
  }
  return $names
}

# Hold endpoint classes: scan inputs of the registers, data inputs of the macros, register data pins
# reached from an input port (with_port 1 only), and every other endpoint (data pins of registers,
# outputs)
proc hold_endpoint_classes {with_port} {
  set scan {}
  set scan_names [dict create]
  foreach register [all_registers -edge_triggered] {
    set pin [get_pins -quiet [get_full_name $register]/SI]
    if {[llength $pin]} {
      lappend scan $pin
      dict set scan_names [get_full_name $pin] 1
    }
  }
  set macro {}
  set macro_names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      lappend macro $pin
      dict set macro_names [get_full_name $pin] 1
    }
  }
  set port_names [expr {$with_port ? [hold_port_endpoints] : [dict create]}]
  set port {}
  set data {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[dict exists $scan_names $name] || [dict exists $macro_names $name]} {
      continue
    }
    if {[dict exists $port_names $name]} {
      lappend port $pin
    } else {
      lappend data $pin
    }
  }
  set classes [dict create SI $scan macro $macro D [concat $data [all_outputs]]]
  if {$with_port} {
    if {![llength $port]} {
      utl::error FLW 954 "No register data pin has a hold path from an input port"
    }
    dict set classes port $port
  }
  return $classes
}

# Classes in falling order of margin: each pass repairs its class with its own margin while the
# classes of smaller margin are still excluded, so that no endpoint is buffered past its class's
# margin. A pass in rising order (every class to the smallest margin first, then a top-up of the
# larger) was tried on the same placement: 1,152 buffers against 1,162, too few to matter.
proc repair_hold_by_class {repair_args} {
  if {[info exists ::env(HOLD_MARGIN_SI)]} {
    set with_port [info exists ::env(HOLD_MARGIN_PORT)]
    set classes [hold_endpoint_classes $with_port]
    set margins [list [list SI $::env(HOLD_MARGIN_SI)] [list macro $::env(HOLD_MARGIN_MACRO)]]
    if {$with_port} {
      lappend margins [list port $::env(HOLD_MARGIN_PORT)]
    }
    lappend margins [list D $::env(HOLD_MARGIN_D)]
    set order [lsort -real -decreasing -index 1 $margins]
    foreach entry $order {
      lassign $entry name margin
      utl::info FLW 951 [format "Hold margin %s ps on %d %s endpoints" $margin [llength [dict get $classes $name]] $name]
    }
    set excluded [lmap entry [lrange $order 1 end] {lindex $entry 0}]
    foreach name $excluded {
      set_false_path -hold -to [dict get $classes $name]
    }
    foreach entry $order {
      lassign $entry name margin
      if {$name in $excluded} {
        unset_path_exceptions -hold -to [dict get $classes $name]
        set excluded [lsearch -all -inline -not -exact $excluded $name]
      }
      set ::env(HOLD_SLACK_MARGIN) $margin
      repair_timing_helper -hold {*}$repair_args
    }
  } else {
    repair_timing_helper -hold {*}$repair_args
  }
}
