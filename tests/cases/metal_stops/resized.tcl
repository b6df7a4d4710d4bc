set inst [[ord::get_db_block] findInst u_capture.u_ram_tx.u_macro_6378]
$inst swapMaster [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
