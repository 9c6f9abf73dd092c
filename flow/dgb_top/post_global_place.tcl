# After global placement: the top's chains, port cells beside their ports, the reset distribution, then
# release the station regions and clear the partitions' area

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_cells.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]

source [file join [file dirname [info script]] release_regions.tcl]
source [file join [file dirname [info script]] clear_partitions.tcl]
