include = ["signoff/rbc.limits.toml", "signoff/rbc.power.toml", "signoff/rbc.crossings.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rbc_capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement; their data inputs select on scan_en, which the RTL's registers do not have"

[[extra_bench]]
top = "rbc_test_tb"
files = ["build/eco/src/tb/rbc_ref.sv", "build/eco/src/tb/rbc_test_tb.sv"]
plusargs = ["+test=capture", "+test=shift", "+test=shift_log"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "rbc_tb"
files = ["build/eco/src/tb/rbc_ref.sv", "build/eco/src/tb/rbc_scoreboard.sv", "build/eco/src/tb/rbc_tb.sv"]
plusargs = ["+test=reissue_count"]
timescale = "1ns/1ps"

# the fix is made in metal on the masks of release 1.1
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "release 1.1.1 changes wires and vias only, on the base layers of release 1.1"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 17 nets that the edits touch, 6 of them new
[[goal]]
figure = "nets_rerouted"
max = 17
