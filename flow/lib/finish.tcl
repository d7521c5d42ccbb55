# Fill, the final database and its parasitics, after the level's setup

set ::clock_tree_built 1
load_stage route $repair_corners
set_dont_use $clock_flavour_cells
set_propagated_clock [all_clocks]

# Every row is filled; the platform's fill cells carry only the rails
filler_placement $fill_cells
global_connect
check_placement -verbose
require_power_grid
save_stage final

# Parasitics come after the save, because extraction drops the router's
# patches from the database
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
