include = "signoff/dre_bank.limits.toml"
design = "designs/dre_bank.json"

[files]
synth = "build/flow/dre_bank/results/asap7/dre_bank/base/1_2_yosys.v"
odb = "build/flow/dre_bank/results/asap7/dre_bank/base/6_final.odb"
gds = "build/flow/dre_bank/results/asap7/dre_bank/base/6_final.gds"

# One hop through the top: a port register inside the partition on each side, and a
# flip-flop of the top between them.
[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
input_ns = [0.02, 0.78]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/dre_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dre_bank.sdc"]

# tag and state, one per way
[[macro]]
name = "fakeram_32x46"
model = ["macros/models/fakeram_32x46.sv"]

# data, one per way
[[macro]]
name = "fakeram7_64x256"
model = ["macros/models/fakeram7_64x256.sv"]

# SEC-DED check bits
[[macro]]
name = "fakeram7_128x64"
model = ["macros/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; scan_en is 0 in functional mode"

# in the rest of the design, which the top's bench simulates around the bank
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/models/fakeregfile_128x64.sv"]
