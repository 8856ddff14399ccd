source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IMAGE_STAGE).odb $::env(IMAGE_STAGE).sdc

# PLACEMENT PICTURE
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/$::env(IMAGE_STAGE).png
