# After global placement: the top's chains, then release the station regions and clear the partitions' area

source [file join [file dirname [info script]] scan_stitch.tcl]

source [file join [file dirname [info script]] release_regions.tcl]
source [file join [file dirname [info script]] clear_partitions.tcl]
