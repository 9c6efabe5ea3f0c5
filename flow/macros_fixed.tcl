# macros stay where the floorplan put them
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
