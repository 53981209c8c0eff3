# the top's shift view takes the mode's constraints without the ports' driving cell, as the functional
# views do, so that the view's arcs hold no cell of the chip around it
rename set_driving_cell mode_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] .. alioth_pa.shift.sdc]
rename set_driving_cell {}
rename mode_set_driving_cell set_driving_cell
