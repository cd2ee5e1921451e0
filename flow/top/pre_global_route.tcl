# Top global routing setup

# Set the layers again, which the stage does not keep from the floorplan
source [file join [file dirname [info script]] fastroute.tcl]

# Protect the tile edges
source [file join [file dirname [info script]] tile_antennas.tcl]
