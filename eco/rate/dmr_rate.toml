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
except = [
  # clock_tree: the rate term's new flops, each a new sink of the tree
  "u_command.shadow_lambda*",
  "u_command.active_lambda*",
  "u_command.front_lambda*",
  "u_result.context_lambda*",
  "u_result.context_best_rate*",
  "u_select.candidate_rate*",
  "u_select.minimum_score*",
  "u_select.best_rate*",
  # placement: cells of the select compare and of the best word's upper field that fed
  # only the changed registers, removed with their old cones
  "_181731_", "_181741_", "_181744_", "_181745_", "_181746_", "_181748_",
  "_181749_", "_181750_", "_181751_", "_181752_", "_181753_", "_181754_",
  "_181755_", "_181756_", "_181757_", "_181758_", "_181759_", "_181762_",
  "_181763_", "_181764_", "_181766_", "_181768_", "_181769_", "_181770_",
  "_181772_", "_181773_", "_181774_", "_181775_", "_181779_", "_181780_",
  "_181781_", "_181782_", "_181783_", "_181784_", "_181785_", "_181786_",
  "_181787_", "_181788_", "_181789_", "_181790_", "_181791_", "_181792_",
  "_181793_", "_181794_", "_181795_", "_181796_", "_181797_", "_181798_",
  "_181799_", "_181800_", "_181801_", "_181802_", "_181803_", "_181804_",
  "_181805_", "_181806_", "_181807_", "_181808_", "_181809_", "_181810_",
  "_181811_", "_181812_", "_181813_", "_181814_", "_181815_", "_211166_",
  "_211167_", "_211168_", "_211169_", "_211170_", "_211171_", "_211172_",
  "_211173_", "_211174_", "_211175_", "_211176_", "_211177_", "_211178_",
  "_211179_", "_211180_", "_211181_", "_211182_", "_211183_", "_211184_",
  "_211185_", "_211189_", "_211190_", "_211191_", "_211192_", "_211193_",
  "_211194_", "_211195_", "_211196_", "_211197_", "_211198_", "_211199_",
  "_211200_", "_215317_", "_215318_", "_215319_", "_215320_", "_215321_",
]
reason = "the rate term adds 78 flops to the clock tree and replaces the cones of the 28 registers whose next state it changes (select's minimum cost and index, bits 27:20 of the result word), whose 102 old cells are removed"

# GOALS
# Release 1.1 target on the workload at TT, 10% under release 1.0's 96.45 mW
[[goal]]
figure = "power_mw"
max = 86.8

# ECO size, set from the patch and the route method before the release run.
# Cells added: the patch's cells (660 on the development build: the patched netlist's new
# and changed cones after the sweep, with the setup repair's resized and new cells), and
# room for the hold buffers of the routed repair rounds.
[[goal]]
figure = "cells_added"
max = 700

# Cells removed: the 102 cells of the 28 changed registers' old cones, which frozen's except
# lists by name; any other removal is an error of the sweep.
[[goal]]
figure = "cells_removed"
max = 102

# Nets rerouted: the nets that lose their wires in the edit (changed pins, and the held nets
# over a new cell, 1,316 on the development build), with the held nets that the route's
# windows free (1,401 rerouted in all after four passes on the development build). A
# fallback to the whole-design route reroutes every one of the 131,968 nets and fails here.
[[goal]]
figure = "nets_rerouted"
max = 2000
