source [file join [file dirname [file normalize [info script]]] .. setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $env(IMAGE_DEF)

# the supply grid hides the cells at this size
set image_width 700
if {[info exists env(IMAGE_WIDTH)]} {
  set image_width $env(IMAGE_WIDTH)
}
save_image -width $image_width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $env(IMAGE_PNG)
