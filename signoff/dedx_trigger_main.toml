# The main layout: 1:1.5 outline and its folders, signed off at both speed grades.

[vars]
layout = "build/flow"
netlist = "build/synth/dedx_trigger.v"
views = "build/views"
committed = "views"

# outline frozen with the RTL: 46% starting utilization at 1:1.5 from the synthesized cell area
[[goal]]
figure = "core_width_um"
min = 1652.0
max = 1653.5

[[goal]]
figure = "core_height_um"
min = 2477.0
max = 2479.0
