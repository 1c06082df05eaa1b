# Depth 0xFFFF patch from spare cells

# Connects the spare cells of release 1.1's routed block into an all-ones
# test of the divider's input register and merges it into the divider's zero
# test. Nothing is added, removed, moved or resized. The named nets come from
# the netlist that the start checksum pins down. Set ECO_INPUT, ECO_OUTPUT
# and ECO_LISTS.
foreach name {ECO_INPUT ECO_OUTPUT ECO_LISTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "$name is not set."
  }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "No instance $name."
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 962 "No net $name."
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 963 "[$inst getName]/$pin is open."
  }
  return $net
}

# Nets of the patch: created here, or existing ones that gain or lose pins
set patch_nets [dict create]
set taken {}

proc new_net {name} {
  global patch_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 964 "Net $name exists already."
  }
  dict set patch_nets $name $net
  return $net
}

# Move a pin to a net, and count both nets as rerouted
proc move_pin {inst pin net} {
  global patch_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set patch_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set patch_nets [$net getName] $net
}

proc take_spare {name} {
  global taken
  set inst [find_inst $name]
  if {![string match spare_* $name] || $name in $taken} {
    utl::error FLW 965 "$name is not a free spare."
  }
  $inst setDoNotTouch 0
  lappend taken $name
  return $inst
}

# Divider input register and its free inverted outputs
proc den_q {bit} {
  set inst [find_inst "u_depth_converter.den_q\\\[$bit\\\]\$_DFF_PN0_"]
  if {[[$inst findITerm Q_N] getNet] ne "NULL"} {
    utl::error FLW 966 "Q_N of [$inst getName] is in use."
  }
  return $inst
}

for {set bit 0} {$bit < 16} {incr bit} {
  move_pin [den_q $bit] Q_N [new_net depth_eco_den_n$bit]
}

# All-ones test: the bit pairs by NOR2 on the inverted outputs, then an AND
# tree of MUX2s with A0 tied low, two NAND2s and a last NOR2. Bits 10 to 15
# sit by the west north group, bits 4 to 9 go to the lane 0 group below, and
# bits 0 to 3 and the last stages to the middle north group by the divider.
set tree {
  spare_g12_nor2_0 {A depth_eco_den_n10 B depth_eco_den_n11 Y depth_eco_ones_10_11}
  spare_g12_nor2_1 {A depth_eco_den_n12 B depth_eco_den_n13 Y depth_eco_ones_12_13}
  spare_g12_nor2_2 {A depth_eco_den_n14 B depth_eco_den_n15 Y depth_eco_ones_14_15}
  spare_g12_mux2_0 {S depth_eco_ones_10_11 A1 depth_eco_ones_12_13 X depth_eco_ones_10_13}
  spare_g12_mux2_1 {S depth_eco_ones_10_13 A1 depth_eco_ones_14_15 X depth_eco_ones_10_15}
  spare_g02_nor2_0 {A depth_eco_den_n4 B depth_eco_den_n5 Y depth_eco_ones_4_5}
  spare_g02_nor2_1 {A depth_eco_den_n6 B depth_eco_den_n7 Y depth_eco_ones_6_7}
  spare_g02_nor2_2 {A depth_eco_den_n8 B depth_eco_den_n9 Y depth_eco_ones_8_9}
  spare_g02_mux2_0 {S depth_eco_ones_4_5 A1 depth_eco_ones_6_7 X depth_eco_ones_4_7}
  spare_g02_mux2_1 {S depth_eco_ones_4_7 A1 depth_eco_ones_8_9 X depth_eco_ones_4_9}
  spare_g13_nor2_0 {A depth_eco_den_n0 B depth_eco_den_n1 Y depth_eco_ones_0_1}
  spare_g13_nor2_1 {A depth_eco_den_n2 B depth_eco_den_n3 Y depth_eco_ones_2_3}
  spare_g13_nand2_0 {A depth_eco_ones_0_1 B depth_eco_ones_2_3 Y depth_eco_ones_0_3_n}
  spare_g13_nand2_1 {A depth_eco_ones_4_9 B depth_eco_ones_10_15 Y depth_eco_ones_4_15_n}
  spare_g13_nor2_2 {A depth_eco_ones_0_3_n B depth_eco_ones_4_15_n Y depth_eco_ones}
}
foreach {name pins} $tree {
  set inst [take_spare $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [new_net $net_name]
    }
    move_pin $inst $pin $net
  }
}

# Merge into the zero test, so that its loads see zero for all ones too.
# With A1 left tied low, a MUX2 gives A0 while S is low and 0 while S is high.
set zero [find_net _06438_]
set zero_loads {}
foreach iterm [$zero getITerms] {
  if {[$iterm isInputSignal]} {
    lappend zero_loads $iterm
  }
}
if {[llength $zero_loads] != 4} {
  utl::error FLW 972 "The zero test net _06438_ has [llength $zero_loads] loads, not 4."
}
set merged [new_net depth_eco_zero_n]
foreach iterm $zero_loads {
  move_pin [$iterm getInst] [[$iterm getMTerm] getName] $merged
}
set mux [take_spare spare_g13_mux2_0]
move_pin $mux S [find_net depth_eco_ones]
move_pin $mux A0 $zero
move_pin $mux X $merged

# Clear remainder bit 13 as well, which the zero test does not reach in 1.1
set remainder [find_inst "u_depth_converter.g_stage\\\[1\\\].shifted\\\[14\\\]\$_DFF_PN0_"]
set remainder_in [pin_net $remainder D]
set mux [take_spare spare_g13_mux2_1]
move_pin $remainder D [new_net depth_eco_remainder_13]
move_pin $mux S [find_net depth_eco_ones]
move_pin $mux A0 $remainder_in
move_pin $mux X [find_net depth_eco_remainder_13]

# Check that every taken input left its tie but the MUX2 inputs meant to stay low
set tied_low {spare_g12_mux2_0/A0 spare_g12_mux2_1/A0 spare_g02_mux2_0/A0 spare_g02_mux2_1/A0
  spare_g13_mux2_0/A1 spare_g13_mux2_1/A1}
foreach name $taken {
  foreach iterm [[find_inst $name] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin $name/[[$iterm getMTerm] getName]
    set low [string match spare_g*_low_* [[$iterm getNet] getName]]
    set tied [string match spare_g*_* [[$iterm getNet] getName]]
    if {$pin in $tied_low ? !$low : $tied} {
      utl::error FLW 973 "$pin is on [[$iterm getNet] getName]."
    }
  }
}

# Unroute the patch's nets, and write the lists
foreach net [dict values $patch_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file mkdir $::env(ECO_LISTS)
set out [open $::env(ECO_LISTS)/spares_taken.txt w]
puts $out [join [lsort $taken] \n]
close $out
set out [open $::env(ECO_LISTS)/patch_nets.txt w]
puts $out [join [lsort [dict keys $patch_nets]] \n]
close $out
utl::info FLW 975 "Took [llength $taken] spare cells, [dict size $patch_nets] nets to route."
write_db $::env(ECO_OUTPUT)
write_def [file rootname $::env(ECO_OUTPUT)].def
