# Die and core taken from a reference layout (OUTLINE_REFERENCE), in place of
# sizing them from the netlist: a later stepping keeps the released outline
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(OUTLINE_REFERENCE)
set block [[$reference getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

proc box_microns {box dbu} {
  return [format "%.3f %.3f %.3f %.3f" \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set ::env(DIE_AREA) [box_microns [$block getDieArea] $dbu]
set ::env(CORE_AREA) [box_microns [$block getCoreArea] $dbu]
odb::dbDatabase_destroy $reference

utl::info FLW 903 "Outline of $::env(OUTLINE_REFERENCE): die $::env(DIE_AREA), core $::env(CORE_AREA)"
