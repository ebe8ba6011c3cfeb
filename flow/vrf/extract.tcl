# ============================================================================
# extract.tcl: parasitics of a routed top checkpoint
# ============================================================================

# Runs in a session of its own: extraction drops the router's patches from
# the database in memory, so a session that goes on to save must not run it.
read_db $::env(INPUT)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUTPUT)
