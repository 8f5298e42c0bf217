# Tree step of the designed clock tree (CLOCK_TREE = designed), in place of the stock step: the tree builder and the
# stock inverter cloning would rebuild the levels that flow/clock_tree.tcl lays out.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] cts_setup.tcl]

# The platform's clock wire values (2.5 ohm/um) stand for thin lower metal. Trunks run on Metal4 and Metal5 at
# double width and leaf nets are short, so the tree step estimates every clock net as Metal4.
set_wire_rc -clock -layer Metal4
source [file join [file dirname [info script]] clock_tree.tcl]

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
source [file join [file dirname [info script]] post_cts.tcl]

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
