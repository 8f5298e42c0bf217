source $::env(PLAN_TCL)

# Rows stop a halo short of every macro. The macros stand at least 30 um apart or flush with nothing, so no row
# shorter than 14 um is left beside one.
cut_rows -halo_width_x $::plan(halo) -halo_width_y $::plan(halo)
