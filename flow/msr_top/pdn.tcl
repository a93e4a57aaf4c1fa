# Top power grid: M1/M2 rails, M5 and M6 straps in the spine and channels,
# M7 straps over the whole die, joined to the slices' M6 supply pins
#
# The grid ends on M7; the chip grid above lands on the M7 straps.
source [file join [file dirname [info script]] geometry.tcl]

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. The M5 pitch is below the narrowest row segment (an
# SRAM's pin room), so every segment of rail meets straps of both nets; M6,
# the spine's main bus layer, gets a coarse pitch. V6 cuts keep the deck's
# 45 nm spacing.
#
# M7 carries each slice's 79 mW into its M6 pins. The deck allows M7 no wider
# than 0.64 um, so the straps are many rather than wide: at a 10.8 um pitch
# the drop at the slices was 3.4% against the top's 2.0% share, at 2.7 um
# it is about 1.5%. Signal wires use little of M7 (3.4 mm in the top).
set m6_m7_cuts {0.34 0.08}
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 2.7 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cuts

# Slices: their M6 supply pins meet the M7 straps; the spine's M5 and M6
# straps stop a halo short of them, clear of the slices' pins
set halo [lrepeat 4 [msr_top::halo]]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $msr_top::slice_master -halo $halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cuts

# SRAMs: their M4 supply stripes meet the M5 straps that run over them
set sram_masters [lsort -unique [lmap sram [msr_top::srams] {[$sram getMaster] getName}]]
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters -halo $halo
add_pdn_connect -grid srams -layers {M4 M5}
