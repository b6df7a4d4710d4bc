set block [ord::get_db_block]
set inst [$block findInst u_capture.u_ram_tx.u_macro_6378]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
