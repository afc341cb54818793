# mlse_tile, scan shift mode

set tile_mode shift
source [file join [file dirname [info script]] mlse_tile.sdc]
