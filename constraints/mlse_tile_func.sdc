# mlse_tile, functional mode

set tile_mode func
source [file join [file dirname [info script]] mlse_tile.sdc]
