# Layer values for every estimate of the flow: the platform's, and over them the values fitted to the sign-off
# extraction in run rc-1, so that the repair at placement and after global routing sees the loads that extraction
# finds (the platform's values read long Metal5 nets at half their extracted capacitance).
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
