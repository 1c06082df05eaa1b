# Nampula-DRU timing view

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# Load one corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Stop on a loaded net without parasitics, as from a SPEF of another database.
# Unloaded outputs (Q_N, clock tree dummy loads) are expected in the list.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  error "no annotation summary from report_parasitic_annotation"
}
set block [ord::get_db_block]
set loaded 0
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
  set name [string trim $name]
  set iterm [$block findITerm $name]
  if { $iterm eq "NULL" } {
    puts "Unannotated driver $name"
    incr loaded
    continue
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  if { [llength [$net getBTerms]] > 0 } {
    puts "Unannotated driver $name of port net [$net getName]"
    incr loaded
    continue
  }
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      puts "Unannotated loaded driver $name"
      incr loaded
      break
    }
  }
}
puts "Parasitics: $loaded loaded drivers unannotated, $partial partially"
if { $loaded > 0 || $partial > 0 } {
  error "$::env(HANDOFF_SPEF) does not cover $::env(HANDOFF_DB)"
}

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Write the model
puts "Writing $out for $corner"
write_timing_model -library_name nampula_dru_$corner -cell_name nampula_dru $out

# Take the corner's conditions from the standard cells
set stdcell_in [open [lindex $::env(HANDOFF_LIBS) 0]]
set stdcell [read $stdcell_in]
close $stdcell_in
foreach key {process temperature voltage} {
  if { ![regexp "operating_conditions\[^\{\]*\{\[^\}\]*\\m$key\\s*:\\s*(\[-0-9.\]+)" $stdcell -> value] } {
    error "no $key in the operating conditions of [lindex $::env(HANDOFF_LIBS) 0]"
  }
  set condition($key) $value
}

# Read the model back
set model_in [open $out]
set model [read $model_in]
close $model_in

# Turn the supply pins, which the writer gives as inputs, into pg_pins
set voltage_maps ""
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type ni {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set kind [expr { $type eq "POWER" ? "primary_power" : "primary_ground" }]
  set volts [expr { $type eq "POWER" ? $condition(voltage) : 0 }]
  set group "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $kind;\n    }"
  if { ![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $model $group model] } {
    error "no pin $name in $out"
  }
  append voltage_maps "  voltage_map ($name, $volts);\n"
}

# Add the operating conditions, which the writer leaves out
set group "$voltage_maps  operating_conditions ($corner) {
    process : $condition(process);
    temperature : $condition(temperature);
    voltage : $condition(voltage);
  }
  default_operating_conditions : $corner;
"
if { ![regsub -line {^(\s*nom_voltage\s*:.*\n)} $model "\\1$group" model] } {
  error "no nom_voltage line in $out"
}

# Give the cell the die's area. The writer puts the instances' area there,
# without the closing semicolon.
set die [$block getDieArea]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set area [format %.4f [expr { double([$die dx]) * [$die dy] / $microns / $microns }]]
if { ![regsub -line {^(\s*)area\s*:\s*[0-9.eE+-]+\s*;?\s*$} $model "\\1area : $area;" model] } {
  error "no area line in $out"
}
set model_out [open $out w]
puts -nonewline $model_out $model
close $model_out
puts "Set $corner conditions ($condition(process), $condition(voltage) V, $condition(temperature) C), supplies and area $area um2"
