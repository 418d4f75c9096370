# The block's timing views are written from the functional constraints without the port drivers.
# write_timing_model counts the driving cell of the clock port into every arc (about 25 ps at SS),
# and the top counts its own driver again, so set_driving_cell is skipped while they are read.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] lpl_func.sdc]
rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
