# SRAM variation

# The SRAMs have typical timing views only, so they carry 10% each way in
# place of the 5% on the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]
