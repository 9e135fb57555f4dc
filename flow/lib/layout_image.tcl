source [file join [file dirname [file normalize [info script]]] .. setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $env(IMAGE_DEF)

# the supply grid hides the cells at this size
save_image -width 700 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $env(IMAGE_PNG)
