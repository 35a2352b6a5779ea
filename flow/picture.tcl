# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# VIEW
# Cells and macros over the placement density. Wires and taps are left out, because at this scale they hide
# the placement. Without a window, the view is set through save_image's own options.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dy]] / $::env(PICTURE_HEIGHT)}]
save_image -resolution $resolution \
  -display_option {{Nets/*} false} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_FILE)
