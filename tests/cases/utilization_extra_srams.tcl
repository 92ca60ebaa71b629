# Two more 256x64 banks, unplaced, add 186,361 um2 and must push utilization over the limit.
set bank [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
foreach name {extra_bank_0 extra_bank_1} {
  odb::dbInst_create $block $bank $name
}
utl::info CHK 22 "Two extra banks added."
