include = "signoff/manta_dre.limits.toml"
design = "design.json"
patience = 3

# the 3% drop limit is shared out, 1.5% to each partition and 1.5% to the top
[limits]
ir_drop_pct = 1.5

[vars]
views = "build/flow/manta_dre/views"

[files]
synth = "build/flow/manta_dre/results/asap7/manta_dre/base/1_2_yosys.v"
odb = "build/flow/manta_dre/results/asap7/manta_dre/base/6_final.odb"
gds = "build/flow/manta_dre/results/asap7/manta_dre/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/manta_dre.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/manta_dre.sdc"]

# The link, descriptor and APB budgets of the functional mode are locked. In scan shift the
# same SDC keeps them against the 10 ns clock.
[[timing.port]]
name = ["lnk_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["dsc_*"]
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan chains, 40% of their clock's period, the rest for the wire to the farthest bank
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# static in each mode
[[timing.port]]
name = ["scan_en", "test_mode"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "dre_bank"
lef = "$views/dre_bank.lef"
gds = "build/flow/dre_bank/results/asap7/dre_bank/base/6_final.gds"
lib = { slow = "$views/dre_bank_slow.lib", typical = "$views/dre_bank_typical.lib", fast = "$views/dre_bank_fast.lib" }

[[macro]]
name = "dre_ring"
lef = "$views/dre_ring.lef"
gds = "build/flow/dre_ring/results/asap7/dre_ring/base/6_final.gds"
lib = { slow = "$views/dre_ring_slow.lib", typical = "$views/dre_ring_typical.lib", fast = "$views/dre_ring_fast.lib" }

# inside the banks
[[macro]]
name = "fakeram_32x46"
model = ["macros/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/models/fakeram7_128x64.sv"]

# inside the ring partition
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are swapped in and stitched by the flow after synthesis, and the partitions' chains are joined to their pins there; scan_en is 0 in functional mode"

# resets in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_rst_sync.first_stage*"]
modes = ["func"]
reason = "rst_n is asynchronous and is synchronized by dre_sync before it resets the clk domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the raw pin also clears the link and descriptor port valid and ready flops from the first edge after it falls, as the interface requires; their release can be metastable but is masked, because the synchronized reset holds them for two more edges"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "apb_presetn is asynchronous and is synchronized by dre_sync before it resets the apb_pclk domain"

# resets in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode takes the synchronizers out of both reset paths, so that the resets are controlled from the pins in test"

# each reset into the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.clk_reset_level*"]
reason = "the clk reset, held until the apb_pclk side echoes it, crosses to apb_pclk through dre_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.clk_reset_echo*"]
reason = "the echo of the clk reset returns to clk through dre_sync and releases the held level"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.apb_rst_n*"]
reason = "the apb_pclk reset crosses to clk through dre_sync; its copy holds the clk side of the handshake and, with the clk reset, is the generation's clear condition"

# register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle*"]
gated_by = ["u_reset.clk_reset_level*", "u_reset.u_apb_reset_to_clk.sync_out*"]
reason = "the request toggle crosses to clk through dre_sync, which is cleared while either reset holds the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge_toggle*"]
gated_by = ["u_reset.apb_rst_n*", "u_reset.u_clk_reset_to_apb.sync_out*"]
reason = "the acknowledge toggle crosses to apb_pclk through dre_sync, which is cleared while either reset holds the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address*", "u_apb.request_wdata*", "u_apb.request_write*"]
reason = "address, write data and direction are held in the apb_pclk domain from the request toggle on, and the clk side takes them only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_rdata*", "u_registers.response_error*"]
reason = "read data and error are held in the clk domain from the acknowledge toggle on, and the apb_pclk side takes them only after the synchronized toggle"
