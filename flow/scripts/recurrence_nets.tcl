# Nets of the lane recurrence

# Return the nets from the registers that take a row bank's A_DOUT to the
# A_ADDR pins of the banks, that is the forward cone of those registers
# within the backward cone of the address pins
proc sequential_master {master} {
  return [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)|^RM_} [$master getName]]
}

proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  return $drivers
}

proc recurrence_nets {block sram} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
      lappend macros $inst
    }
  }

  # Find the read-data registers through buffers from A_DOUT
  set registers [dict create]
  set nets {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
        dict set registers [$inst getName] $inst
      }
    }
  }

  # Walk forward from their outputs through combinational cells
  set forward [dict create]
  set nets {}
  dict for {name inst} $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $forward [$net getName]]} {
      continue
    }
    dict set forward [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [sequential_master [$inst getMaster]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }

  # Walk back from the address pins and keep the nets of both cones
  set found [dict create]
  set nets {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {[string match A_ADDR* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {![dict exists $forward [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach inst [net_drivers $net] {
      if {[sequential_master [$inst getMaster]]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [list [dict size $registers] [dict values $found]]
}
