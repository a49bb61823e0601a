source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# The checks of the place stage on its database, with the constraints given in CHECK_SDC.
read_corners
read_db $build_dir/$::env(CHECK_STAGE).odb
read_constraints $::env(CHECK_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
source $project_dir/flow/scripts/place_checks.tcl
