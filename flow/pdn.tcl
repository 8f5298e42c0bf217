# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal5 straps repeat every 30.24 um, so every macro gets a VDD strap across the 38.8 um of its VDD! pins and
# across its VDDARRAY! pins in either orientation. Two 2 um straps in each period leave about 84% of the Metal5
# tracks to the bus and the clock trunks.
set strap_width 2.0
set strap_pitch 30.24
set strap_spacing 13.12

# TopMetal1 straps come in VDD and VSS pairs every 75.6 um, and one pair runs down the gap between the macro
# columns, whose short rows reach no other strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]
set west_edge [lindex $macro_boxes 0 1]
set east_edge [lindex $macro_boxes end 0]
set top_width 2.2
set top_spacing 5.0
set top_pitch 75.6
set gap_middle [expr {($west_edge + $east_edge) / 2.0 / $dbu - [[$block getCoreArea] xMin] / double($dbu)}]
set top_offset [expr {fmod($gap_middle - $top_spacing / 2 - $top_width, $top_pitch)}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset 6.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing -pitch $top_pitch \
  -offset $top_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grid
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -grid_over_boundary \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
