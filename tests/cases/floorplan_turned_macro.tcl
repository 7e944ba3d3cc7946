# One payload macro turned upside down, and in_valid moved from the north edge to the south edge.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $payload_master} {
        set before [$inst getBBox]
        set x [$before xMin]
        set y [$before yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        set after [$inst getBBox]
        lassign [$inst getLocation] origin_x origin_y
        $inst setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
        break
    }
}
set port [$block findBTerm in_valid]
set layer [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer]
odb::dbBPin_destroy [lindex [$port getBPins] 0]
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer 250000 0 250048 200
$pin setPlacementStatus FIRM
