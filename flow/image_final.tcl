# Picture of the routed layout: cells, macros and signal wiring, without the supply mesh
source $::env(FLOW_DIR)/common.tcl
read_physical_libraries
read_db $build/6_final.odb
file mkdir $build/reports
save_image -resolution 0.2 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/*} false} \
  -display_option {{Instances/Physical/*} false} \
  $build/reports/6_final_signal.png
