# Registers of tight ports beside their pins, after global placement
#
# PORT_REGISTERS names ports whose outside share leaves the block only a
# register beside the pin. The global placer puts such a register among its
# other loads, possibly across the block; here it moves to its pin, with the
# buffers and inverters between them, and the detailed placer legalizes it.
# An output's register is found upstream of the port through repeaters; an
# input's registers downstream, through repeaters and at most two gates.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc signal_iterms {inst direction} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm is${direction}Signal] ? $iterm : [continue]}}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"}]
}

# Cells from an output port back to its register
proc output_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      return {}
    }
    set inst [[lindex $drivers 0] getInst]
    lappend chain $inst
    if {[is_register $inst]} {
      return $chain
    }
    set inputs [signal_iterms $inst Input]
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Registers, and the cells before them, within a few gates of an input port
proc input_cone {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[llength [signal_iterms $inst Output]] == 1} {
      set inputs [llength [signal_iterms $inst Input]]
      set next_depth [expr {$inputs == 1 ? $depth : $depth - 1}]
      if {$next_depth >= 0} {
        set beyond [input_cone [[lindex [signal_iterms $inst Output] 0] getNet] $next_depth]
        if {[llength $beyond]} {
          lappend found $inst {*}$beyond
        }
      }
    }
  }
  return $found
}

set moved 0
foreach name $::env(PORT_REGISTERS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 951 "Port $name not found"
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set cells [output_chain $bterm]
  } else {
    set cells [input_cone [$bterm getNet] 2]
  }
  if {![llength [lmap inst $cells {expr {[is_register $inst] ? $inst : [continue]}}]]} {
    utl::error FLW 952 "No register found at port $name"
  }
  foreach inst $cells {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] \
      [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    incr moved
  }
}
utl::info FLW 953 "Moved $moved cells of the ports $::env(PORT_REGISTERS) to their pins"
