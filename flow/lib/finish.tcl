# Fill, the final database and its parasitics, after the level's setup

load_routed_stage route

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
constraints_on_parasitics $build_dir/final.spef
