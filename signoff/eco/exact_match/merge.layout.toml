include = "signoff/merge.limits.toml"
name = "merge-exact_match-layout"
design = "eco/exact_match/designs/merge.json"

# The revision's layout, built by make eco-exact_match-merge from the base's
# routed database. The bench-only configuration beside it is the one CI runs.
[files]
synth = "build/flow/merge/results/asap7/merge/exact_match/1_2_yosys.v"
odb = "build/flow/merge/results/asap7/merge/exact_match/6_final.odb"
gds = "build/flow/merge/results/asap7/merge/exact_match/6_final.gds"

# The ECO copies the changed cones in and sweeps the old ones, so logic,
# netlist and placement differ from the start by design.
[frozen]
start = "build/flow/merge/results/asap7/merge/eco/6_final.odb"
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
name = ["ref_*", "evt_*", "scan_in*", "scan_en"]
modes = ["func", "shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/merge/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merge/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# simulated in the bench, outside this partition
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# simulated in the bench, outside this partition
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# The reference record's bits [255:200] are reserved and written as zero
# (specification, table Record fields). merge passes the quote and key on and
# never reads them.
[[allow]]
what = "unread_input"
names = ["ref_tdata[200]", "ref_tdata[201]", "ref_tdata[202]", "ref_tdata[203]", "ref_tdata[204]", "ref_tdata[205]", "ref_tdata[206]", "ref_tdata[207]", "ref_tdata[208]", "ref_tdata[209]", "ref_tdata[210]", "ref_tdata[211]", "ref_tdata[212]", "ref_tdata[213]", "ref_tdata[214]", "ref_tdata[215]", "ref_tdata[216]", "ref_tdata[217]", "ref_tdata[218]", "ref_tdata[219]", "ref_tdata[220]", "ref_tdata[221]", "ref_tdata[222]", "ref_tdata[223]", "ref_tdata[224]", "ref_tdata[225]", "ref_tdata[226]", "ref_tdata[227]", "ref_tdata[228]", "ref_tdata[229]", "ref_tdata[230]", "ref_tdata[231]", "ref_tdata[232]", "ref_tdata[233]", "ref_tdata[234]", "ref_tdata[235]", "ref_tdata[236]", "ref_tdata[237]", "ref_tdata[238]", "ref_tdata[239]", "ref_tdata[240]", "ref_tdata[241]", "ref_tdata[242]", "ref_tdata[243]", "ref_tdata[244]", "ref_tdata[245]", "ref_tdata[246]", "ref_tdata[247]", "ref_tdata[248]", "ref_tdata[249]", "ref_tdata[250]", "ref_tdata[251]", "ref_tdata[252]", "ref_tdata[253]", "ref_tdata[254]", "ref_tdata[255]"]
reason = "reserved bits of the reference record, written as zero by the feed and not read"
