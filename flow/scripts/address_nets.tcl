# Row bank address nets

# Set or clear dont_touch on every net into a row bank's A_ADDR pins. Those
# nets end the second cycle of the lane recurrence, and a hold buffer on one
# would sit in series with it, so their hold is fixed on the side branches.
proc hold_address_nets {flag} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match A_ADDR* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch $flag
        incr count
      }
    }
  }
  if {$count != 64} {
    utl::error FLW 911 "Found $count row bank address nets, expected 64."
  }
  utl::info FLW 910 [format "%s dont_touch on %d row bank address nets." \
    [expr {$flag ? "Set" : "Cleared"}] $count]
}
