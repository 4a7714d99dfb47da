# ============================================================================
# extract.tcl : parasitic extraction of a routed database, in a session of its own
# ============================================================================
# extract_parasitics rewrites the wires it reads, and the detailed router then
# reads every kept wire of the session as broken: an ECO round on fes_phy's
# routed database found 449,609 violations in its first pass after an
# extraction, and one violation without it. The ECO therefore writes its
# database and extracts it here, and reads the SPEF back.
#   FES_EXTRACT_DB=routed.odb FES_EXTRACT_SPEF=out.spef openroad -exit -no_init flow/scripts/extract.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(FES_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FES_EXTRACT_SPEF)
