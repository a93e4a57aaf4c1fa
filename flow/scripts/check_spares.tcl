# Spare cells of a level's database: inputs tied low or high, outputs open, spare flops on an
# ungated clock leaf, on the scan enable and in a scan chain; exits 1 on any violation or when the
# database holds no spare cells
#
#   SPARES_ODB=6_final.odb openroad -exit -no_init flow/scripts/check_spares.tcl
#
# SPARE_CLOCK (clk) and SCAN_ENABLE (scan_en) name the ports. A spare cell is an instance whose
# name begins with spare_ (spare_cells.tcl). Clock and scan paths may pass buffers and inverters
# (clock tree, hold and port buffers, scan output drivers) but no other cell.

proc spares_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc spares_is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc spares_is_tie {master} {
  return [expr {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}}]
}

proc spares_is_flop {master} {
  return [expr {[$master isSequential] && [$master findMTerm SI] ne "NULL"}]
}

proc spares_class {inst} {
  set master [$inst getMaster]
  if {[spares_is_tie $master]} {
    return tie
  }
  if {[spares_is_flop $master]} {
    return flop
  }
  return gate
}

# Buffer or inverter: one signal input, one signal output, no state; its input iterm, else ""
proc spares_repeater_input {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
    return ""
  }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {[llength $inputs] == 1 && $outputs == 1 ? [lindex $inputs 0] : ""}]
}

proc spares_repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Drivers of a net: input ports and cell outputs
proc spares_drivers {net} {
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# A net driven by one tie cell and nothing else
proc spares_is_tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set drivers [spares_drivers $net]
  if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
    return 0
  }
  set driver [lindex $drivers 0]
  return [expr {[string match *_dbITerm $driver] && [spares_is_tie [[$driver getInst] getMaster]]}]
}

# Source of a pin's net, back through buffers and inverters: {port NAME},
# {cell INSTANCE PIN} or {none WHY}
proc spares_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {$net eq "NULL"} {
      return {none open}
    }
    set drivers [spares_drivers $net]
    if {[llength $drivers] != 1} {
      return [list none "[llength $drivers] drivers on [$net getName]"]
    }
    set driver [lindex $drivers 0]
    if {[string match *_dbBTerm $driver]} {
      return [list port [$driver getName]]
    }
    set inst [$driver getInst]
    set input [spares_repeater_input $inst]
    if {$input eq ""} {
      return [list cell $inst [[$driver getMTerm] getName]]
    }
    set net [$input getNet]
  }
  return {none "repeater loop"}
}

# Loads of a pin's net, forward through buffers and inverters: {port NAME}
# and {cell INSTANCE PIN} for each
proc spares_loads {iterm} {
  set loads {}
  set pending [list [$iterm getNet]]
  while {[llength $pending] && [llength $loads] < 1000} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[spares_repeater_input $inst] ne ""} {
        lappend pending [[spares_repeater_output $inst] getNet]
      } else {
        lappend loads [list cell $inst [[$load getMTerm] getName]]
      }
    }
  }
  return $loads
}

proc spares_describe {end} {
  if {[lindex $end 0] eq "cell"} {
    return "[[lindex $end 1] getName]/[lindex $end 2]"
  }
  return [join $end " "]
}

# Violations of one spare input pin
proc spares_check_input {inst pin class} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$class eq "flop" && $pin eq "CLK"} {
    set source [spares_source $iterm]
    if {$source ne [list port [spares_setting SPARE_CLOCK clk]]} {
      return [list "CLK reaches [spares_describe $source], not the [spares_setting SPARE_CLOCK clk] port through buffers and inverters only"]
    }
    return {}
  }
  if {$class eq "flop" && $pin eq "SE"} {
    set source [spares_source $iterm]
    if {$source ne [list port [spares_setting SCAN_ENABLE scan_en]]} {
      return [list "SE reaches [spares_describe $source], not the scan enable port"]
    }
    return {}
  }
  if {$class eq "flop" && $pin eq "SI"} {
    set source [spares_source $iterm]
    lassign $source kind object driver_pin
    if {$kind eq "port" && [string match scan_in* $object]} {
      return {}
    }
    if {$kind eq "cell" && [spares_is_flop [$object getMaster]] && $driver_pin eq "QN"} {
      return {}
    }
    return [list "SI reaches [spares_describe $source], neither a scan flop's QN nor a scan_in port"]
  }
  if {![spares_is_tied $net]} {
    return [list "$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a net driven by a tie cell alone"]
  }
  return {}
}

