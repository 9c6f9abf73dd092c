# After global placement: release the station regions and clear the partitions' area

source [file join [file dirname [info script]] release_regions.tcl]
source [file join [file dirname [info script]] clear_partitions.tcl]
