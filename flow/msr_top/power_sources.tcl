# Power sources for signoff, from the built grid
source [file join [file dirname [info script]] geometry.tcl]

# Chip-grid landing points: where the chip's M8 straps, at this pitch,
# cross each M7 strap of the same net
proc msr_top::write_power_sources {file_name landing_pitch} {
  set die [[msr_top::block] getDieArea]
  set out [open $file_name w]
  puts $out "# \[power\] sources of msr_top: chip-grid landing points on its M7 straps, every $landing_pitch um"
  foreach net_name {VDD VSS} {
    set points {}
    foreach swire [[[msr_top::block] findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} {
          continue
        }
        set x [msr_top::um [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
        set y0 [msr_top::um [$sbox yMin]]
        set y1 [msr_top::um [$sbox yMax]]
        set y [expr {[msr_top::um [$die yMin]] + $landing_pitch / 2.0}]
        for {} {$y <= $y1} {set y [expr {$y + $landing_pitch}]} {
          if {$y >= $y0} {
            lappend points [format {["M7", %.3f, %.3f]} $x $y]
          }
        }
      }
    }
    puts $out "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  }
  close $out
}

msr_top::write_power_sources $::env(REPORTS_DIR)/power_sources.toml 21.6
