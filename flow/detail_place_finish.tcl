# Spare cells stay where the first legalisation put them: later legalisations move only the cells they add, so the
# spare report's reach holds from here to the final database.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
utl::info FLW 1026 "spares: $fixed cells fixed in place"
source [file join [file dirname [info script]] check_place.tcl]
