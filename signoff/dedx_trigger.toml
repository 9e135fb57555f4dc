include = ["signoff/dedx_trigger.limits.toml", "signoff/dedx_trigger_layout.toml",
           "signoff/dedx_trigger_main.toml"]
design = "design.json"
patience = 3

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

# Power on the workload at tt is held to the specification's target of release 1.2 (section
# "Power"). The standard-cell area may grow 3% over release 1.5's goal of 514,184.6 um2 for
# the faster grade, spares and decap counted as before (section "Area").
[[goal]]
figure = "power_mw"
max = 88.3

[[goal]]
figure = "cell_area_um2"
max = 529610
