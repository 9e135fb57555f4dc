include = ["signoff/dedx_trigger_compact.limits.toml", "signoff/dedx_trigger_layout.toml"]
design = "design_compact.json"
patience = 3

# The compact layout of the main grade's netlist in the 1,880 um square slot, with its own
# build folders and committed views.
[vars]
layout = "build/flow_compact"
netlist = "build/synth/dedx_trigger.v"
views = "build/views_compact"
committed = "views/compact"

# modes at the main grade's clocks
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# core of 4,042 sites by 683 rows in the square slot (specification, section "Compact layout")
[[goal]]
figure = "core_width_um"
min = 1859.0
max = 1859.5

[[goal]]
figure = "core_height_um"
min = 1857.5
max = 1858.0

# the main grade's power and area targets (specification, sections "Power" and "Area")
[[goal]]
figure = "power_mw"
max = 88.3

[[goal]]
figure = "cell_area_um2"
max = 529610
