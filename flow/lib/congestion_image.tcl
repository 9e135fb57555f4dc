source [file join [file dirname [file normalize [info script]]] .. setup.tcl]
source $flow_dir/lib/common.tcl
load_settings

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $env(IMAGE_DEF)

source $platform_dir/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

gui::set_heatmap RUDY ShowLegend 1
gui::set_heatmap RUDY rebuild
save_image -width 700 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Instances/Physical/* false} \
  -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
  $env(IMAGE_PNG)
