# Spares and scan chains after global placement

# Add the spare groups first, so that their flops join the chains.
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
