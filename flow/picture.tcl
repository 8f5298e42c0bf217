read_db $::env(PICTURE_ODB)

# cells of each unit group in a highlight color, macros and pins, without the power grid
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set group 0
  foreach patterns {{u_acq/* u_hilbert/*} {u_store/*} {u_index/*} {g_lane*} {u_reduce/*} {u_finish/*}
      {u_regs/* u_cfg_port/*} {u_bus_pipe/*}} {
    foreach pattern $patterns {
      select -type Inst -name $pattern -highlight $group
    }
    incr group
  }
  gui::clear_selections
  save_image -width 1000 $::env(PICTURE_PNG)
}
gui::show draw_picture false
