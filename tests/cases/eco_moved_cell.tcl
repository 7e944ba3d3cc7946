# One filler moves by a site and a buffer is added beside it, as a careless change would do.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} break
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
set extra [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] case_extra_buffer]
$extra setLocation $x $y
$extra setPlacementStatus PLACED
puts "case: [$inst getName] moved, case_extra_buffer added"
