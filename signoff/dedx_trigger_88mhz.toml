include = ["signoff/dedx_trigger_88mhz.limits.toml", "signoff/dedx_trigger_layout.toml",
           "signoff/dedx_trigger_main.toml"]
design = "design_88mhz.json"
patience = 3

# modes at the 88 MHz grade's clocks and port budgets
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "88mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "88mhz" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { SPEED_GRADE = "88mhz" }

# the main grade's power target scaled with the clock (specification, section "Power")
[[goal]]
figure = "power_mw"
max = 97.1
