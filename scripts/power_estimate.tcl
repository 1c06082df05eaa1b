# Power estimate before routing

# Usage: openroad -exit scripts/power_estimate.tcl, with DB (a placed
# database with its tree), SDC, SRAM_VIEWS, ACTIVITY (sign-off's activity
# file of a workload run), SCALE (the clock ratio to apply to its rates) and
# OUT (per-instance power, in sign-off's instances.tsv columns) and
# ACTIVITY_OUT (the file's entries at the scaled rates) set.
# Only names that every netlist of the RTL shares take the file's activity:
# ports, registers, clock gates and row banks. The rest is propagated.
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
foreach name {DB SDC SRAM_VIEWS ACTIVITY SCALE OUT ACTIVITY_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
foreach path [list $::env(DB) $::env(SDC) $::env(ACTIVITY) $::env(SRAM_VIEWS)/${sram}_typ_1p20V_25C.lib] {
  if {![file readable $path]} {
    puts "Error: no file $path"
    exit 1
  }
}
set rate_scale $::env(SCALE)

# Load the typical corner with the tree propagated
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(SRAM_VIEWS)/${sram}_typ_1p20V_25C.lib
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $root/flow/scripts/layer_rc.tcl
estimate_parasitics -placement

# Read the file's entries, without its closing loop, which would apply
# them to every name that matches, cells of another netlist included
set activity [dict create]
set handle [open $::env(ACTIVITY)]
while {[gets $handle line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  } elseif {[string match "foreach *" $line]} {
    break
  } elseif {[string trim $line] ne ""} {
    puts "Error: cannot read activity line: $line"
    exit 1
  }
}
close $handle
if {![dict size $activity]} {
  puts "Error: no activity entries in $::env(ACTIVITY)"
  exit 1
}

# Write the entries at the scaled rates, for the bank estimate
set scaled [open $::env(ACTIVITY_OUT) w]
foreach name [lsort [dict keys $activity]] {
  lassign [dict get $activity $name] density duty
  puts $scaled [format {set "::so::activity(%s)" {%g %g}} [string map {[ \\[ ] \\] $ \\$} $name] [expr {$density * $rate_scale}] $duty]
}
close $scaled

# Annotate the shared names at the scaled rates
set annotated 0
set skipped 0
dict for {name entry} $activity {
  lassign $entry density duty
  set density [expr {$density * $rate_scale * 1e-9}]
  if {[llength [get_ports -quiet $name]]} {
    if {[get_property [get_ports $name] direction] eq "input"} {
      set_power_activity -input_ports [get_ports $name] -density $density -duty $duty
      incr annotated
    }
    continue
  }
  if {![regexp {^(.*)\.([A-Za-z_][A-Za-z0-9_]*(\[\d+\])?)$} $name -> instance pin]} {
    puts "Error: cannot read activity name $name"
    exit 1
  }
  set shared [regexp {\$_[A-Z0-9_]+$|u_cell$|u_macro$} $instance]
  set output [expr {$pin in {Q Q_N GCLK} || [string match A_DOUT* $pin]}]
  if {!$shared || !$output} {
    incr skipped
    continue
  }
  regsub {^(g_lane\\?\[\d+\\?\]\.u_lane)\.} $instance {\1/} instance
  set found [get_pins -quiet [string map {[ \\[ ] \\]} $instance]/$pin]
  if {![llength $found]} {
    puts "Error: activity names $instance/$pin, which the database lacks"
    exit 1
  }
  set_power_activity -pins $found -density $density -duty $duty
  incr annotated
}
puts "ACTIVITY $annotated pins and ports annotated at $rate_scale times the file's rates, $skipped left to propagation"

# Write each instance's power and the total
set out [open $::env(OUT) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [get_cells -hierarchical *] {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  set sum [expr {$internal + $switching + $leakage}]
  set total [expr {$total + $sum}]
  puts $out [join [list [get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage $sum] \t]
}
close $out
puts [format "POWER_ESTIMATE %.3f mW at the typical corner" [expr {$total * 1e3}]]
