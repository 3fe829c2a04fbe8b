# A partition floorplan that breaks the plan three ways, for the floorplan
# check to reject: a FIFO macro mirrored about x, a lane input moved to the
# south edge, and routing allowed up to M7.
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        break
    }
}

set lane [$block findBTerm {ln_data[0]}]
set pin [lindex [$lane getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $lane]
odb::dbBox_create $pin $layer 20000 0 [expr {20000 + $width}] $height
$pin setPlacementStatus PLACED

set ::env(MAX_ROUTING_LAYER) M7
