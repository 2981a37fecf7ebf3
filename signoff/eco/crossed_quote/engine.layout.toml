include = "signoff/engine.limits.toml"
name = "engine-crossed_quote-layout"
design = "eco/crossed_quote/designs/engine.json"
patience = 4

# The revision's layout, built by make eco-crossed_quote-engine from the base's
# routed database. The bench-only configuration beside it is the one CI runs.
[files]
synth = "build/flow/engine/results/asap7/engine/crossed_quote/1_2_yosys.v"
odb = "build/flow/engine/results/asap7/engine/crossed_quote/6_final.odb"
gds = "build/flow/engine/results/asap7/engine/crossed_quote/6_final.gds"

# The ECO copies the changed cones in and sweeps the old ones, so logic,
# netlist and placement differ from the start by design.
[frozen]
start = "build/flow/engine/results/asap7/engine/checked/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_register_file.crossed_en*", "u_egress_output.output_crossed*"]
reason = "the revision adds the CROSSED_EN and egress_tuser[3] flip-flops, which join the clock tree"

[[goal]]
figure = "cells_moved"
max = 200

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

# The egress flags' bits [7:4] are spare and drive 0 (specification, table
# Egress flags); crossed_quote drives bit 3.
[[allow]]
what = "constant_output"
names = ["egress_tuser[4]", "egress_tuser[5]", "egress_tuser[6]", "egress_tuser[7]"]
reason = "spare egress flags, zero in this revision"

# register port and resets (specification, sections Clocks and Resets)
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.u_sync.stage1"]
reason = "asynchronous core reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.u_sync.stage1"]
reason = "asynchronous register-port reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.acknowledge"]
reason = "four-phase handshake: the request and the acknowledge each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_addr", "u_register_port.access_write", "u_register_port.access_wdata"]
reason = "address and write data are held from the request's rise until the acknowledge has fallen, and are taken in clk_core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.core_rdata"]
to = ["u_register_port.reg_rdata"]
reason = "read data is held while the acknowledge is high, and is taken in clk_reg only behind the synchronized acknowledge"
