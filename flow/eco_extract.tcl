# Extracted parasitics of one database, written as SPEF, for flow/eco.tcl. Extraction runs here, in a process of
# its own, because it rewrites the session's wires without the router's patches.

foreach name {ECO_EXTRACT_ODB ECO_EXTRACT_SPEF RCX_RULES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_extract: $name is not set"
    }
}
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
if {![file size $::env(ECO_EXTRACT_SPEF)]} {
    error "eco_extract: $::env(ECO_EXTRACT_SPEF) is empty"
}
