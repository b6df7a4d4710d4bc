# a filler one site over, so that no wire meets it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match FILLER_ASAP7_75t_* [[$inst getMaster] getName]]} break
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
