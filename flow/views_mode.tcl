source flow/load.tcl
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
read_db $build/6_final.odb
read_spef -corner slow $views/btu_slow.spef
read_spef -corner fast $views/btu_fast.spef

# The port budgets refer to a register near the mean clock arrival, which
# the SDC finds on the extracted tree, so the view is written from the
# routed block with every reference pin resolved.
set ::clock_tree_built 1
read_sdc constraints/btu_$mode.sdc
write_sdc -no_timestamp $views/btu_$mode.sdc
