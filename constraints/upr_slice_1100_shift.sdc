# Slice constraints, scan shift mode, 1.10 GHz grade
# Scan shift runs at 100 MHz at every grade, so the shift constraints are the same.

source [file join [file dirname [info script]] upr_slice_shift.sdc]
