# Row bank clock pins off the tree

set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "clk_core"} {
    utl::error FLW 950 "[$inst getName]/A_CLK is not on clk_core."
  }
  $pin disconnect
  incr count
}
if {$count != 8} {
  utl::error FLW 951 "Took $count row bank clock pins off clk_core, expected 8."
}
utl::info FLW 952 "Took the 8 row bank clock pins off clk_core before the tree."
