# Spare cells and scan chains

# Place the spare clusters first, so that their flip-flops join the chains by location
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] .. scan_stitch.tcl]
