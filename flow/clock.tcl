# clock controllers at the middle of their registers
# Each controller's cells are moved to the centroid of the clock pins that its
# output reaches, so that the tree below it starts from the middle and the
# wire from the clock pin carries the rest of the insertion budget.
set block [ord::get_db_block]
foreach {controller clock} $clock_controllers {
  set x 0
  set y 0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [inst_center $inst] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    incr count
  }
  if {$count == 0} {
    error "no register on $clock"
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match "$controller.*" [$inst getName]]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts [format "%s: %d cells at %.1f %.1f um, the centroid of %d clock pins of %s" \
          $controller $moved [microns $x] [microns $y] $count $clock]
}
