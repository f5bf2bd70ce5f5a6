# Both scripts share procs and variables at the top level, while the flow sources
# this hook inside a procedure.

# SCAN CHAINS
uplevel #0 [list source [file join [file dirname [info script]] scan_stitch.tcl]]

# SPARE CELLS
uplevel #0 [list source [file join [file dirname [info script]] spare_cells.tcl]]