# Violations of one spare output pin
proc spares_check_output {inst pin class} {
  set iterm [$inst findITerm $pin]
  if {$class eq "flop" && $pin eq "QN"} {
    set loads [spares_loads $iterm]
    if {![llength $loads]} {
      return [list "QN drives no scan input: the flop is off its chain"]
    }
    foreach load $loads {
      lassign $load kind object load_pin
      if {$kind eq "port" && [string match scan_out* $object]} {
        continue
      }
      if {$kind eq "cell" && [spares_is_flop [$object getMaster]] && $load_pin eq "SI"} {
        continue
      }
      return [list "QN drives [spares_describe $load], neither a scan input nor a scan_out port"]
    }
    return {}
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  if {$class eq "tie"} {
    foreach load $loads {
      if {![spares_is_spare [$load getInst]]} {
        return [list "$pin ties [[$load getInst] getName]/[[$load getMTerm] getName], which is no spare cell"]
      }
    }
    return {}
  }
  if {[llength $loads] || [llength [$net getBTerms]]} {
    return [list "$pin on [$net getName] has [llength $loads] loads and [llength [$net getBTerms]] ports"]
  }
  return {}
}

# Every spare cell of a block: counts by class and by master, area (um2) and
# violations
proc spares_find {block} {
  set counts {}
  set masters {}
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  set violations {}
  foreach inst [$block getInsts] {
    if {![spares_is_spare $inst]} {
      continue
    }
    set master [$inst getMaster]
    set class [spares_class $inst]
    dict incr counts $class
    dict incr masters [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set found {}
    if {![$inst isPlaced]} {
      lappend found "not placed"
    }
    # Repair must leave spare gates as they are; a dont_touch flop stops the clock tree builder
    if {[$inst isDoNotTouch] != ($class ne "flop")} {
      lappend found "dont_touch is [$inst isDoNotTouch]"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        if {[$iterm getNet] eq "NULL"} {
          lappend found "supply pin $pin on no net"
        }
      } elseif {[$iterm isInputSignal]} {
        lappend found {*}[spares_check_input $inst $pin $class]
      } elseif {[$iterm isOutputSignal]} {
        lappend found {*}[spares_check_output $inst $pin $class]
      }
    }
    foreach text $found {
      lappend violations "[$inst getName]: $text"
    }
  }
  foreach class {tie gate flop} {
    dict incr counts $class 0
  }
  return [list $counts $masters $area $violations]
}

# Prints the counts and every violation; returns the number of violations,
# at least one when there is no spare cell
proc check_spares {block} {
  lassign [spares_find $block] counts masters area violations
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "spare_cells tie=%d gate=%d flop=%d total=%d area_um2=%.2f" \
    [dict get $counts tie] [dict get $counts gate] [dict get $counts flop] $total $area]
  set types [lmap {name number} [lsort -stride 2 -index 0 $masters] {string cat $name : $number}]
  puts "spare_masters [join $types ,]"
  foreach text $violations {
    puts "violation $text"
  }
  if {!$total} {
    puts "violation no spare cells in the database"
    return 1
  }
  return [llength $violations]
}

# Placed sites of the spare cells (um), for the record
proc spares_sites {block path} {
  set dbu [$block getDbUnitsPerMicron]
  set file [open $path w]
  puts $file "# generated by flow/scripts/check_spares.tcl from $::env(SPARES_ODB)"
  puts $file [format "%-28s %-28s %9s %9s" instance master x y]
  set rows {}
  foreach inst [$block getInsts] {
    if {[spares_is_spare $inst]} {
      lassign [$inst getLocation] x y
      lappend rows [format "%-28s %-28s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  foreach row [lsort -dictionary $rows] {
    puts $file $row
  }
  close $file
}

# The test sources this file for its procedures only
if {![info exists ::check_spares_procedures_only]} {
  if {[catch {
    puts "# generated by [info script] from $::env(SPARES_ODB)"
    read_db $::env(SPARES_ODB)
    set violations [check_spares [ord::get_db_block]]
    if {[info exists ::env(SPARES_SITES)]} {
      spares_sites [ord::get_db_block] $::env(SPARES_SITES)
    }
  } message]} {
    puts "FAIL: $message"
    exit 1
  }
  if {$violations} {
    puts "FAIL: $violations violations"
    exit 1
  }
  puts "PASS: spare cells tied, open and in their chains"
  exit 0
}
