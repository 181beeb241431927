# ----------------------------------------------------------------------------
# extract.tcl : extraction of a routed database in a session of its own
# ----------------------------------------------------------------------------

# The extraction rewrites the routed wires in memory and drops the detailed router's patches, so a
# stage that routes again after it must not extract in its own session.
source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
