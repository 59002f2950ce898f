# Top level fill

source flow/sataran_sme/corners.tcl
source flow/sataran_sme/settings.tcl
load_stage eco_grid

# Fill every gap in the rows
# Plain fillers only, since decap cells placed after routing can break the
# spacing to the wires around them.
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage fill
