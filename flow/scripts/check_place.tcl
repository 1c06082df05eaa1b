# Placed design checks

set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set failures 0

proc report_item {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# Load the placed database with both corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SRAM_VIEWS)/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(SRAM_VIEWS)/${sram}_fast_1p32V_m55C.lib
read_db $results/3_place.odb
source $platform/setRC.tcl

# Read the flow SDC, noting every object query that matches nothing
set ::sdc_misses {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} [format {
    set found [::checked_%1$s {*}$args]
    if {![llength $found]} {
      lappend ::sdc_misses [concat %1$s $args]
    }
    return $found
  } $command]
}
read_sdc $::env(NAMPULA_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::checked_$command $command
}
foreach miss $::sdc_misses {
  puts "  matches nothing: $miss"
}
report_item [expr {![llength $::sdc_misses]}] "every SDC query matches ([llength $::sdc_misses] empty)"

# Timing checks: unconstrained endpoints, unclocked or multiply clocked
# registers, missing output delays, loops
estimate_parasitics -placement
set timing_errors {}
set spare_clocks 0
foreach error [sta::check_timing_cmd 0 1 1 1 1 1 1] {
  # Take the spare flops off the unclocked list. Their clock pins sit on tie
  # cells, so they are expected to carry no clock.
  if {[string match "*unclocked register*" [lindex $error 0]]} {
    set others {}
    foreach pin [lrange $error 1 end] {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm ne "NULL" && [string match spare_g*_flop_* [[$iterm getInst] getName]]
          && [[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"
          && [string match spare_g*_low_* [[$iterm getNet] getName]]} {
        incr spare_clocks
      } else {
        lappend others $pin
      }
    }
    if {![llength $others]} {
      continue
    }
    set error [concat [list [lindex $error 0]] $others]
  }
  lappend timing_errors $error
}
puts "  spare flops with a tied clock pin: $spare_clocks"
foreach error $timing_errors {
  puts "  [lindex $error 0]"
  foreach object [lrange $error 1 10] {
    puts "    $object"
  }
}
report_item [expr {![llength $timing_errors]}] "check_setup is clean ([llength $timing_errors] kinds of problem)"

# Legal placement of cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placement_ok [expr {![catch {check_placement -verbose} message]}]
if {!$placement_ok} {
  puts "  $message"
}
report_item $placement_ok "check_placement is clean"

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
report_item [expr {[llength $macros] == 8}] "eight macros ([llength $macros] found)"
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set clear 1
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set clear 0
    }
  }
  report_item [expr {$inside && $on_grid && $fixed && $clear}] [format \
    "macro %s inside the core %d, on the grid %d, fixed %d, clear of others %d" \
    [$inst getName] $inside $on_grid $fixed $clear]
}

# Supplies: every supply pin on a supply net, and each grid in one piece
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      if {$open_supplies < 10} {
        puts "  open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
report_item [expr {$open_supplies == 0}] "every supply pin is connected ($open_supplies open)"
foreach net_name {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net_name} message]}]
  if {!$grid_ok} {
    puts "  $message"
  }
  report_item $grid_ok "check_power_grid on $net_name"
}

if {$failures} {
  puts "CHECK FAIL: $failures item(s)"
  exit 1
}
puts "CHECK PASS"
