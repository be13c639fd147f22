# Top edits after global placement

# Add the spare cells first, so that their flops join the scan chains
source [file join [file dirname [info script]] top_spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
