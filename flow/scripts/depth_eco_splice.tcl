# Splice the patch's wires into the patched database

# Set ECO_INPUT, ECO_WIRES, ECO_OUTPUT
foreach name {ECO_INPUT ECO_WIRES ECO_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1000 "$name is not set."
  }
}
source [file join [file dirname [file normalize [info script]]] wire_codec.tcl]
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Build each wire as the scratch session routed it
set in [open $::env(ECO_WIRES)]
set count 0
while {[gets $in line] >= 0} {
  lassign $line name steps
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1001 "No net $name."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  build_wire $net $steps
  incr count
}
close $in
utl::info FLW 1002 "Spliced $count wires."

# Check and save
if {![design_is_routed]} {
  utl::error FLW 1003 "The patched database has unrouted nets."
}
if {[check_antennas]} {
  utl::error FLW 1004 "The patch breaks the antenna rules."
}
write_db $::env(ECO_OUTPUT)
