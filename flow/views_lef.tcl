set build $::env(BUILD_DIR)
read_db $build/6_final.odb

# Every layer that the block uses is blocked over its whole outline, so the
# top routes around it and joins the supplies on the TopMetal2 pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/btu.lef
