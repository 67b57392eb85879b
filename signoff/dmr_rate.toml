include = "signoff/dmr.limits.toml"
name = "dmr_rate"
design = "eco/rate/design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/dmr/rate/1_2_yosys.v"
odb = "build/flow/results/asap7/dmr/rate_eco/6_final.odb"
gds = "build/flow/results/asap7/dmr/rate_eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dmr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmr_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["build/rate/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/rate/tb/models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched into eight chains after global placement, and the ECO's new flops join the chains in pairs"

# ECO START
[frozen]
start = "build/flow/results/asap7/dmr/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# GOALS
# Release 1.1 target on the workload at TT, 10% under release 1.0's 96.45 mW
[[goal]]
figure = "power_mw"
max = 86.8
