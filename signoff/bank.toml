include = "signoff/bank.limits.toml"
design = "designs/bank.json"

[files]
synth = "build/flow/bank/results/asap7/bank/base/1_2_yosys.v"
odb = "build/flow/bank/results/asap7/bank/eco/6_final.odb"
gds = "build/flow/bank/results/asap7/bank/eco/6_final.gds"

# Level crossings are register to register: the partition keeps 40% of the
# period on its side of each port, the top's wire and registers the rest.
# An input launched by a register of another level arrives no earlier than
# that register's clock-to-output, so its minimum is 20 ps (1.71% of the
# period; constraints/bank/bank.sdc gives the derivation, and flat timing
# checks it). Inputs from the chip and the scan ports keep a minimum of 0.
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
