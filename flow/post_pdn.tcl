# After the power grid

source [file join [file dirname [info script]] pdn_rail_stacks.tcl]
source [file join [file dirname [info script]] pdn_macro_edges.tcl]
source [file join [file dirname [info script]] pdn_via_pads.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] place_sparse.tcl]
