# Setup and hold slack at every endpoint

# Writes one line an endpoint: its name, and its worst setup and hold slack
# over both corners, on sign-off's extraction of the database (func mode).
# Set DB, SPEF_DIR, SDC, SRAM_VIEWS and OUT.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
foreach name {DB SPEF_DIR SDC SRAM_VIEWS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1010 "$name is not set."
  }
}
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SRAM_VIEWS)/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(SRAM_VIEWS)/${sram}_fast_1p32V_m55C.lib
read_db $::env(DB)
read_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(SPEF_DIR)/fast_1p32V_m40C.spef

set out [open $::env(OUT) w]
set count 0
foreach pin [sta::endpoints] {
  puts $out [format "%s %.4f %.4f" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
  incr count
}
close $out
puts "Wrote $count endpoints to $::env(OUT)"

# Endpoints that the nets in a list reach, traced in the database and named
# as the timer names them. A register or macro reached at its clock has every
# input reached, and its outputs traced on, since its launch moved too.
proc reached_endpoints {files output} {
  set block [ord::get_db_block]

  # Look nets up without their escapes, which the database and SPEF set apart
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [string map {\\ {}} [$net getName]] $net
  }
  set pending {}
  foreach file $files {
    set in [open $file]
    foreach name [split [string trim [read $in]] \n] {
      if {$name eq ""} {
        continue
      }
      set key [string map {\\ {}} $name]
      if {![dict exists $nets $key]} {
        utl::error FLW 1011 "No net $name."
      }
      lappend pending [dict get $nets $key]
    }
    close $in
  }
  set seen [dict create]
  set reached [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      dict set reached [$bterm getName] 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set sequential [expr {[$master isSequential] || [$master isBlock]}]
      if {$sequential && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        dict set reached [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
        continue
      }
      foreach pin [$inst getITerms] {
        if {$sequential && [$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "CLOCK"} {
          dict set reached [string map {\\ {}} "[$inst getName]/[[$pin getMTerm] getName]"] 1
        }
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend pending [$pin getNet]
        }
      }
    }
  }
  set out [open $output w]
  puts -nonewline $out [join [lsort [dict keys $reached]] \n]
  close $out
  puts "[dict size $reached] endpoints lie after the nets of $files"
}

# The rerouted nets' endpoints, and those after nets whose extraction the
# new wires changed
if {[info exists ::env(NETS)] && $::env(NETS) ne ""} {
  reached_endpoints $::env(NETS) [file rootname $::env(OUT)]_reached.txt
}
if {[info exists ::env(COUPLED)] && $::env(COUPLED) ne ""} {
  reached_endpoints $::env(COUPLED) [file rootname $::env(OUT)]_coupled.txt
}
