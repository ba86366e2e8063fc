# Layout picture shapes of one database

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pattern [expr {[info exists ::env(PICTURE_HIGHLIGHT)] ? $::env(PICTURE_HIGHLIGHT) : ""}]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Outline
puts "DIE [$block getName] [box_um [$block getDieArea]]"

# Sort the instances into blocks, logic cells and highlighted cells
# Fill, taps and end caps carry no logic, so they are left out.
set cells 0
set marked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set origin [[$inst getTransform] getOffset]
    puts "BLOCK [$inst getName] [$master getName] [$inst getOrient] [um [lindex $origin 0]] [um [lindex $origin 1]]\
      [box_um [$inst getBBox]]"
    continue
  }
  if {[$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {$pattern ne "" && [string match $pattern [$inst getName]]} {
    puts "MARK [$inst getName] [box_um [$inst getBBox]]"
    lappend marked $inst
    continue
  }
  puts "CELL [box_um [$inst getBBox]]"
  incr cells
}

# Pins of the block
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "PIN [$bterm getName] [box_um $box]"
    }
  }
}

# Routed wires of the highlighted cells' signal nets
set nets [dict create]
foreach inst $marked {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wires 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        puts "WIRE $name [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]"
        incr wires
      }
    }
  }
}

puts "COUNT cells $cells marked [llength $marked] nets [dict size $nets] wires $wires"
