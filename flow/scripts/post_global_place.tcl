# After global placement

# stitch the scan chains, then buffer every port that has no buffer of its own
set scripts [file dirname [info script]]
source $scripts/scan_stitch.tcl
source $scripts/port_buffers.tcl
