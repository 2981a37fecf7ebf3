include = "signoff/bank.limits.toml"
name = "bank-exact_match-layout"
design = "eco/exact_match/designs/bank.json"

# The revision's layout, built by make eco-exact_match-bank from the base's
# routed database. The bench-only configuration beside it is the one CI runs.
[files]
synth = "build/flow/bank/results/asap7/bank/exact_match/1_2_yosys.v"
odb = "build/flow/bank/results/asap7/bank/exact_match/6_final.odb"
gds = "build/flow/bank/results/asap7/bank/exact_match/6_final.gds"

# The ECO copies the changed cones in and sweeps the old ones, so logic,
# netlist and placement differ from the start by design.
[frozen]
start = "build/flow/bank/results/asap7/bank/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_moved"
max = 200

# Level crossings are register to register: the partition keeps 40% of the
# period on its side of each port, the top's wire and registers the rest.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [1.71, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func", "shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# simulated in the bench, outside this partition
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"
