# Setup repair on the legalized placement. Legalization moves the cells that
# the repair before it added, and the paths that this lengthens are mended
# here by sizing, threshold swap and the removal of buffers that the slack
# allows, without the new buffering of long nets, so that the crowded areas
# lose more buffers than they gain. The changed cells are legalized again.
# The stage reads no list of barred cells of its own.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,vt_swap"
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
