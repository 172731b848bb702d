# Parasitic extraction of a routed database, in a session of its own
# OpenRCX rewrites the wires of the nets that it extracts and drops the
# detailed router's minimum-area patches (the RECT parts of a route): after
# extract_parasitics in the timing ECO's session, the database that it went
# on to write had none of route-7's 89,148 patches left, and the sign-off DRC
# marked 49,217 minimum-area faults (M2.d, M3.d, M4.d). The stages that go on
# working on the database therefore extract from a copy written to disk, here,
# and read back only the SPEF.
#   EXTRACT_DB    routed database to extract
#   EXTRACT_SPEF  SPEF to write
source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
