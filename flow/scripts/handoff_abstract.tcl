# Nampula-DRU abstract and netlist

read_db $::env(HANDOFF_DB)

# Write the abstract
puts "Writing $::env(HANDOFF_DIR)/nampula_dru.lef"
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/nampula_dru.lef

# Collect the masters without signal pins (fill and decap). Antenna diodes
# stay in, since the SPEF loads their pins.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical_only [$master getName]
    }
  }
}
puts "Leaving out [llength $physical_only] masters without signal pins: [lsort $physical_only]"

# Write the netlist
puts "Writing $::env(HANDOFF_DIR)/nampula_dru.v"
write_verilog -remove_cells $physical_only $::env(HANDOFF_DIR)/nampula_dru.v
