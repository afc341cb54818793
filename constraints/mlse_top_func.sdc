# mlse_top, functional mode

set top_mode func
source [file join [file dirname [info script]] mlse_top.sdc]
