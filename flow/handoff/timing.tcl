read_db $::env(HANDOFF_DB)
foreach file $::env(HANDOFF_LIBS) {
    read_liberty $file
}

if {$::env(HANDOFF_STAGE) eq "routed"} {
    # The platform gives M8 and M9 no resistance, so they take the extraction rules' values, as in the final report.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
    write_spef $::env(HANDOFF_SPEF)
} elseif {$::env(HANDOFF_STAGE) eq "placed"} {
    # A placed database has no wires to extract, so a trial run on it takes the placement estimate.
    source $::env(HANDOFF_RC_TCL)
    estimate_parasitics -placement -spef_file $::env(HANDOFF_SPEF)
} else {
    utl::error FLW 934 "handoff: HANDOFF_STAGE is $::env(HANDOFF_STAGE), expected routed or placed"
}
puts "handoff: parasitics of the $::env(HANDOFF_STAGE) database in [file tail $::env(HANDOFF_SPEF)]"
