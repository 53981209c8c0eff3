# the top's timing views take the functional constraints without the ports' driving cell, since a timing
# model counts that cell into every arc, about 25 ps, and would hide hold in the chip around it
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] alioth_pa.func.sdc]
rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
