# mlse_top, scan shift mode

set top_mode shift
source [file join [file dirname [info script]] mlse_top.sdc]
