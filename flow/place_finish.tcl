# spare groups first, so that the scan stitch takes their registers into the chains
if {$::env(SPARE_GROUPS)} {
    source [file join [file dirname [info script]] spares.tcl]
}
source [file join [file dirname [info script]] scan_stitch.tcl]
