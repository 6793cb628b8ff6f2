source [file join [file dirname [info script]] lane_buffers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
