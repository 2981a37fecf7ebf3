include = "signoff/engine.limits.toml"
name = "engine-crossed_quote"
design = "eco/crossed_quote/designs/engine.json"
patience = 4

# The bench runs on the patched tree, which make eco-NAME-src writes. The
# revision has no layout yet, so [files] and [frozen] are left out.

[[mode]]
name = "func"
sdc = ["constraints/engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "merge"
lef = "build/views/merge/merge.lef"
gds = "build/views/merge/merge.gds"
lib = { slow = "build/views/merge/merge_slow.lib", fast = "build/views/merge/merge_fast.lib", typical = "build/views/merge/merge_typical.lib" }

[[macro]]
name = "bank"
lef = "build/views/bank/bank.lef"
gds = "build/views/bank/bank.gds"
lib = { slow = "build/views/bank/bank_slow.lib", fast = "build/views/bank/bank_fast.lib", typical = "build/views/bank/bank_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis; test_mode only bypasses the reset synchronizers"
