# Scan netlist and chain lengths

foreach name {SCAN_DB SCAN_NETLIST SCAN_CHAINS} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
if {![file exists $::env(SCAN_DB)]} {
  puts "ERROR: no database $::env(SCAN_DB)"
  exit 1
}

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chain_count 8

# Read the spares that a metal-only change took, when SCAN_TAKEN names them
set taken [dict create]
set taken_list [expr {[info exists ::env(SCAN_TAKEN)] ? $::env(SCAN_TAKEN) : ""}]
if {$taken_list ne ""} {
  if {![file readable $taken_list]} {
    puts "ERROR: cannot read the taken list $taken_list"
    exit 1
  }
  set handle [open $taken_list]
  foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[$block findInst $name] eq "NULL"} {
      puts "ERROR: $name in $taken_list is not in the database"
      exit 1
    }
    dict set taken $name 1
  }
  close $handle
}

# Write the netlist without physical-only cells
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(SCAN_NETLIST)
puts "Wrote $::env(SCAN_NETLIST)"

# Collect the scan flops. A spare flop stays off the chains unless it was taken.
set scan_flops [dict create]
set spare_flops [dict create]
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_g*_flop_* $name] && ![dict exists $taken $name]} {
    dict set spare_flops $name 1
  } else {
    dict set scan_flops $name 0
    incr joined [string match spare_g*_flop_* $name]
  }
}
puts "Scan flops in the database: [dict size $scan_flops]"
if {$taken_list ne ""} {
  puts "Taken spare flops among them: $joined, from $taken_list"
}
puts "Spare flops outside the chains: [dict size $spare_flops]"

# Return the scan data pins and scan outputs fed by a net, looking through buffers
# that repair may have put on a chain link
proc chain_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$master eq "sg13g2_sdfrbp_1" && $pin eq "SCD"} {
        lappend sinks [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[123]_1)$} $master]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $sinks
}

# Follow each chain from scan_in[k] to scan_out[k]
set failed 0
set output [open $::env(SCAN_CHAINS) w]
for {set k 0} {$k < $chain_count} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "ERROR: scan_in\[$k\] is missing or unconnected"
    set failed 1
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set sinks [chain_sinks $net]
    set flops [lsearch -all -inline -index 0 $sinks flop]
    set ports [lsearch -all -inline -index 0 $sinks port]
    if {[llength $flops] == 1 && ![llength $ports]} {
      set inst [lindex $flops 0 1]
      set name [$inst getName]
      if {[dict exists $spare_flops $name]} {
        puts "ERROR: chain $k reaches spare flop $name[expr {$taken_list ne "" ? ", which the taken list does not name" : ""}]"
        set failed 1
        break
      }
      if {[dict get $scan_flops $name]} {
        puts "ERROR: chain $k enters $name a second time"
        set failed 1
        break
      }
      dict set scan_flops $name 1
      incr length
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        puts "ERROR: chain $k stops at $name, whose Q is open"
        set failed 1
        break
      }
    } elseif {![llength $flops] && $ports eq [list [list port "scan_out\[$k\]"]]} {
      set ended 1
    } else {
      puts "ERROR: chain $k after $length flops reaches [llength $flops] scan inputs and ports {[lmap port $ports {lindex $port 1}]}"
      set failed 1
      break
    }
  }
  if {$ended} {
    puts "Chain $k: $length flops"
    puts $output "$k $length"
  }
}
close $output

# Every scan flop sits on exactly one chain
set missed 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr missed
  }
}
if {$missed} {
  puts "ERROR: $missed scan flops are on no chain"
  set failed 1
}
exit $failed
