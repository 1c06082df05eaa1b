# Scan chain stitching

set block [ord::get_db_block]
set chain_count 8

# Return the net on a port, or stop if the port is missing
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "Port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find the scan flops and the reset synchronizer's first stage, which is the
# one of the two flops cleared straight from rst_n that feeds the other
set flops {}
set reset_flops {}
set rst_net [scan_port_net $block rst_n]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} {
    continue
  }
  lappend flops $inst
  if {[[$inst findITerm RESET_B] getNet] eq $rst_net} {
    lappend reset_flops $inst
  }
}
if {[llength $reset_flops] != 2} {
  utl::error FLW 932 "Expected the two synchronizer flops on rst_n, found [llength $reset_flops]."
}
lassign $reset_flops first second
if {[[$first findITerm Q] getNet] ne [[$second findITerm D] getNet]} {
  lassign [list $second $first] first second
}
if {[[$first findITerm Q] getNet] ne [[$second findITerm D] getNet]} {
  utl::error FLW 933 "The flops on rst_n do not form a two-stage synchronizer."
}
set sync_first [$first getName]
utl::info FLW 934 "Synchronizer first stage: $sync_first"

# Order the flops along a snake over bands of the core, so that each chain
# stays local, then cut the order into equal chains
set dbu [$block getDbUnitsPerMicron]
set band [expr {40 * $dbu}]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend ordered [lindex $item 2]
}
set total [llength $ordered]
if {$total < $chain_count} {
  utl::error FLW 935 "Only $total scan flops for $chain_count chains."
}

# Connect the shift enable to every flop
set scan_en [scan_port_net $block scan_en]
foreach inst $ordered {
  [$inst findITerm SCE] connect $scan_en
}

# Stitch each chain from scan_in[k] to scan_out[k]
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$total / $chain_count + ($k < $total % $chain_count ? 1 : 0)}]
  set chain [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  # Keep the synchronizer's first stage off the end of a chain
  if {[[lindex $chain end] getName] eq $sync_first} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }

  set previous [scan_port_net $block "scan_in\[$k\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${k}_[$inst getName]"]
      $q connect $previous
    }
  }

  # Take scan_out[k] off its tie cell and onto the chain's last flop
  set out_bterm [$block findBTerm "scan_out\[$k\]"]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $previous
  if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
    set drivers [$old_net getITerms]
    set tie [[lindex $drivers 0] getInst]
    if {[llength $drivers] == 1 && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    if {![llength [$old_net getITerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  utl::info FLW 936 "Chain $k: $length flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
