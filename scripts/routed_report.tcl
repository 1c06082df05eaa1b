# Routed database with extracted parasitics

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C fast_1p32V_m40C}
}

# Stop on a missing input file
proc require_file {path} {
  if {![file readable $path] || [file isdirectory $path]} {
    puts "Error: no file $path"
    exit 1
  }
}

# Load one corner of the routed block: Liberty, database, SPEF, then the mode's SDC
proc read_routed {database spef_dir corner sdc} {
  global platform corner_views
  if {![dict exists $corner_views $corner]} {
    puts "Error: corner $corner is neither slow nor fast"
    exit 1
  }
  lassign [dict get $corner_views $corner] cells macro extraction
  set libs [list $platform/lib/$cells.lib $::env(SRAM_VIEWS)/$macro.lib]
  # Without a SPEF folder, a placed database with its tree is read with the
  # flow's fitted wire values
  if {$spef_dir eq ""} {
    foreach path [concat $libs [list $database $sdc]] {
      require_file $path
    }
    puts "Reading $database at the $corner corner with estimated parasitics and $sdc"
    foreach lib $libs {
      read_liberty $lib
    }
    read_db $database
    source $::root/flow/scripts/layer_rc.tcl
    set ::clock_tree_built 1
    read_sdc $sdc
    estimate_parasitics -placement
    return
  }
  set spef $spef_dir/$extraction.spef
  foreach path [concat $libs [list $database $spef $sdc]] {
    require_file $path
  }

  puts "Reading $database at the $corner corner with $spef and $sdc"
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $database

  # Rename the clock tree's names with escaped slashes (\/) in memory, since
  # sign-off's extraction writes them plain and the SPEF would not match.
  # The database file is not written.
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  puts "Renamed $renamed instances and nets with escaped slashes"

  # Read the SPEF with its own hierarchy divider
  set divider ""
  set handle [open $spef]
  for {set line 0} {$line < 40 && [gets $handle text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
      break
    }
  }
  close $handle
  if {$divider eq ""} {
    puts "Error: no *DIVIDER line in the header of $spef"
    exit 1
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  check_annotation

  # Read the SDC after the SPEF, since its port budgets count from the mean
  # register arrival. The output loads it sets are timed wrongly until the
  # SPEF is read again, which touches no figure reported here.
  set ::clock_tree_built 1
  read_sdc $sdc
}

# Fail on a net with loads that the SPEF leaves without parasitics
proc check_annotation {} {
  sta::with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set block [ord::get_db_block]
  set loaded {}
  set counts {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      if {[$block findBTerm $name] ne "NULL"} {
        lappend loaded $name
        continue
      }
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $name]]}]
      if {$iterm eq "NULL"} {
        puts "Error: annotation report names $name, which is no pin or port"
        exit 1
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        incr loads [$other isInputSignal]
      }
      if {$loads} {
        lappend loaded $name
      }
    } elseif {[string trim $line] ne ""} {
      puts "Error: unparsed annotation line: $line"
      exit 1
    }
  }
  if {[dict size $counts] != 2} {
    puts "Error: the annotation report gave no driver counts"
    exit 1
  }
  puts [format "ANNOTATION %d unannotated drivers, %d of them loaded, %d partially annotated" \
    [dict get $counts unannotated] [llength $loaded] [dict get $counts "partially unannotated"]]
  if {[llength $loaded] || [dict get $counts "partially unannotated"]} {
    puts "Error: loaded nets without parasitics, first [lrange $loaded 0 4]"
    exit 1
  }
}

# Return a dict of lane number to the names of its row bank macros
proc lane_macros {} {
  global sram
  set lanes [dict create]
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ne $sram} {
      continue
    }
    set name [get_full_name $inst]
    if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane} $name -> lane]} {
      puts "Error: macro $name belongs to no lane"
      exit 1
    }
    dict lappend lanes $lane $name
  }
  if {[dict size $lanes] != 4} {
    puts "Error: found macros of [dict size $lanes] lanes, expected 4"
    exit 1
  }
  return $lanes
}

# Print the core utilization without and with the fill cells
proc report_utilization {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  set cell_area 0.0
  set fill_area 0.0
  set fill_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master getType] eq "CORE_SPACER"} {
      set fill_area [expr {$fill_area + $area}]
      incr fill_count
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$core_area <= 0} {
    puts "Error: the database has no core area"
    exit 1
  }
  puts [format "UTILIZATION %.2f %% without fill, %.2f %% with fill, core %.0f um2, cells %.0f um2, fill %.0f um2 in %d cells" \
    [expr {100 * $cell_area / $core_area}] [expr {100 * ($cell_area + $fill_area) / $core_area}] \
    $core_area $cell_area $fill_area $fill_count]
}
