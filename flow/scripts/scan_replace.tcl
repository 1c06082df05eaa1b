# Scan flop swap

# Swap every plain flop for sg13g2_sdfrbp_1, keeping its name and nets. The
# scan pins stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq?_[12]$} $master_name]} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  dict incr swapped $master_name
}

dict for {master_name count} $swapped {
  utl::info FLW 921 "Swapped $count $master_name for sg13g2_sdfrbp_1."
}
if {![dict size $swapped]} {
  utl::error FLW 922 "No flops found to swap for scan."
}
