# Picture of the placed level, supply nets hidden so that the cells show
read_db $::env(WORK_HOME)/7_detail_place.odb
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(WORK_HOME)/$::env(DESIGN_NAME).png
