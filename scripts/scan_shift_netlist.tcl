# Netlist of a stage database

puts "Reading $::env(SCAN_SHIFT_DB)"
read_db $::env(SCAN_SHIFT_DB)

# Leave out taps, fill and decaps, which have no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

puts "Writing $::env(SCAN_SHIFT_NETLIST)"
write_verilog -remove_cells $physical $::env(SCAN_SHIFT_NETLIST)
