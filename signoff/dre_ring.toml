include = "signoff/dre_ring.limits.toml"
design = "designs/dre_ring.json"

# work names another flow folder (-D work=...) for a trial run of the flow
[vars]
work = "build/flow/dre_ring"

[files]
synth = "$work/results/asap7/dre_ring/base/1_2_yosys.v"
odb = "$work/results/asap7/dre_ring/base/6_final.odb"
gds = "$work/results/asap7/dre_ring/base/6_final.gds"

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

# The top feeds the partition's M6 supply pins from its own M7 straps, VSS and VDD
# 0.64 um apart every 10.8 um, through vias at every crossing. The points are those
# crossings as they fall on u_ring, at x = 247.104 um in the top's floorplan.
# The lists below are written by scripts/power_sources.py --width 62.316 --height 194.4 --origin-x 247.104.
[power]
sources.VDD = [
  ["M6", 7.336, 1.437], ["M6", 18.136, 1.437], ["M6", 28.936, 1.437], ["M6", 39.736, 1.437], ["M6", 50.536, 1.437], ["M6", 61.336, 1.437],
  ["M6", 7.336, 6.837], ["M6", 18.136, 6.837], ["M6", 28.936, 6.837], ["M6", 39.736, 6.837], ["M6", 50.536, 6.837], ["M6", 61.336, 6.837],
  ["M6", 7.336, 12.237], ["M6", 18.136, 12.237], ["M6", 28.936, 12.237], ["M6", 39.736, 12.237], ["M6", 50.536, 12.237], ["M6", 61.336, 12.237],
  ["M6", 7.336, 17.637], ["M6", 18.136, 17.637], ["M6", 28.936, 17.637], ["M6", 39.736, 17.637], ["M6", 50.536, 17.637], ["M6", 61.336, 17.637],
  ["M6", 7.336, 23.037], ["M6", 18.136, 23.037], ["M6", 28.936, 23.037], ["M6", 39.736, 23.037], ["M6", 50.536, 23.037], ["M6", 61.336, 23.037],
  ["M6", 7.336, 28.437], ["M6", 18.136, 28.437], ["M6", 28.936, 28.437], ["M6", 39.736, 28.437], ["M6", 50.536, 28.437], ["M6", 61.336, 28.437],
  ["M6", 7.336, 33.837], ["M6", 18.136, 33.837], ["M6", 28.936, 33.837], ["M6", 39.736, 33.837], ["M6", 50.536, 33.837], ["M6", 61.336, 33.837],
  ["M6", 7.336, 39.237], ["M6", 18.136, 39.237], ["M6", 28.936, 39.237], ["M6", 39.736, 39.237], ["M6", 50.536, 39.237], ["M6", 61.336, 39.237],
  ["M6", 7.336, 44.637], ["M6", 18.136, 44.637], ["M6", 28.936, 44.637], ["M6", 39.736, 44.637], ["M6", 50.536, 44.637], ["M6", 61.336, 44.637],
  ["M6", 7.336, 50.037], ["M6", 18.136, 50.037], ["M6", 28.936, 50.037], ["M6", 39.736, 50.037], ["M6", 50.536, 50.037], ["M6", 61.336, 50.037],
  ["M6", 7.336, 55.437], ["M6", 18.136, 55.437], ["M6", 28.936, 55.437], ["M6", 39.736, 55.437], ["M6", 50.536, 55.437], ["M6", 61.336, 55.437],
  ["M6", 7.336, 60.837], ["M6", 18.136, 60.837], ["M6", 28.936, 60.837], ["M6", 39.736, 60.837], ["M6", 50.536, 60.837], ["M6", 61.336, 60.837],
  ["M6", 7.336, 66.237], ["M6", 18.136, 66.237], ["M6", 28.936, 66.237], ["M6", 39.736, 66.237], ["M6", 50.536, 66.237], ["M6", 61.336, 66.237],
  ["M6", 7.336, 71.637], ["M6", 18.136, 71.637], ["M6", 28.936, 71.637], ["M6", 39.736, 71.637], ["M6", 50.536, 71.637], ["M6", 61.336, 71.637],
  ["M6", 7.336, 77.037], ["M6", 18.136, 77.037], ["M6", 28.936, 77.037], ["M6", 39.736, 77.037], ["M6", 50.536, 77.037], ["M6", 61.336, 77.037],
  ["M6", 7.336, 82.437], ["M6", 18.136, 82.437], ["M6", 28.936, 82.437], ["M6", 39.736, 82.437], ["M6", 50.536, 82.437], ["M6", 61.336, 82.437],
  ["M6", 7.336, 87.837], ["M6", 18.136, 87.837], ["M6", 28.936, 87.837], ["M6", 39.736, 87.837], ["M6", 50.536, 87.837], ["M6", 61.336, 87.837],
  ["M6", 7.336, 93.237], ["M6", 18.136, 93.237], ["M6", 28.936, 93.237], ["M6", 39.736, 93.237], ["M6", 50.536, 93.237], ["M6", 61.336, 93.237],
  ["M6", 7.336, 98.637], ["M6", 18.136, 98.637], ["M6", 28.936, 98.637], ["M6", 39.736, 98.637], ["M6", 50.536, 98.637], ["M6", 61.336, 98.637],
  ["M6", 7.336, 104.037], ["M6", 18.136, 104.037], ["M6", 28.936, 104.037], ["M6", 39.736, 104.037], ["M6", 50.536, 104.037], ["M6", 61.336, 104.037],
  ["M6", 7.336, 109.437], ["M6", 18.136, 109.437], ["M6", 28.936, 109.437], ["M6", 39.736, 109.437], ["M6", 50.536, 109.437], ["M6", 61.336, 109.437],
  ["M6", 7.336, 114.837], ["M6", 18.136, 114.837], ["M6", 28.936, 114.837], ["M6", 39.736, 114.837], ["M6", 50.536, 114.837], ["M6", 61.336, 114.837],
  ["M6", 7.336, 120.237], ["M6", 18.136, 120.237], ["M6", 28.936, 120.237], ["M6", 39.736, 120.237], ["M6", 50.536, 120.237], ["M6", 61.336, 120.237],
  ["M6", 7.336, 125.637], ["M6", 18.136, 125.637], ["M6", 28.936, 125.637], ["M6", 39.736, 125.637], ["M6", 50.536, 125.637], ["M6", 61.336, 125.637],
  ["M6", 7.336, 131.037], ["M6", 18.136, 131.037], ["M6", 28.936, 131.037], ["M6", 39.736, 131.037], ["M6", 50.536, 131.037], ["M6", 61.336, 131.037],
  ["M6", 7.336, 136.437], ["M6", 18.136, 136.437], ["M6", 28.936, 136.437], ["M6", 39.736, 136.437], ["M6", 50.536, 136.437], ["M6", 61.336, 136.437],
  ["M6", 7.336, 141.837], ["M6", 18.136, 141.837], ["M6", 28.936, 141.837], ["M6", 39.736, 141.837], ["M6", 50.536, 141.837], ["M6", 61.336, 141.837],
  ["M6", 7.336, 147.237], ["M6", 18.136, 147.237], ["M6", 28.936, 147.237], ["M6", 39.736, 147.237], ["M6", 50.536, 147.237], ["M6", 61.336, 147.237],
  ["M6", 7.336, 152.637], ["M6", 18.136, 152.637], ["M6", 28.936, 152.637], ["M6", 39.736, 152.637], ["M6", 50.536, 152.637], ["M6", 61.336, 152.637],
  ["M6", 7.336, 158.037], ["M6", 18.136, 158.037], ["M6", 28.936, 158.037], ["M6", 39.736, 158.037], ["M6", 50.536, 158.037], ["M6", 61.336, 158.037],
  ["M6", 7.336, 163.437], ["M6", 18.136, 163.437], ["M6", 28.936, 163.437], ["M6", 39.736, 163.437], ["M6", 50.536, 163.437], ["M6", 61.336, 163.437],
  ["M6", 7.336, 168.837], ["M6", 18.136, 168.837], ["M6", 28.936, 168.837], ["M6", 39.736, 168.837], ["M6", 50.536, 168.837], ["M6", 61.336, 168.837],
  ["M6", 7.336, 174.237], ["M6", 18.136, 174.237], ["M6", 28.936, 174.237], ["M6", 39.736, 174.237], ["M6", 50.536, 174.237], ["M6", 61.336, 174.237],
  ["M6", 7.336, 179.637], ["M6", 18.136, 179.637], ["M6", 28.936, 179.637], ["M6", 39.736, 179.637], ["M6", 50.536, 179.637], ["M6", 61.336, 179.637],
  ["M6", 7.336, 185.037], ["M6", 18.136, 185.037], ["M6", 28.936, 185.037], ["M6", 39.736, 185.037], ["M6", 50.536, 185.037], ["M6", 61.336, 185.037],
  ["M6", 7.336, 190.437], ["M6", 18.136, 190.437], ["M6", 28.936, 190.437], ["M6", 39.736, 190.437], ["M6", 50.536, 190.437], ["M6", 61.336, 190.437],
]
sources.VSS = [
  ["M6", 6.696, 1.053], ["M6", 17.496, 1.053], ["M6", 28.296, 1.053], ["M6", 39.096, 1.053], ["M6", 49.896, 1.053], ["M6", 60.696, 1.053],
  ["M6", 6.696, 6.453], ["M6", 17.496, 6.453], ["M6", 28.296, 6.453], ["M6", 39.096, 6.453], ["M6", 49.896, 6.453], ["M6", 60.696, 6.453],
  ["M6", 6.696, 11.853], ["M6", 17.496, 11.853], ["M6", 28.296, 11.853], ["M6", 39.096, 11.853], ["M6", 49.896, 11.853], ["M6", 60.696, 11.853],
  ["M6", 6.696, 17.253], ["M6", 17.496, 17.253], ["M6", 28.296, 17.253], ["M6", 39.096, 17.253], ["M6", 49.896, 17.253], ["M6", 60.696, 17.253],
  ["M6", 6.696, 22.653], ["M6", 17.496, 22.653], ["M6", 28.296, 22.653], ["M6", 39.096, 22.653], ["M6", 49.896, 22.653], ["M6", 60.696, 22.653],
  ["M6", 6.696, 28.053], ["M6", 17.496, 28.053], ["M6", 28.296, 28.053], ["M6", 39.096, 28.053], ["M6", 49.896, 28.053], ["M6", 60.696, 28.053],
  ["M6", 6.696, 33.453], ["M6", 17.496, 33.453], ["M6", 28.296, 33.453], ["M6", 39.096, 33.453], ["M6", 49.896, 33.453], ["M6", 60.696, 33.453],
  ["M6", 6.696, 38.853], ["M6", 17.496, 38.853], ["M6", 28.296, 38.853], ["M6", 39.096, 38.853], ["M6", 49.896, 38.853], ["M6", 60.696, 38.853],
  ["M6", 6.696, 44.253], ["M6", 17.496, 44.253], ["M6", 28.296, 44.253], ["M6", 39.096, 44.253], ["M6", 49.896, 44.253], ["M6", 60.696, 44.253],
  ["M6", 6.696, 49.653], ["M6", 17.496, 49.653], ["M6", 28.296, 49.653], ["M6", 39.096, 49.653], ["M6", 49.896, 49.653], ["M6", 60.696, 49.653],
  ["M6", 6.696, 55.053], ["M6", 17.496, 55.053], ["M6", 28.296, 55.053], ["M6", 39.096, 55.053], ["M6", 49.896, 55.053], ["M6", 60.696, 55.053],
  ["M6", 6.696, 60.453], ["M6", 17.496, 60.453], ["M6", 28.296, 60.453], ["M6", 39.096, 60.453], ["M6", 49.896, 60.453], ["M6", 60.696, 60.453],
  ["M6", 6.696, 65.853], ["M6", 17.496, 65.853], ["M6", 28.296, 65.853], ["M6", 39.096, 65.853], ["M6", 49.896, 65.853], ["M6", 60.696, 65.853],
  ["M6", 6.696, 71.253], ["M6", 17.496, 71.253], ["M6", 28.296, 71.253], ["M6", 39.096, 71.253], ["M6", 49.896, 71.253], ["M6", 60.696, 71.253],
  ["M6", 6.696, 76.653], ["M6", 17.496, 76.653], ["M6", 28.296, 76.653], ["M6", 39.096, 76.653], ["M6", 49.896, 76.653], ["M6", 60.696, 76.653],
  ["M6", 6.696, 82.053], ["M6", 17.496, 82.053], ["M6", 28.296, 82.053], ["M6", 39.096, 82.053], ["M6", 49.896, 82.053], ["M6", 60.696, 82.053],
  ["M6", 6.696, 87.453], ["M6", 17.496, 87.453], ["M6", 28.296, 87.453], ["M6", 39.096, 87.453], ["M6", 49.896, 87.453], ["M6", 60.696, 87.453],
  ["M6", 6.696, 92.853], ["M6", 17.496, 92.853], ["M6", 28.296, 92.853], ["M6", 39.096, 92.853], ["M6", 49.896, 92.853], ["M6", 60.696, 92.853],
  ["M6", 6.696, 98.253], ["M6", 17.496, 98.253], ["M6", 28.296, 98.253], ["M6", 39.096, 98.253], ["M6", 49.896, 98.253], ["M6", 60.696, 98.253],
  ["M6", 6.696, 103.653], ["M6", 17.496, 103.653], ["M6", 28.296, 103.653], ["M6", 39.096, 103.653], ["M6", 49.896, 103.653], ["M6", 60.696, 103.653],
  ["M6", 6.696, 109.053], ["M6", 17.496, 109.053], ["M6", 28.296, 109.053], ["M6", 39.096, 109.053], ["M6", 49.896, 109.053], ["M6", 60.696, 109.053],
  ["M6", 6.696, 114.453], ["M6", 17.496, 114.453], ["M6", 28.296, 114.453], ["M6", 39.096, 114.453], ["M6", 49.896, 114.453], ["M6", 60.696, 114.453],
  ["M6", 6.696, 119.853], ["M6", 17.496, 119.853], ["M6", 28.296, 119.853], ["M6", 39.096, 119.853], ["M6", 49.896, 119.853], ["M6", 60.696, 119.853],
  ["M6", 6.696, 125.253], ["M6", 17.496, 125.253], ["M6", 28.296, 125.253], ["M6", 39.096, 125.253], ["M6", 49.896, 125.253], ["M6", 60.696, 125.253],
  ["M6", 6.696, 130.653], ["M6", 17.496, 130.653], ["M6", 28.296, 130.653], ["M6", 39.096, 130.653], ["M6", 49.896, 130.653], ["M6", 60.696, 130.653],
  ["M6", 6.696, 136.053], ["M6", 17.496, 136.053], ["M6", 28.296, 136.053], ["M6", 39.096, 136.053], ["M6", 49.896, 136.053], ["M6", 60.696, 136.053],
  ["M6", 6.696, 141.453], ["M6", 17.496, 141.453], ["M6", 28.296, 141.453], ["M6", 39.096, 141.453], ["M6", 49.896, 141.453], ["M6", 60.696, 141.453],
  ["M6", 6.696, 146.853], ["M6", 17.496, 146.853], ["M6", 28.296, 146.853], ["M6", 39.096, 146.853], ["M6", 49.896, 146.853], ["M6", 60.696, 146.853],
  ["M6", 6.696, 152.253], ["M6", 17.496, 152.253], ["M6", 28.296, 152.253], ["M6", 39.096, 152.253], ["M6", 49.896, 152.253], ["M6", 60.696, 152.253],
  ["M6", 6.696, 157.653], ["M6", 17.496, 157.653], ["M6", 28.296, 157.653], ["M6", 39.096, 157.653], ["M6", 49.896, 157.653], ["M6", 60.696, 157.653],
  ["M6", 6.696, 163.053], ["M6", 17.496, 163.053], ["M6", 28.296, 163.053], ["M6", 39.096, 163.053], ["M6", 49.896, 163.053], ["M6", 60.696, 163.053],
  ["M6", 6.696, 168.453], ["M6", 17.496, 168.453], ["M6", 28.296, 168.453], ["M6", 39.096, 168.453], ["M6", 49.896, 168.453], ["M6", 60.696, 168.453],
  ["M6", 6.696, 173.853], ["M6", 17.496, 173.853], ["M6", 28.296, 173.853], ["M6", 39.096, 173.853], ["M6", 49.896, 173.853], ["M6", 60.696, 173.853],
  ["M6", 6.696, 179.253], ["M6", 17.496, 179.253], ["M6", 28.296, 179.253], ["M6", 39.096, 179.253], ["M6", 49.896, 179.253], ["M6", 60.696, 179.253],
  ["M6", 6.696, 184.653], ["M6", 17.496, 184.653], ["M6", 28.296, 184.653], ["M6", 39.096, 184.653], ["M6", 49.896, 184.653], ["M6", 60.696, 184.653],
  ["M6", 6.696, 190.053], ["M6", 17.496, 190.053], ["M6", 28.296, 190.053], ["M6", 39.096, 190.053], ["M6", 49.896, 190.053], ["M6", 60.696, 190.053],
]

[[mode]]
name = "func"
sdc = ["constraints/dre_ring.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dre_ring.sdc"]

# ring contexts
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/models/fakeregfile_64x64.sv"]

# staging queue
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; scan_en is 0 in functional mode"

# in the rest of the design, which the top's bench simulates around the ring partition
[[macro]]
name = "fakeram_32x46"
model = ["macros/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/models/fakeram7_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the configuration registers are 32-bit words, so the byte offset within a word is never decoded"
