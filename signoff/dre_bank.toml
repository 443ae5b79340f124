include = "signoff/dre_bank.limits.toml"
design = "designs/dre_bank.json"

# work names another flow folder (-D work=...) for a trial run of the flow
[vars]
work = "build/flow/dre_bank"

[files]
synth = "$work/results/asap7/dre_bank/base/1_2_yosys.v"
odb = "$work/results/asap7/dre_bank/base/6_final.odb"
gds = "$work/results/asap7/dre_bank/base/6_final.gds"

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
# crossings as they fall on u_bank0, at x = 10.368 um in the top's floorplan.
# The lists below are written by scripts/power_sources.py --width 109.998 --height 194.4 --origin-x 10.368.
[power]
sources.VDD = [
  ["M6", 6.472, 1.437], ["M6", 17.272, 1.437], ["M6", 28.072, 1.437], ["M6", 38.872, 1.437], ["M6", 49.672, 1.437], ["M6", 60.472, 1.437], ["M6", 71.272, 1.437], ["M6", 82.072, 1.437], ["M6", 92.872, 1.437], ["M6", 103.672, 1.437],
  ["M6", 6.472, 6.837], ["M6", 17.272, 6.837], ["M6", 28.072, 6.837], ["M6", 38.872, 6.837], ["M6", 49.672, 6.837], ["M6", 60.472, 6.837], ["M6", 71.272, 6.837], ["M6", 82.072, 6.837], ["M6", 92.872, 6.837], ["M6", 103.672, 6.837],
  ["M6", 6.472, 12.237], ["M6", 17.272, 12.237], ["M6", 28.072, 12.237], ["M6", 38.872, 12.237], ["M6", 49.672, 12.237], ["M6", 60.472, 12.237], ["M6", 71.272, 12.237], ["M6", 82.072, 12.237], ["M6", 92.872, 12.237], ["M6", 103.672, 12.237],
  ["M6", 6.472, 17.637], ["M6", 17.272, 17.637], ["M6", 28.072, 17.637], ["M6", 38.872, 17.637], ["M6", 49.672, 17.637], ["M6", 60.472, 17.637], ["M6", 71.272, 17.637], ["M6", 82.072, 17.637], ["M6", 92.872, 17.637], ["M6", 103.672, 17.637],
  ["M6", 6.472, 23.037], ["M6", 17.272, 23.037], ["M6", 28.072, 23.037], ["M6", 38.872, 23.037], ["M6", 49.672, 23.037], ["M6", 60.472, 23.037], ["M6", 71.272, 23.037], ["M6", 82.072, 23.037], ["M6", 92.872, 23.037], ["M6", 103.672, 23.037],
  ["M6", 6.472, 28.437], ["M6", 17.272, 28.437], ["M6", 28.072, 28.437], ["M6", 38.872, 28.437], ["M6", 49.672, 28.437], ["M6", 60.472, 28.437], ["M6", 71.272, 28.437], ["M6", 82.072, 28.437], ["M6", 92.872, 28.437], ["M6", 103.672, 28.437],
  ["M6", 6.472, 33.837], ["M6", 17.272, 33.837], ["M6", 28.072, 33.837], ["M6", 38.872, 33.837], ["M6", 49.672, 33.837], ["M6", 60.472, 33.837], ["M6", 71.272, 33.837], ["M6", 82.072, 33.837], ["M6", 92.872, 33.837], ["M6", 103.672, 33.837],
  ["M6", 6.472, 39.237], ["M6", 17.272, 39.237], ["M6", 28.072, 39.237], ["M6", 38.872, 39.237], ["M6", 49.672, 39.237], ["M6", 60.472, 39.237], ["M6", 71.272, 39.237], ["M6", 82.072, 39.237], ["M6", 92.872, 39.237], ["M6", 103.672, 39.237],
  ["M6", 6.472, 44.637], ["M6", 17.272, 44.637], ["M6", 28.072, 44.637], ["M6", 38.872, 44.637], ["M6", 49.672, 44.637], ["M6", 60.472, 44.637], ["M6", 71.272, 44.637], ["M6", 82.072, 44.637], ["M6", 92.872, 44.637], ["M6", 103.672, 44.637],
  ["M6", 6.472, 50.037], ["M6", 17.272, 50.037], ["M6", 28.072, 50.037], ["M6", 38.872, 50.037], ["M6", 49.672, 50.037], ["M6", 60.472, 50.037], ["M6", 71.272, 50.037], ["M6", 82.072, 50.037], ["M6", 92.872, 50.037], ["M6", 103.672, 50.037],
  ["M6", 6.472, 55.437], ["M6", 17.272, 55.437], ["M6", 28.072, 55.437], ["M6", 38.872, 55.437], ["M6", 49.672, 55.437], ["M6", 60.472, 55.437], ["M6", 71.272, 55.437], ["M6", 82.072, 55.437], ["M6", 92.872, 55.437], ["M6", 103.672, 55.437],
  ["M6", 6.472, 60.837], ["M6", 17.272, 60.837], ["M6", 28.072, 60.837], ["M6", 38.872, 60.837], ["M6", 49.672, 60.837], ["M6", 60.472, 60.837], ["M6", 71.272, 60.837], ["M6", 82.072, 60.837], ["M6", 92.872, 60.837], ["M6", 103.672, 60.837],
  ["M6", 6.472, 66.237], ["M6", 17.272, 66.237], ["M6", 28.072, 66.237], ["M6", 38.872, 66.237], ["M6", 49.672, 66.237], ["M6", 60.472, 66.237], ["M6", 71.272, 66.237], ["M6", 82.072, 66.237], ["M6", 92.872, 66.237], ["M6", 103.672, 66.237],
  ["M6", 6.472, 71.637], ["M6", 17.272, 71.637], ["M6", 28.072, 71.637], ["M6", 38.872, 71.637], ["M6", 49.672, 71.637], ["M6", 60.472, 71.637], ["M6", 71.272, 71.637], ["M6", 82.072, 71.637], ["M6", 92.872, 71.637], ["M6", 103.672, 71.637],
  ["M6", 6.472, 77.037], ["M6", 17.272, 77.037], ["M6", 28.072, 77.037], ["M6", 38.872, 77.037], ["M6", 49.672, 77.037], ["M6", 60.472, 77.037], ["M6", 71.272, 77.037], ["M6", 82.072, 77.037], ["M6", 92.872, 77.037], ["M6", 103.672, 77.037],
  ["M6", 6.472, 82.437], ["M6", 17.272, 82.437], ["M6", 28.072, 82.437], ["M6", 38.872, 82.437], ["M6", 49.672, 82.437], ["M6", 60.472, 82.437], ["M6", 71.272, 82.437], ["M6", 82.072, 82.437], ["M6", 92.872, 82.437], ["M6", 103.672, 82.437],
  ["M6", 6.472, 87.837], ["M6", 17.272, 87.837], ["M6", 28.072, 87.837], ["M6", 38.872, 87.837], ["M6", 49.672, 87.837], ["M6", 60.472, 87.837], ["M6", 71.272, 87.837], ["M6", 82.072, 87.837], ["M6", 92.872, 87.837], ["M6", 103.672, 87.837],
  ["M6", 6.472, 93.237], ["M6", 17.272, 93.237], ["M6", 28.072, 93.237], ["M6", 38.872, 93.237], ["M6", 49.672, 93.237], ["M6", 60.472, 93.237], ["M6", 71.272, 93.237], ["M6", 82.072, 93.237], ["M6", 92.872, 93.237], ["M6", 103.672, 93.237],
  ["M6", 6.472, 98.637], ["M6", 17.272, 98.637], ["M6", 28.072, 98.637], ["M6", 38.872, 98.637], ["M6", 49.672, 98.637], ["M6", 60.472, 98.637], ["M6", 71.272, 98.637], ["M6", 82.072, 98.637], ["M6", 92.872, 98.637], ["M6", 103.672, 98.637],
  ["M6", 6.472, 104.037], ["M6", 17.272, 104.037], ["M6", 28.072, 104.037], ["M6", 38.872, 104.037], ["M6", 49.672, 104.037], ["M6", 60.472, 104.037], ["M6", 71.272, 104.037], ["M6", 82.072, 104.037], ["M6", 92.872, 104.037], ["M6", 103.672, 104.037],
  ["M6", 6.472, 109.437], ["M6", 17.272, 109.437], ["M6", 28.072, 109.437], ["M6", 38.872, 109.437], ["M6", 49.672, 109.437], ["M6", 60.472, 109.437], ["M6", 71.272, 109.437], ["M6", 82.072, 109.437], ["M6", 92.872, 109.437], ["M6", 103.672, 109.437],
  ["M6", 6.472, 114.837], ["M6", 17.272, 114.837], ["M6", 28.072, 114.837], ["M6", 38.872, 114.837], ["M6", 49.672, 114.837], ["M6", 60.472, 114.837], ["M6", 71.272, 114.837], ["M6", 82.072, 114.837], ["M6", 92.872, 114.837], ["M6", 103.672, 114.837],
  ["M6", 6.472, 120.237], ["M6", 17.272, 120.237], ["M6", 28.072, 120.237], ["M6", 38.872, 120.237], ["M6", 49.672, 120.237], ["M6", 60.472, 120.237], ["M6", 71.272, 120.237], ["M6", 82.072, 120.237], ["M6", 92.872, 120.237], ["M6", 103.672, 120.237],
  ["M6", 6.472, 125.637], ["M6", 17.272, 125.637], ["M6", 28.072, 125.637], ["M6", 38.872, 125.637], ["M6", 49.672, 125.637], ["M6", 60.472, 125.637], ["M6", 71.272, 125.637], ["M6", 82.072, 125.637], ["M6", 92.872, 125.637], ["M6", 103.672, 125.637],
  ["M6", 6.472, 131.037], ["M6", 17.272, 131.037], ["M6", 28.072, 131.037], ["M6", 38.872, 131.037], ["M6", 49.672, 131.037], ["M6", 60.472, 131.037], ["M6", 71.272, 131.037], ["M6", 82.072, 131.037], ["M6", 92.872, 131.037], ["M6", 103.672, 131.037],
  ["M6", 6.472, 136.437], ["M6", 17.272, 136.437], ["M6", 28.072, 136.437], ["M6", 38.872, 136.437], ["M6", 49.672, 136.437], ["M6", 60.472, 136.437], ["M6", 71.272, 136.437], ["M6", 82.072, 136.437], ["M6", 92.872, 136.437], ["M6", 103.672, 136.437],
  ["M6", 6.472, 141.837], ["M6", 17.272, 141.837], ["M6", 28.072, 141.837], ["M6", 38.872, 141.837], ["M6", 49.672, 141.837], ["M6", 60.472, 141.837], ["M6", 71.272, 141.837], ["M6", 82.072, 141.837], ["M6", 92.872, 141.837], ["M6", 103.672, 141.837],
  ["M6", 6.472, 147.237], ["M6", 17.272, 147.237], ["M6", 28.072, 147.237], ["M6", 38.872, 147.237], ["M6", 49.672, 147.237], ["M6", 60.472, 147.237], ["M6", 71.272, 147.237], ["M6", 82.072, 147.237], ["M6", 92.872, 147.237], ["M6", 103.672, 147.237],
  ["M6", 6.472, 152.637], ["M6", 17.272, 152.637], ["M6", 28.072, 152.637], ["M6", 38.872, 152.637], ["M6", 49.672, 152.637], ["M6", 60.472, 152.637], ["M6", 71.272, 152.637], ["M6", 82.072, 152.637], ["M6", 92.872, 152.637], ["M6", 103.672, 152.637],
  ["M6", 6.472, 158.037], ["M6", 17.272, 158.037], ["M6", 28.072, 158.037], ["M6", 38.872, 158.037], ["M6", 49.672, 158.037], ["M6", 60.472, 158.037], ["M6", 71.272, 158.037], ["M6", 82.072, 158.037], ["M6", 92.872, 158.037], ["M6", 103.672, 158.037],
  ["M6", 6.472, 163.437], ["M6", 17.272, 163.437], ["M6", 28.072, 163.437], ["M6", 38.872, 163.437], ["M6", 49.672, 163.437], ["M6", 60.472, 163.437], ["M6", 71.272, 163.437], ["M6", 82.072, 163.437], ["M6", 92.872, 163.437], ["M6", 103.672, 163.437],
  ["M6", 6.472, 168.837], ["M6", 17.272, 168.837], ["M6", 28.072, 168.837], ["M6", 38.872, 168.837], ["M6", 49.672, 168.837], ["M6", 60.472, 168.837], ["M6", 71.272, 168.837], ["M6", 82.072, 168.837], ["M6", 92.872, 168.837], ["M6", 103.672, 168.837],
  ["M6", 6.472, 174.237], ["M6", 17.272, 174.237], ["M6", 28.072, 174.237], ["M6", 38.872, 174.237], ["M6", 49.672, 174.237], ["M6", 60.472, 174.237], ["M6", 71.272, 174.237], ["M6", 82.072, 174.237], ["M6", 92.872, 174.237], ["M6", 103.672, 174.237],
  ["M6", 6.472, 179.637], ["M6", 17.272, 179.637], ["M6", 28.072, 179.637], ["M6", 38.872, 179.637], ["M6", 49.672, 179.637], ["M6", 60.472, 179.637], ["M6", 71.272, 179.637], ["M6", 82.072, 179.637], ["M6", 92.872, 179.637], ["M6", 103.672, 179.637],
  ["M6", 6.472, 185.037], ["M6", 17.272, 185.037], ["M6", 28.072, 185.037], ["M6", 38.872, 185.037], ["M6", 49.672, 185.037], ["M6", 60.472, 185.037], ["M6", 71.272, 185.037], ["M6", 82.072, 185.037], ["M6", 92.872, 185.037], ["M6", 103.672, 185.037],
  ["M6", 6.472, 190.437], ["M6", 17.272, 190.437], ["M6", 28.072, 190.437], ["M6", 38.872, 190.437], ["M6", 49.672, 190.437], ["M6", 60.472, 190.437], ["M6", 71.272, 190.437], ["M6", 82.072, 190.437], ["M6", 92.872, 190.437], ["M6", 103.672, 190.437],
]
sources.VSS = [
  ["M6", 5.832, 1.053], ["M6", 16.632, 1.053], ["M6", 27.432, 1.053], ["M6", 38.232, 1.053], ["M6", 49.032, 1.053], ["M6", 59.832, 1.053], ["M6", 70.632, 1.053], ["M6", 81.432, 1.053], ["M6", 92.232, 1.053], ["M6", 103.032, 1.053],
  ["M6", 5.832, 6.453], ["M6", 16.632, 6.453], ["M6", 27.432, 6.453], ["M6", 38.232, 6.453], ["M6", 49.032, 6.453], ["M6", 59.832, 6.453], ["M6", 70.632, 6.453], ["M6", 81.432, 6.453], ["M6", 92.232, 6.453], ["M6", 103.032, 6.453],
  ["M6", 5.832, 11.853], ["M6", 16.632, 11.853], ["M6", 27.432, 11.853], ["M6", 38.232, 11.853], ["M6", 49.032, 11.853], ["M6", 59.832, 11.853], ["M6", 70.632, 11.853], ["M6", 81.432, 11.853], ["M6", 92.232, 11.853], ["M6", 103.032, 11.853],
  ["M6", 5.832, 17.253], ["M6", 16.632, 17.253], ["M6", 27.432, 17.253], ["M6", 38.232, 17.253], ["M6", 49.032, 17.253], ["M6", 59.832, 17.253], ["M6", 70.632, 17.253], ["M6", 81.432, 17.253], ["M6", 92.232, 17.253], ["M6", 103.032, 17.253],
  ["M6", 5.832, 22.653], ["M6", 16.632, 22.653], ["M6", 27.432, 22.653], ["M6", 38.232, 22.653], ["M6", 49.032, 22.653], ["M6", 59.832, 22.653], ["M6", 70.632, 22.653], ["M6", 81.432, 22.653], ["M6", 92.232, 22.653], ["M6", 103.032, 22.653],
  ["M6", 5.832, 28.053], ["M6", 16.632, 28.053], ["M6", 27.432, 28.053], ["M6", 38.232, 28.053], ["M6", 49.032, 28.053], ["M6", 59.832, 28.053], ["M6", 70.632, 28.053], ["M6", 81.432, 28.053], ["M6", 92.232, 28.053], ["M6", 103.032, 28.053],
  ["M6", 5.832, 33.453], ["M6", 16.632, 33.453], ["M6", 27.432, 33.453], ["M6", 38.232, 33.453], ["M6", 49.032, 33.453], ["M6", 59.832, 33.453], ["M6", 70.632, 33.453], ["M6", 81.432, 33.453], ["M6", 92.232, 33.453], ["M6", 103.032, 33.453],
  ["M6", 5.832, 38.853], ["M6", 16.632, 38.853], ["M6", 27.432, 38.853], ["M6", 38.232, 38.853], ["M6", 49.032, 38.853], ["M6", 59.832, 38.853], ["M6", 70.632, 38.853], ["M6", 81.432, 38.853], ["M6", 92.232, 38.853], ["M6", 103.032, 38.853],
  ["M6", 5.832, 44.253], ["M6", 16.632, 44.253], ["M6", 27.432, 44.253], ["M6", 38.232, 44.253], ["M6", 49.032, 44.253], ["M6", 59.832, 44.253], ["M6", 70.632, 44.253], ["M6", 81.432, 44.253], ["M6", 92.232, 44.253], ["M6", 103.032, 44.253],
  ["M6", 5.832, 49.653], ["M6", 16.632, 49.653], ["M6", 27.432, 49.653], ["M6", 38.232, 49.653], ["M6", 49.032, 49.653], ["M6", 59.832, 49.653], ["M6", 70.632, 49.653], ["M6", 81.432, 49.653], ["M6", 92.232, 49.653], ["M6", 103.032, 49.653],
  ["M6", 5.832, 55.053], ["M6", 16.632, 55.053], ["M6", 27.432, 55.053], ["M6", 38.232, 55.053], ["M6", 49.032, 55.053], ["M6", 59.832, 55.053], ["M6", 70.632, 55.053], ["M6", 81.432, 55.053], ["M6", 92.232, 55.053], ["M6", 103.032, 55.053],
  ["M6", 5.832, 60.453], ["M6", 16.632, 60.453], ["M6", 27.432, 60.453], ["M6", 38.232, 60.453], ["M6", 49.032, 60.453], ["M6", 59.832, 60.453], ["M6", 70.632, 60.453], ["M6", 81.432, 60.453], ["M6", 92.232, 60.453], ["M6", 103.032, 60.453],
  ["M6", 5.832, 65.853], ["M6", 16.632, 65.853], ["M6", 27.432, 65.853], ["M6", 38.232, 65.853], ["M6", 49.032, 65.853], ["M6", 59.832, 65.853], ["M6", 70.632, 65.853], ["M6", 81.432, 65.853], ["M6", 92.232, 65.853], ["M6", 103.032, 65.853],
  ["M6", 5.832, 71.253], ["M6", 16.632, 71.253], ["M6", 27.432, 71.253], ["M6", 38.232, 71.253], ["M6", 49.032, 71.253], ["M6", 59.832, 71.253], ["M6", 70.632, 71.253], ["M6", 81.432, 71.253], ["M6", 92.232, 71.253], ["M6", 103.032, 71.253],
  ["M6", 5.832, 76.653], ["M6", 16.632, 76.653], ["M6", 27.432, 76.653], ["M6", 38.232, 76.653], ["M6", 49.032, 76.653], ["M6", 59.832, 76.653], ["M6", 70.632, 76.653], ["M6", 81.432, 76.653], ["M6", 92.232, 76.653], ["M6", 103.032, 76.653],
  ["M6", 5.832, 82.053], ["M6", 16.632, 82.053], ["M6", 27.432, 82.053], ["M6", 38.232, 82.053], ["M6", 49.032, 82.053], ["M6", 59.832, 82.053], ["M6", 70.632, 82.053], ["M6", 81.432, 82.053], ["M6", 92.232, 82.053], ["M6", 103.032, 82.053],
  ["M6", 5.832, 87.453], ["M6", 16.632, 87.453], ["M6", 27.432, 87.453], ["M6", 38.232, 87.453], ["M6", 49.032, 87.453], ["M6", 59.832, 87.453], ["M6", 70.632, 87.453], ["M6", 81.432, 87.453], ["M6", 92.232, 87.453], ["M6", 103.032, 87.453],
  ["M6", 5.832, 92.853], ["M6", 16.632, 92.853], ["M6", 27.432, 92.853], ["M6", 38.232, 92.853], ["M6", 49.032, 92.853], ["M6", 59.832, 92.853], ["M6", 70.632, 92.853], ["M6", 81.432, 92.853], ["M6", 92.232, 92.853], ["M6", 103.032, 92.853],
  ["M6", 5.832, 98.253], ["M6", 16.632, 98.253], ["M6", 27.432, 98.253], ["M6", 38.232, 98.253], ["M6", 49.032, 98.253], ["M6", 59.832, 98.253], ["M6", 70.632, 98.253], ["M6", 81.432, 98.253], ["M6", 92.232, 98.253], ["M6", 103.032, 98.253],
  ["M6", 5.832, 103.653], ["M6", 16.632, 103.653], ["M6", 27.432, 103.653], ["M6", 38.232, 103.653], ["M6", 49.032, 103.653], ["M6", 59.832, 103.653], ["M6", 70.632, 103.653], ["M6", 81.432, 103.653], ["M6", 92.232, 103.653], ["M6", 103.032, 103.653],
  ["M6", 5.832, 109.053], ["M6", 16.632, 109.053], ["M6", 27.432, 109.053], ["M6", 38.232, 109.053], ["M6", 49.032, 109.053], ["M6", 59.832, 109.053], ["M6", 70.632, 109.053], ["M6", 81.432, 109.053], ["M6", 92.232, 109.053], ["M6", 103.032, 109.053],
  ["M6", 5.832, 114.453], ["M6", 16.632, 114.453], ["M6", 27.432, 114.453], ["M6", 38.232, 114.453], ["M6", 49.032, 114.453], ["M6", 59.832, 114.453], ["M6", 70.632, 114.453], ["M6", 81.432, 114.453], ["M6", 92.232, 114.453], ["M6", 103.032, 114.453],
  ["M6", 5.832, 119.853], ["M6", 16.632, 119.853], ["M6", 27.432, 119.853], ["M6", 38.232, 119.853], ["M6", 49.032, 119.853], ["M6", 59.832, 119.853], ["M6", 70.632, 119.853], ["M6", 81.432, 119.853], ["M6", 92.232, 119.853], ["M6", 103.032, 119.853],
  ["M6", 5.832, 125.253], ["M6", 16.632, 125.253], ["M6", 27.432, 125.253], ["M6", 38.232, 125.253], ["M6", 49.032, 125.253], ["M6", 59.832, 125.253], ["M6", 70.632, 125.253], ["M6", 81.432, 125.253], ["M6", 92.232, 125.253], ["M6", 103.032, 125.253],
  ["M6", 5.832, 130.653], ["M6", 16.632, 130.653], ["M6", 27.432, 130.653], ["M6", 38.232, 130.653], ["M6", 49.032, 130.653], ["M6", 59.832, 130.653], ["M6", 70.632, 130.653], ["M6", 81.432, 130.653], ["M6", 92.232, 130.653], ["M6", 103.032, 130.653],
  ["M6", 5.832, 136.053], ["M6", 16.632, 136.053], ["M6", 27.432, 136.053], ["M6", 38.232, 136.053], ["M6", 49.032, 136.053], ["M6", 59.832, 136.053], ["M6", 70.632, 136.053], ["M6", 81.432, 136.053], ["M6", 92.232, 136.053], ["M6", 103.032, 136.053],
  ["M6", 5.832, 141.453], ["M6", 16.632, 141.453], ["M6", 27.432, 141.453], ["M6", 38.232, 141.453], ["M6", 49.032, 141.453], ["M6", 59.832, 141.453], ["M6", 70.632, 141.453], ["M6", 81.432, 141.453], ["M6", 92.232, 141.453], ["M6", 103.032, 141.453],
  ["M6", 5.832, 146.853], ["M6", 16.632, 146.853], ["M6", 27.432, 146.853], ["M6", 38.232, 146.853], ["M6", 49.032, 146.853], ["M6", 59.832, 146.853], ["M6", 70.632, 146.853], ["M6", 81.432, 146.853], ["M6", 92.232, 146.853], ["M6", 103.032, 146.853],
  ["M6", 5.832, 152.253], ["M6", 16.632, 152.253], ["M6", 27.432, 152.253], ["M6", 38.232, 152.253], ["M6", 49.032, 152.253], ["M6", 59.832, 152.253], ["M6", 70.632, 152.253], ["M6", 81.432, 152.253], ["M6", 92.232, 152.253], ["M6", 103.032, 152.253],
  ["M6", 5.832, 157.653], ["M6", 16.632, 157.653], ["M6", 27.432, 157.653], ["M6", 38.232, 157.653], ["M6", 49.032, 157.653], ["M6", 59.832, 157.653], ["M6", 70.632, 157.653], ["M6", 81.432, 157.653], ["M6", 92.232, 157.653], ["M6", 103.032, 157.653],
  ["M6", 5.832, 163.053], ["M6", 16.632, 163.053], ["M6", 27.432, 163.053], ["M6", 38.232, 163.053], ["M6", 49.032, 163.053], ["M6", 59.832, 163.053], ["M6", 70.632, 163.053], ["M6", 81.432, 163.053], ["M6", 92.232, 163.053], ["M6", 103.032, 163.053],
  ["M6", 5.832, 168.453], ["M6", 16.632, 168.453], ["M6", 27.432, 168.453], ["M6", 38.232, 168.453], ["M6", 49.032, 168.453], ["M6", 59.832, 168.453], ["M6", 70.632, 168.453], ["M6", 81.432, 168.453], ["M6", 92.232, 168.453], ["M6", 103.032, 168.453],
  ["M6", 5.832, 173.853], ["M6", 16.632, 173.853], ["M6", 27.432, 173.853], ["M6", 38.232, 173.853], ["M6", 49.032, 173.853], ["M6", 59.832, 173.853], ["M6", 70.632, 173.853], ["M6", 81.432, 173.853], ["M6", 92.232, 173.853], ["M6", 103.032, 173.853],
  ["M6", 5.832, 179.253], ["M6", 16.632, 179.253], ["M6", 27.432, 179.253], ["M6", 38.232, 179.253], ["M6", 49.032, 179.253], ["M6", 59.832, 179.253], ["M6", 70.632, 179.253], ["M6", 81.432, 179.253], ["M6", 92.232, 179.253], ["M6", 103.032, 179.253],
  ["M6", 5.832, 184.653], ["M6", 16.632, 184.653], ["M6", 27.432, 184.653], ["M6", 38.232, 184.653], ["M6", 49.032, 184.653], ["M6", 59.832, 184.653], ["M6", 70.632, 184.653], ["M6", 81.432, 184.653], ["M6", 92.232, 184.653], ["M6", 103.032, 184.653],
  ["M6", 5.832, 190.053], ["M6", 16.632, 190.053], ["M6", 27.432, 190.053], ["M6", 38.232, 190.053], ["M6", 49.032, 190.053], ["M6", 59.832, 190.053], ["M6", 70.632, 190.053], ["M6", 81.432, 190.053], ["M6", 92.232, 190.053], ["M6", 103.032, 190.053],
]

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

[[allow]]
what = "constant_output"
names = ["rdq_buffer[2]"]
reason = "with four fill buffers a buffer number never sets bit 2, so the bank drives it low; the top states the constant on every u_bank*/rdq_buffer[2]"
