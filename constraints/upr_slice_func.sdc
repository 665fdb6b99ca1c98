# Slice constraints, functional mode, 1.06 GHz grade

set upr_core_period 943
source [file join [file dirname [info script]] upr_slice_func_body.sdc]
