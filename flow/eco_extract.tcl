# Extraction for an ECO round, in a session of its own that writes no database. extract_parasitics re-encodes the
# wires of every net it reads (odb::orderWires), and the re-encoded wires are not the same shapes: a detailed router
# run in the same session found some 650,000 violations in the untouched routing, and a database written after it
# lost short M2 end segments in the GDS. Reading the SPEF from here leaves the round's routing as the router wrote it.
source $::env(SCRIPTS_DIR)/util.tcl
foreach library $::env([string toupper $::env(ECO_CORNER)]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(ECO_EXTRACT_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
utl::info FLW 971 "eco: extracted $::env(ECO_EXTRACT_IN) into $::env(ECO_EXTRACT_SPEF)"
