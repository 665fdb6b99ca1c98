# Top constraints, functional mode, 1.10 GHz grade

set upr_core_period 909
source [file join [file dirname [info script]] upr_top_func_body.sdc]
