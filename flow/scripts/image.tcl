# Picture of a level, supply nets hidden so that the cells and signal wires show
read_db $::env(WORK_HOME)/$::env(IMAGE_STAGE).odb
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(WORK_HOME)/$::env(DESIGN_NAME)_$::env(IMAGE_NAME).png
