# Layout figures of one database

set input $::env(LAYOUT_INPUT)
if {[file extension $input] eq ".def"} {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts "FIGURE die_um [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts "FIGURE core_um [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

# Count standard cells by flavour, and sum the area that fill leaves out
set cell_area 0.0
set cells 0
set slvt 0
set rows [llength [$block getRows]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts "BLOCK [$inst getName] [$master getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]"
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts "FIGURE standard_cells $cells"
puts "FIGURE slvt_cells $slvt"
puts "FIGURE rows $rows"
puts [format "FIGURE cell_area_um2 %.3f" [expr {$cell_area / $dbu / $dbu}]]
puts [format "FIGURE core_area_um2 %.3f" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
