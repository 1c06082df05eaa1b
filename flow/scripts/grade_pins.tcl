# Pins from the pin file

if {![info exists ::env(GRADE_PINS)] || ![file readable $::env(GRADE_PINS)]} {
  utl::error FLW 1020 "GRADE_PINS names no readable pin file."
}
set pin_file $::env(GRADE_PINS)
set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]

# Read the units, die and shapes
set units ""
set die ""
set directions [dict create]
set uses [dict create]
set shapes [dict create]
set handle [open $pin_file]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^units (\d+)$} $line -> units]} {
    continue
  }
  if {[regexp {^die (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    continue
  }
  set pattern {^pin (\S+) (\S+) (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$}
  if {![regexp $pattern $line -> name direction use layer x0 y0 x1 y1 status]} {
    close $handle
    utl::error FLW 1021 "Unparsed line $number of $pin_file: $line"
  }
  dict set directions $name $direction
  dict set uses $name $use
  dict lappend shapes $name [list $layer $x0 $y0 $x1 $y1]
}
close $handle
if {$units eq "" || $die eq "" || [dict size $shapes] == 0} {
  utl::error FLW 1022 "$pin_file lacks its units, die or pin lines."
}

# Hold the file to the database's units and die
set micron [$block getDbUnitsPerMicron]
if {$units != $micron} {
  utl::error FLW 1023 "$pin_file has $units database units a micron, the database $micron."
}
set outline [$block getDieArea]
set actual [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
if {$die ne $actual} {
  utl::error FLW 1024 "The die in $pin_file is {$die}, in the database {$actual}."
}

# Match the netlist's ports to the file's
set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $shapes $name]} {
    utl::error FLW 1025 "Port $name of the netlist is not in $pin_file."
  }
  if {[dict get $directions $name] ne [$bterm getIoType]} {
    utl::error FLW 1026 "Port $name is [$bterm getIoType] in the netlist, [dict get $directions $name] in $pin_file."
  }
  if {[dict get $uses $name] ne [$bterm getSigType]} {
    utl::error FLW 1027 "Port $name is [$bterm getSigType] in the netlist, [dict get $uses $name] in $pin_file."
  }
  dict set ports $name $bterm
}

# Leave the supply ports alone. The PDN adds them later in this step and
# makes their pins from its TopMetal1 straps, so the dump of 2_floorplan.odb
# must be compared with the file to cover them.
foreach name [dict keys $shapes] {
  if {[dict get $uses $name] in {POWER GROUND}} {
    dict unset ports $name
    continue
  }
  if {![dict exists $ports $name]} {
    utl::error FLW 1028 "Port $name of $pin_file is not in the netlist."
  }
  foreach shape [dict get $shapes $name] {
    if {[$tech findLayer [lindex $shape 0]] eq "NULL"} {
      utl::error FLW 1029 "Port $name of $pin_file is on [lindex $shape 0], which the technology lacks."
    }
  }
}

# Replace each signal port's pins with one fixed pin of the listed shapes
set count 0
dict for {name bterm} $ports {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $shapes $name] {
    lassign $shape layer x0 y0 x1 y1
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    incr count
  }
  $bpin setPlacementStatus FIRM
}
utl::info FLW 1030 "Placed $count pin shapes of [dict size $ports] signal ports from $pin_file."
