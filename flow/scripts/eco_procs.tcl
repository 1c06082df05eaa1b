# ECO steps

proc eco_report {label} {
  foreach corner {slow fast} {
    puts [format "ECO %s %s setup WNS %.3f ns hold WNS %.3f ns" $label $corner \
      [eco_worst_slack max $corner] [eco_worst_slack min $corner]]
  }
  puts [format "ECO %s setup TNS %.3f ns, %d setup and %d hold endpoints failing" $label \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  puts [format "ECO %s %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc eco_worst_slack {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 939 "No $delay path at the $corner corner."
  }
  return $worst
}

# Record masters, places and connections
proc eco_snapshot {block} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return [list $insts $nets]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc eco_changed_insts {block snapshot} {
  set insts [lindex $snapshot 0]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts $name] || [lindex [dict get $insts $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Nets whose pins changed, moved or were resized
proc eco_changed_nets {block snapshot} {
  lassign $snapshot insts nets
  set found [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $insts $name] && [dict get $insts $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set found [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
      dict set found $name $net
    }
  }
  return [dict values $found]
}

# Legalize new and resized cells around the others, which stay put
proc eco_legalize {block changed} {
  set moving [dict create]
  foreach inst $changed {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc eco_place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Split each clock net over the limit between copies of its driving buffer
proc eco_split_clock_nets {block limit} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [eco_driver $net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf* [$master getName]]} {
      utl::warn FLW 930 "Clock net [$net getName] has [llength $loads] loads behind [$master getName]; left as it is."
      continue
    }

    # Keep the left group on the buffer, and give each other group a copy at its centre
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set source [eco_input_net $inst]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set copy [odb::dbInst_create $block $master "[$inst getName]_split$group"]
      set output [odb::dbNet_create $block "[$net getName]_split$group"]
      $output setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach member $members {
        set iterm [lindex $member 1]
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $output
      }
      eco_place_at $copy [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $source
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $output
        }
      }
      incr count
    }
    utl::info FLW 931 "Split clock net [$net getName] ([llength $loads] loads) over $groups buffers."
  }
  utl::info FLW 932 "Added $count clock buffers."
}

# Move registers that hang far from their trunk buffer to the nearest leaf
# net below it. The tree builder leaves a few, and their long wire breaks the
# clock slew limit.
proc eco_rehang_trunk_sinks {block limit reach} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "" || [string match clkbuf_leaf* [[$driver getInst] getName]]} {
      continue
    }
    set leaves {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_leaf* [$inst getName]]} {
        set leaf_net [[eco_driver_of $inst] getNet]
        lappend leaves [list $inst $leaf_net]
      } elseif {[regexp {^sg13g2_(s?df|s?lgcp)} [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {![llength $leaves] || ![llength $sinks]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) < $reach} {
        continue
      }
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        lassign $leaf inst leaf_net
        if {[llength [$leaf_net getITerms]] > $limit} {
          continue
        }
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf_net
          set best_distance $distance
        }
      }
      # Give the register a leaf buffer of its own when no leaf with room is
      # within reach
      if {$best eq "" || $best_distance > $reach} {
        set index 0
        while {[$block findInst clkbuf_leaf_rehang_$index] ne "NULL"} {
          incr index
        }
        set copy [odb::dbInst_create $block [[lindex $leaves 0 0] getMaster] clkbuf_leaf_rehang_$index]
        set best [odb::dbNet_create $block clknet_leaf_rehang_$index]
        $best setSigType CLOCK
        foreach pin [$copy getITerms] {
          if {[$pin isInputSignal]} {
            $pin connect $net
          } elseif {[$pin isOutputSignal]} {
            $pin connect $best
          }
        }
        eco_place_at $copy $x $y
        lappend leaves [list $copy $best]
        utl::info FLW 946 "Added [$copy getName] on [$net getName], since no leaf below it with room is within reach."
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      utl::info FLW 934 "Moved [[$iterm getInst] getName] from trunk net [$net getName] to [$best getName]."
    }
  }
  utl::info FLW 935 "Moved $moved registers off trunk nets."
}

proc eco_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Put a delay cell in front of each hold endpoint still failing, unless it is
# a row bank pin, whose nets belong to the recurrence
proc eco_split_hold_loads {block sram cell margin} {
  set added 0
  set left 0
  set done [dict create]
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                    -group_path_count 10000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[dict exists $done $name]} {
        continue
      }
      dict set done $name 1
      set inst [get_cells -of_objects $pin]
      if {[get_property [get_property $inst liberty_cell] name] eq $sram} {
        utl::warn FLW 936 [format "Hold at %s stays at %.3f ns." $name [get_property $path slack]]
        incr left
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup < 1.0} {
        utl::warn FLW 937 [format "Hold at %s stays at %.3f ns, since setup has only %.3f ns." \
          $name [get_property $path slack] $setup]
        incr left
        continue
      }
      set net [get_nets -of_objects $pin]
      lassign [[sta::sta_to_db_inst $inst] getLocation] x y
      insert_buffer -buffer_cell $cell -net $net -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
      incr added
    }
  }
  utl::info FLW 938 "Added $added hold delay cells at endpoints, $left hold endpoints left."
}
