set block [ord::get_db_block]
set inst [lindex [lsort [lmap candidate [$block getInsts] {
  expr {[string match u_capture.u_ram_tx.u_macro_* [$candidate getName]] ? [$candidate getName] : [continue]}
}]] 0]
[$block findInst $inst] swapMaster [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
