# Pin-free placement and scan chains

# Place without the pins, which the flow skips once every pin is fixed
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Stitch the chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]
