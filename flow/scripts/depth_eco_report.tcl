# Depth ECO timing and wiring report

# Times the patch on a database with sign-off's extraction (SPEF_DIR). Before
# routing, the patch's nets have no extraction: their D_NET sections are left
# out of the SPEF and they take the placement estimate instead.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
foreach name {DB NAMPULA_SDC SRAM_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 990 "$name is not set."
  }
}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SRAM_VIEWS)/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(SRAM_VIEWS)/${sram}_fast_1p32V_m55C.lib
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(NAMPULA_SDC)
set_case_analysis 0 [get_ports test_mode]
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]

# Before routing, every net takes the placement estimate, which is fitted to
# sign-off's extraction. The routed patch, and the start without a patch,
# take sign-off's extraction.
set patched [expr {[$block findNet depth_eco_ones] ne "NULL"}]
set routed [expr {!$patched || [[$block findNet depth_eco_ones] getWire] ne "NULL"}]
if {$routed} {
  if {![info exists ::env(SPEF_DIR)] || $::env(SPEF_DIR) eq ""} {
    utl::error FLW 992 "SPEF_DIR is not set for the routed patch."
  }
  read_spef -corner slow $::env(SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(SPEF_DIR)/fast_1p32V_m40C.spef
  puts "Parasitics: sign-off's extraction"
} else {
  estimate_parasitics -placement
  puts "Parasitics: placement estimate"
}

if {$patched} {
  # Patch nets: pins and wiring
  set in [open $::env(NETS)]
  set patch_names [split [string trim [read $in]] \n]
  close $in
  puts "\nPatch nets"
  foreach name $patch_names {
    set net [$block findNet $name]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set layers [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set segment [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $segment]} {
          set shape [$segment cget -shape]
          if {![$shape isVia]} {
            dict incr layers [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
          }
        }
      }
    }
    set wiring {}
    dict for {layer length} $layers {
      lappend wiring [format "%s %.0f" $layer [expr {$length / double($dbu)}]]
    }
    set box [$net getTermBBox]
    set hpwl [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu)}]
    puts [format "NET %-44s loads %2d  pin box %7.1f um  wire: %s  driver %s" $name $loads $hpwl \
      [expr {$routed ? [join $wiring {, }] : {not routed}}] $driver]
  }

  # Paths through the patch
  foreach corner {slow fast} {
    foreach net {depth_eco_ones depth_eco_zero_n depth_eco_remainder_13} {
      puts "\nWorst setup through $net, $corner corner"
      report_checks -path_delay max -corner $corner -through [get_nets $net] -fields {cap slew} -digits 3
    }
    foreach net {depth_eco_zero_n depth_eco_remainder_13} {
      puts "\nWorst hold through $net, $corner corner"
      report_checks -path_delay min -corner $corner -through [get_nets $net] -digits 3
    }
  }
}

# Stage-0 slack of the divider from its input register, and of that register
puts "\nSlack summary, slow corner setup and fast corner hold"
foreach {label from to} {
  "den_q to stage 0" {u_depth_converter.den_q*} {u_depth_converter.divisor* u_depth_converter.bits* u_depth_converter.g_stage*}
  "conv_den to den_q" {u_config.conv_den*} {u_depth_converter.den_q*}
} {
  puts "SLACK $label"
  report_checks -path_delay max -corner slow -from [get_cells $from] -to [get_cells $to] -format end
  report_checks -path_delay min -corner fast -from [get_cells $from] -to [get_cells $to] -format end
}

# The zero test's output and remainder bit 13, in release 1.1 and patched
puts "SLACK through the zero test _06438_"
report_checks -path_delay max -corner slow -through [get_nets _06438_] -format end
puts "SLACK to remainder bit 13"
set remainder [get_pins -of_objects [get_cells {u_depth_converter.g_stage?1?.shifted?14?*}] -filter "direction == input && name == D"]
report_checks -path_delay max -corner slow -to $remainder -format end
