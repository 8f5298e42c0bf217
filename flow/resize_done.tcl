source [file join [file dirname [info script]] bands.tcl]

# buffers that design repair added join the bands they stand in
adopt_fenced_cells
