# Row bank address nets

# Set or clear dont_touch on the shared segment of every row bank address:
# the net into A_ADDR and each net behind it through single-input cells
# (repeaters, inverters, delay cells) up to the output of the lane's address
# mux. The search and write addresses both pass this segment, and a hold
# buffer on it would sit in series with the recurrence's second cycle, so
# hold is fixed on the branches ahead of the mux. Holding only the pin's own
# net left the mux output free behind a repeater (hold5774 in lane 3, run r19).
proc hold_address_nets {flag} {
  set pins 0
  set segment [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match A_ADDR* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      while {$net ne "NULL" && ![dict exists $segment [$net getName]]} {
        dict set segment [$net getName] $net
        set net [address_segment_input $net]
      }
    }
  }
  if {$pins != 64} {
    utl::error FLW 911 "Found $pins row bank address nets, expected 64."
  }
  dict for {name net} $segment {
    $net setDoNotTouch $flag
  }
  utl::info FLW 910 [format "%s dont_touch on %d nets of the %d row bank address segments." \
    [expr {$flag ? "Set" : "Cleared"}] [dict size $segment] $pins]
}

# Return the input net of the cell driving a net when that cell has exactly
# one signal input and is not sequential, else NULL
proc address_segment_input {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    return "NULL"
  }
  set inst [lindex $drivers 0]
  if {[regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)|^RM_} [[$inst getMaster] getName]]} {
    return "NULL"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {[llength $inputs] != 1} {
    return "NULL"
  }
  return [lindex $inputs 0]
}
