include = "signoff/manta_dre.limits.toml"
design = "design.json"
patience = 3

# the 3% drop limit is shared out, 1.5% to each partition and 1.5% to the top
[limits]
ir_drop_pct = 1.5

[vars]
views = "build/flow/manta_dre/views"
stage = "6_final"

# stage names another database of the flow (-D stage=4_cts) for the checks that need no routing
[files]
synth = "build/flow/manta_dre/results/asap7/manta_dre/base/1_2_yosys.v"
odb = "build/flow/manta_dre/results/asap7/manta_dre/base/$stage.odb"
gds = "build/flow/manta_dre/results/asap7/manta_dre/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/manta_dre.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/manta_dre.sdc"]

# The link, descriptor and APB budgets of the functional mode are locked. In scan shift the
# same SDC keeps them against the 10 ns clock.
# The block is fed from the chip's M8 grid above it, a VDD and a VSS strap every 43.2 um,
# which reaches the top's M7 straps through a via stack at each crossing of the same net.
# The points are those crossings. The drop in the chip's M8 and M9 and in its bumps is
# part of the chip's own budget.
# The lists below are written by scripts/power_sources.py --width 547.182 --height 265.68.
[power]
sources.VDD = [
  ["M7", 6.040, 10.800], ["M7", 16.840, 10.800], ["M7", 27.640, 10.800], ["M7", 38.440, 10.800], ["M7", 49.240, 10.800], ["M7", 60.040, 10.800], ["M7", 70.840, 10.800], ["M7", 81.640, 10.800], ["M7", 92.440, 10.800], ["M7", 103.240, 10.800], ["M7", 114.040, 10.800], ["M7", 124.840, 10.800], ["M7", 135.640, 10.800], ["M7", 146.440, 10.800], ["M7", 157.240, 10.800], ["M7", 168.040, 10.800], ["M7", 178.840, 10.800], ["M7", 189.640, 10.800], ["M7", 200.440, 10.800], ["M7", 211.240, 10.800], ["M7", 222.040, 10.800], ["M7", 232.840, 10.800], ["M7", 243.640, 10.800], ["M7", 254.440, 10.800], ["M7", 265.240, 10.800], ["M7", 276.040, 10.800], ["M7", 286.840, 10.800], ["M7", 297.640, 10.800], ["M7", 308.440, 10.800], ["M7", 319.240, 10.800], ["M7", 330.040, 10.800], ["M7", 340.840, 10.800], ["M7", 351.640, 10.800], ["M7", 362.440, 10.800], ["M7", 373.240, 10.800], ["M7", 384.040, 10.800], ["M7", 394.840, 10.800], ["M7", 405.640, 10.800], ["M7", 416.440, 10.800], ["M7", 427.240, 10.800], ["M7", 438.040, 10.800], ["M7", 448.840, 10.800], ["M7", 459.640, 10.800], ["M7", 470.440, 10.800], ["M7", 481.240, 10.800], ["M7", 492.040, 10.800], ["M7", 502.840, 10.800], ["M7", 513.640, 10.800], ["M7", 524.440, 10.800], ["M7", 535.240, 10.800], ["M7", 546.040, 10.800],
  ["M7", 6.040, 54.000], ["M7", 16.840, 54.000], ["M7", 27.640, 54.000], ["M7", 38.440, 54.000], ["M7", 49.240, 54.000], ["M7", 60.040, 54.000], ["M7", 70.840, 54.000], ["M7", 81.640, 54.000], ["M7", 92.440, 54.000], ["M7", 103.240, 54.000], ["M7", 114.040, 54.000], ["M7", 124.840, 54.000], ["M7", 135.640, 54.000], ["M7", 146.440, 54.000], ["M7", 157.240, 54.000], ["M7", 168.040, 54.000], ["M7", 178.840, 54.000], ["M7", 189.640, 54.000], ["M7", 200.440, 54.000], ["M7", 211.240, 54.000], ["M7", 222.040, 54.000], ["M7", 232.840, 54.000], ["M7", 243.640, 54.000], ["M7", 254.440, 54.000], ["M7", 265.240, 54.000], ["M7", 276.040, 54.000], ["M7", 286.840, 54.000], ["M7", 297.640, 54.000], ["M7", 308.440, 54.000], ["M7", 319.240, 54.000], ["M7", 330.040, 54.000], ["M7", 340.840, 54.000], ["M7", 351.640, 54.000], ["M7", 362.440, 54.000], ["M7", 373.240, 54.000], ["M7", 384.040, 54.000], ["M7", 394.840, 54.000], ["M7", 405.640, 54.000], ["M7", 416.440, 54.000], ["M7", 427.240, 54.000], ["M7", 438.040, 54.000], ["M7", 448.840, 54.000], ["M7", 459.640, 54.000], ["M7", 470.440, 54.000], ["M7", 481.240, 54.000], ["M7", 492.040, 54.000], ["M7", 502.840, 54.000], ["M7", 513.640, 54.000], ["M7", 524.440, 54.000], ["M7", 535.240, 54.000], ["M7", 546.040, 54.000],
  ["M7", 6.040, 97.200], ["M7", 16.840, 97.200], ["M7", 27.640, 97.200], ["M7", 38.440, 97.200], ["M7", 49.240, 97.200], ["M7", 60.040, 97.200], ["M7", 70.840, 97.200], ["M7", 81.640, 97.200], ["M7", 92.440, 97.200], ["M7", 103.240, 97.200], ["M7", 114.040, 97.200], ["M7", 124.840, 97.200], ["M7", 135.640, 97.200], ["M7", 146.440, 97.200], ["M7", 157.240, 97.200], ["M7", 168.040, 97.200], ["M7", 178.840, 97.200], ["M7", 189.640, 97.200], ["M7", 200.440, 97.200], ["M7", 211.240, 97.200], ["M7", 222.040, 97.200], ["M7", 232.840, 97.200], ["M7", 243.640, 97.200], ["M7", 254.440, 97.200], ["M7", 265.240, 97.200], ["M7", 276.040, 97.200], ["M7", 286.840, 97.200], ["M7", 297.640, 97.200], ["M7", 308.440, 97.200], ["M7", 319.240, 97.200], ["M7", 330.040, 97.200], ["M7", 340.840, 97.200], ["M7", 351.640, 97.200], ["M7", 362.440, 97.200], ["M7", 373.240, 97.200], ["M7", 384.040, 97.200], ["M7", 394.840, 97.200], ["M7", 405.640, 97.200], ["M7", 416.440, 97.200], ["M7", 427.240, 97.200], ["M7", 438.040, 97.200], ["M7", 448.840, 97.200], ["M7", 459.640, 97.200], ["M7", 470.440, 97.200], ["M7", 481.240, 97.200], ["M7", 492.040, 97.200], ["M7", 502.840, 97.200], ["M7", 513.640, 97.200], ["M7", 524.440, 97.200], ["M7", 535.240, 97.200], ["M7", 546.040, 97.200],
  ["M7", 6.040, 140.400], ["M7", 16.840, 140.400], ["M7", 27.640, 140.400], ["M7", 38.440, 140.400], ["M7", 49.240, 140.400], ["M7", 60.040, 140.400], ["M7", 70.840, 140.400], ["M7", 81.640, 140.400], ["M7", 92.440, 140.400], ["M7", 103.240, 140.400], ["M7", 114.040, 140.400], ["M7", 124.840, 140.400], ["M7", 135.640, 140.400], ["M7", 146.440, 140.400], ["M7", 157.240, 140.400], ["M7", 168.040, 140.400], ["M7", 178.840, 140.400], ["M7", 189.640, 140.400], ["M7", 200.440, 140.400], ["M7", 211.240, 140.400], ["M7", 222.040, 140.400], ["M7", 232.840, 140.400], ["M7", 243.640, 140.400], ["M7", 254.440, 140.400], ["M7", 265.240, 140.400], ["M7", 276.040, 140.400], ["M7", 286.840, 140.400], ["M7", 297.640, 140.400], ["M7", 308.440, 140.400], ["M7", 319.240, 140.400], ["M7", 330.040, 140.400], ["M7", 340.840, 140.400], ["M7", 351.640, 140.400], ["M7", 362.440, 140.400], ["M7", 373.240, 140.400], ["M7", 384.040, 140.400], ["M7", 394.840, 140.400], ["M7", 405.640, 140.400], ["M7", 416.440, 140.400], ["M7", 427.240, 140.400], ["M7", 438.040, 140.400], ["M7", 448.840, 140.400], ["M7", 459.640, 140.400], ["M7", 470.440, 140.400], ["M7", 481.240, 140.400], ["M7", 492.040, 140.400], ["M7", 502.840, 140.400], ["M7", 513.640, 140.400], ["M7", 524.440, 140.400], ["M7", 535.240, 140.400], ["M7", 546.040, 140.400],
  ["M7", 6.040, 183.600], ["M7", 16.840, 183.600], ["M7", 27.640, 183.600], ["M7", 38.440, 183.600], ["M7", 49.240, 183.600], ["M7", 60.040, 183.600], ["M7", 70.840, 183.600], ["M7", 81.640, 183.600], ["M7", 92.440, 183.600], ["M7", 103.240, 183.600], ["M7", 114.040, 183.600], ["M7", 124.840, 183.600], ["M7", 135.640, 183.600], ["M7", 146.440, 183.600], ["M7", 157.240, 183.600], ["M7", 168.040, 183.600], ["M7", 178.840, 183.600], ["M7", 189.640, 183.600], ["M7", 200.440, 183.600], ["M7", 211.240, 183.600], ["M7", 222.040, 183.600], ["M7", 232.840, 183.600], ["M7", 243.640, 183.600], ["M7", 254.440, 183.600], ["M7", 265.240, 183.600], ["M7", 276.040, 183.600], ["M7", 286.840, 183.600], ["M7", 297.640, 183.600], ["M7", 308.440, 183.600], ["M7", 319.240, 183.600], ["M7", 330.040, 183.600], ["M7", 340.840, 183.600], ["M7", 351.640, 183.600], ["M7", 362.440, 183.600], ["M7", 373.240, 183.600], ["M7", 384.040, 183.600], ["M7", 394.840, 183.600], ["M7", 405.640, 183.600], ["M7", 416.440, 183.600], ["M7", 427.240, 183.600], ["M7", 438.040, 183.600], ["M7", 448.840, 183.600], ["M7", 459.640, 183.600], ["M7", 470.440, 183.600], ["M7", 481.240, 183.600], ["M7", 492.040, 183.600], ["M7", 502.840, 183.600], ["M7", 513.640, 183.600], ["M7", 524.440, 183.600], ["M7", 535.240, 183.600], ["M7", 546.040, 183.600],
  ["M7", 6.040, 226.800], ["M7", 16.840, 226.800], ["M7", 27.640, 226.800], ["M7", 38.440, 226.800], ["M7", 49.240, 226.800], ["M7", 60.040, 226.800], ["M7", 70.840, 226.800], ["M7", 81.640, 226.800], ["M7", 92.440, 226.800], ["M7", 103.240, 226.800], ["M7", 114.040, 226.800], ["M7", 124.840, 226.800], ["M7", 135.640, 226.800], ["M7", 146.440, 226.800], ["M7", 157.240, 226.800], ["M7", 168.040, 226.800], ["M7", 178.840, 226.800], ["M7", 189.640, 226.800], ["M7", 200.440, 226.800], ["M7", 211.240, 226.800], ["M7", 222.040, 226.800], ["M7", 232.840, 226.800], ["M7", 243.640, 226.800], ["M7", 254.440, 226.800], ["M7", 265.240, 226.800], ["M7", 276.040, 226.800], ["M7", 286.840, 226.800], ["M7", 297.640, 226.800], ["M7", 308.440, 226.800], ["M7", 319.240, 226.800], ["M7", 330.040, 226.800], ["M7", 340.840, 226.800], ["M7", 351.640, 226.800], ["M7", 362.440, 226.800], ["M7", 373.240, 226.800], ["M7", 384.040, 226.800], ["M7", 394.840, 226.800], ["M7", 405.640, 226.800], ["M7", 416.440, 226.800], ["M7", 427.240, 226.800], ["M7", 438.040, 226.800], ["M7", 448.840, 226.800], ["M7", 459.640, 226.800], ["M7", 470.440, 226.800], ["M7", 481.240, 226.800], ["M7", 492.040, 226.800], ["M7", 502.840, 226.800], ["M7", 513.640, 226.800], ["M7", 524.440, 226.800], ["M7", 535.240, 226.800], ["M7", 546.040, 226.800],
]
sources.VSS = [
  ["M7", 5.400, 32.400], ["M7", 16.200, 32.400], ["M7", 27.000, 32.400], ["M7", 37.800, 32.400], ["M7", 48.600, 32.400], ["M7", 59.400, 32.400], ["M7", 70.200, 32.400], ["M7", 81.000, 32.400], ["M7", 91.800, 32.400], ["M7", 102.600, 32.400], ["M7", 113.400, 32.400], ["M7", 124.200, 32.400], ["M7", 135.000, 32.400], ["M7", 145.800, 32.400], ["M7", 156.600, 32.400], ["M7", 167.400, 32.400], ["M7", 178.200, 32.400], ["M7", 189.000, 32.400], ["M7", 199.800, 32.400], ["M7", 210.600, 32.400], ["M7", 221.400, 32.400], ["M7", 232.200, 32.400], ["M7", 243.000, 32.400], ["M7", 253.800, 32.400], ["M7", 264.600, 32.400], ["M7", 275.400, 32.400], ["M7", 286.200, 32.400], ["M7", 297.000, 32.400], ["M7", 307.800, 32.400], ["M7", 318.600, 32.400], ["M7", 329.400, 32.400], ["M7", 340.200, 32.400], ["M7", 351.000, 32.400], ["M7", 361.800, 32.400], ["M7", 372.600, 32.400], ["M7", 383.400, 32.400], ["M7", 394.200, 32.400], ["M7", 405.000, 32.400], ["M7", 415.800, 32.400], ["M7", 426.600, 32.400], ["M7", 437.400, 32.400], ["M7", 448.200, 32.400], ["M7", 459.000, 32.400], ["M7", 469.800, 32.400], ["M7", 480.600, 32.400], ["M7", 491.400, 32.400], ["M7", 502.200, 32.400], ["M7", 513.000, 32.400], ["M7", 523.800, 32.400], ["M7", 534.600, 32.400], ["M7", 545.400, 32.400],
  ["M7", 5.400, 75.600], ["M7", 16.200, 75.600], ["M7", 27.000, 75.600], ["M7", 37.800, 75.600], ["M7", 48.600, 75.600], ["M7", 59.400, 75.600], ["M7", 70.200, 75.600], ["M7", 81.000, 75.600], ["M7", 91.800, 75.600], ["M7", 102.600, 75.600], ["M7", 113.400, 75.600], ["M7", 124.200, 75.600], ["M7", 135.000, 75.600], ["M7", 145.800, 75.600], ["M7", 156.600, 75.600], ["M7", 167.400, 75.600], ["M7", 178.200, 75.600], ["M7", 189.000, 75.600], ["M7", 199.800, 75.600], ["M7", 210.600, 75.600], ["M7", 221.400, 75.600], ["M7", 232.200, 75.600], ["M7", 243.000, 75.600], ["M7", 253.800, 75.600], ["M7", 264.600, 75.600], ["M7", 275.400, 75.600], ["M7", 286.200, 75.600], ["M7", 297.000, 75.600], ["M7", 307.800, 75.600], ["M7", 318.600, 75.600], ["M7", 329.400, 75.600], ["M7", 340.200, 75.600], ["M7", 351.000, 75.600], ["M7", 361.800, 75.600], ["M7", 372.600, 75.600], ["M7", 383.400, 75.600], ["M7", 394.200, 75.600], ["M7", 405.000, 75.600], ["M7", 415.800, 75.600], ["M7", 426.600, 75.600], ["M7", 437.400, 75.600], ["M7", 448.200, 75.600], ["M7", 459.000, 75.600], ["M7", 469.800, 75.600], ["M7", 480.600, 75.600], ["M7", 491.400, 75.600], ["M7", 502.200, 75.600], ["M7", 513.000, 75.600], ["M7", 523.800, 75.600], ["M7", 534.600, 75.600], ["M7", 545.400, 75.600],
  ["M7", 5.400, 118.800], ["M7", 16.200, 118.800], ["M7", 27.000, 118.800], ["M7", 37.800, 118.800], ["M7", 48.600, 118.800], ["M7", 59.400, 118.800], ["M7", 70.200, 118.800], ["M7", 81.000, 118.800], ["M7", 91.800, 118.800], ["M7", 102.600, 118.800], ["M7", 113.400, 118.800], ["M7", 124.200, 118.800], ["M7", 135.000, 118.800], ["M7", 145.800, 118.800], ["M7", 156.600, 118.800], ["M7", 167.400, 118.800], ["M7", 178.200, 118.800], ["M7", 189.000, 118.800], ["M7", 199.800, 118.800], ["M7", 210.600, 118.800], ["M7", 221.400, 118.800], ["M7", 232.200, 118.800], ["M7", 243.000, 118.800], ["M7", 253.800, 118.800], ["M7", 264.600, 118.800], ["M7", 275.400, 118.800], ["M7", 286.200, 118.800], ["M7", 297.000, 118.800], ["M7", 307.800, 118.800], ["M7", 318.600, 118.800], ["M7", 329.400, 118.800], ["M7", 340.200, 118.800], ["M7", 351.000, 118.800], ["M7", 361.800, 118.800], ["M7", 372.600, 118.800], ["M7", 383.400, 118.800], ["M7", 394.200, 118.800], ["M7", 405.000, 118.800], ["M7", 415.800, 118.800], ["M7", 426.600, 118.800], ["M7", 437.400, 118.800], ["M7", 448.200, 118.800], ["M7", 459.000, 118.800], ["M7", 469.800, 118.800], ["M7", 480.600, 118.800], ["M7", 491.400, 118.800], ["M7", 502.200, 118.800], ["M7", 513.000, 118.800], ["M7", 523.800, 118.800], ["M7", 534.600, 118.800], ["M7", 545.400, 118.800],
  ["M7", 5.400, 162.000], ["M7", 16.200, 162.000], ["M7", 27.000, 162.000], ["M7", 37.800, 162.000], ["M7", 48.600, 162.000], ["M7", 59.400, 162.000], ["M7", 70.200, 162.000], ["M7", 81.000, 162.000], ["M7", 91.800, 162.000], ["M7", 102.600, 162.000], ["M7", 113.400, 162.000], ["M7", 124.200, 162.000], ["M7", 135.000, 162.000], ["M7", 145.800, 162.000], ["M7", 156.600, 162.000], ["M7", 167.400, 162.000], ["M7", 178.200, 162.000], ["M7", 189.000, 162.000], ["M7", 199.800, 162.000], ["M7", 210.600, 162.000], ["M7", 221.400, 162.000], ["M7", 232.200, 162.000], ["M7", 243.000, 162.000], ["M7", 253.800, 162.000], ["M7", 264.600, 162.000], ["M7", 275.400, 162.000], ["M7", 286.200, 162.000], ["M7", 297.000, 162.000], ["M7", 307.800, 162.000], ["M7", 318.600, 162.000], ["M7", 329.400, 162.000], ["M7", 340.200, 162.000], ["M7", 351.000, 162.000], ["M7", 361.800, 162.000], ["M7", 372.600, 162.000], ["M7", 383.400, 162.000], ["M7", 394.200, 162.000], ["M7", 405.000, 162.000], ["M7", 415.800, 162.000], ["M7", 426.600, 162.000], ["M7", 437.400, 162.000], ["M7", 448.200, 162.000], ["M7", 459.000, 162.000], ["M7", 469.800, 162.000], ["M7", 480.600, 162.000], ["M7", 491.400, 162.000], ["M7", 502.200, 162.000], ["M7", 513.000, 162.000], ["M7", 523.800, 162.000], ["M7", 534.600, 162.000], ["M7", 545.400, 162.000],
  ["M7", 5.400, 205.200], ["M7", 16.200, 205.200], ["M7", 27.000, 205.200], ["M7", 37.800, 205.200], ["M7", 48.600, 205.200], ["M7", 59.400, 205.200], ["M7", 70.200, 205.200], ["M7", 81.000, 205.200], ["M7", 91.800, 205.200], ["M7", 102.600, 205.200], ["M7", 113.400, 205.200], ["M7", 124.200, 205.200], ["M7", 135.000, 205.200], ["M7", 145.800, 205.200], ["M7", 156.600, 205.200], ["M7", 167.400, 205.200], ["M7", 178.200, 205.200], ["M7", 189.000, 205.200], ["M7", 199.800, 205.200], ["M7", 210.600, 205.200], ["M7", 221.400, 205.200], ["M7", 232.200, 205.200], ["M7", 243.000, 205.200], ["M7", 253.800, 205.200], ["M7", 264.600, 205.200], ["M7", 275.400, 205.200], ["M7", 286.200, 205.200], ["M7", 297.000, 205.200], ["M7", 307.800, 205.200], ["M7", 318.600, 205.200], ["M7", 329.400, 205.200], ["M7", 340.200, 205.200], ["M7", 351.000, 205.200], ["M7", 361.800, 205.200], ["M7", 372.600, 205.200], ["M7", 383.400, 205.200], ["M7", 394.200, 205.200], ["M7", 405.000, 205.200], ["M7", 415.800, 205.200], ["M7", 426.600, 205.200], ["M7", 437.400, 205.200], ["M7", 448.200, 205.200], ["M7", 459.000, 205.200], ["M7", 469.800, 205.200], ["M7", 480.600, 205.200], ["M7", 491.400, 205.200], ["M7", 502.200, 205.200], ["M7", 513.000, 205.200], ["M7", 523.800, 205.200], ["M7", 534.600, 205.200], ["M7", 545.400, 205.200],
  ["M7", 5.400, 248.400], ["M7", 16.200, 248.400], ["M7", 27.000, 248.400], ["M7", 37.800, 248.400], ["M7", 48.600, 248.400], ["M7", 59.400, 248.400], ["M7", 70.200, 248.400], ["M7", 81.000, 248.400], ["M7", 91.800, 248.400], ["M7", 102.600, 248.400], ["M7", 113.400, 248.400], ["M7", 124.200, 248.400], ["M7", 135.000, 248.400], ["M7", 145.800, 248.400], ["M7", 156.600, 248.400], ["M7", 167.400, 248.400], ["M7", 178.200, 248.400], ["M7", 189.000, 248.400], ["M7", 199.800, 248.400], ["M7", 210.600, 248.400], ["M7", 221.400, 248.400], ["M7", 232.200, 248.400], ["M7", 243.000, 248.400], ["M7", 253.800, 248.400], ["M7", 264.600, 248.400], ["M7", 275.400, 248.400], ["M7", 286.200, 248.400], ["M7", 297.000, 248.400], ["M7", 307.800, 248.400], ["M7", 318.600, 248.400], ["M7", 329.400, 248.400], ["M7", 340.200, 248.400], ["M7", 351.000, 248.400], ["M7", 361.800, 248.400], ["M7", 372.600, 248.400], ["M7", 383.400, 248.400], ["M7", 394.200, 248.400], ["M7", 405.000, 248.400], ["M7", 415.800, 248.400], ["M7", 426.600, 248.400], ["M7", 437.400, 248.400], ["M7", 448.200, 248.400], ["M7", 459.000, 248.400], ["M7", 469.800, 248.400], ["M7", 480.600, 248.400], ["M7", 491.400, 248.400], ["M7", 502.200, 248.400], ["M7", 513.000, 248.400], ["M7", 523.800, 248.400], ["M7", 534.600, 248.400], ["M7", 545.400, 248.400],
]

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

# scan chains in shift, 40% of their clock's period, the rest for the wire to the farthest bank
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# In functional mode the scan pins carry functional data that nothing samples, and keep a
# nominal 10% of the period outside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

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

# inputs that the top does not read
[[allow]]
what = "unread_input"
names = ["lnk_snp_req_data[63]", "lnk_snp_req_data[62]", "lnk_snp_req_data[61]", "lnk_snp_req_data[60]", "lnk_snp_req_data[59]",
  "lnk_snp_req_data[58]", "lnk_snp_req_data[57]", "lnk_snp_req_data[56]", "lnk_snp_req_data[55]", "lnk_snp_req_data[54]",
  "lnk_snp_req_data[53]", "lnk_snp_req_data[52]", "lnk_snp_req_data[51]", "lnk_snp_req_data[50]"]
reason = "snoop request bits 63 to 50 are reserved by the interface and are not read"

# outputs that the top drives from tie cells
[[allow]]
what = "constant_output"
names = ["lnk_snp_rsp_data[15]", "lnk_snp_rsp_data[14]", "lnk_snp_rsp_data[13]", "lnk_snp_rsp_data[12]", "lnk_snp_rsp_data[11]",
  "lnk_snp_rsp_data[10]"]
reason = "snoop response bits 15 to 10 are reserved by the interface and driven low"

[[allow]]
what = "constant_output"
names = ["lnk_rd_req_data[79]", "lnk_rd_req_data[78]", "lnk_rd_req_data[77]", "lnk_rd_req_data[76]", "lnk_rd_req_data[75]",
  "lnk_rd_req_data[74]", "lnk_rd_req_data[73]", "lnk_rd_req_data[72]", "lnk_rd_req_data[71]", "lnk_rd_req_data[70]",
  "lnk_rd_req_data[69]", "lnk_rd_req_data[68]", "lnk_rd_req_data[67]", "lnk_rd_req_data[66]", "lnk_rd_req_data[65]",
  "lnk_rd_req_data[64]", "lnk_rd_req_data[63]", "lnk_rd_req_data[62]", "lnk_rd_req_data[61]", "lnk_rd_req_data[60]",
  "lnk_rd_req_data[59]", "lnk_rd_req_data[58]", "lnk_rd_req_data[57]", "lnk_rd_req_data[56]", "lnk_rd_req_data[55]",
  "lnk_rd_req_data[54]", "lnk_rd_req_data[53]", "lnk_rd_req_data[52]"]
reason = "read request bits 79 to 52 are reserved by the interface and driven low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are swapped in and stitched by the flow after synthesis, and the partitions' chains are joined to their pins there; scan_en is 0 in functional mode"

# resets in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_rst_sync.first_stage*", "u_reset.u_both_reset_sync.first_stage*"]
modes = ["func"]
reason = "rst_n is asynchronous and is synchronized by dre_sync before it resets the clk domain, alone and ORed with apb_presetn for the generation's clear"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the raw pin also clears the link and descriptor port valid and ready flops from the first edge after it falls, as the interface requires; their release can be metastable but is masked, because the synchronized reset holds them for two more edges"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "apb_presetn is asynchronous and is synchronized by dre_sync before it resets the apb_pclk domain, and through the OR with rst_n into the clk domain"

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
from = ["u_reset.u_apb_presetn_sync.sync_out*"]
reason = "the synchronized apb_pclk reset crosses to clk through dre_sync, where it holds the clk side of the handshake"

# register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle*"]
gated_by = ["u_reset.clk_reset_level*", "u_reset.u_apb_reset_to_clk.sync_out*"]
reason = "the request toggle crosses to clk through dre_sync, which is cleared while either reset holds the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge_toggle*"]
gated_by = ["u_reset.u_apb_presetn_sync.sync_out*", "u_reset.u_clk_reset_to_apb.sync_out*"]
reason = "the acknowledge toggle crosses to apb_pclk through dre_sync, which is cleared while either reset holds the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address*", "u_apb.request_wdata*", "u_apb.request_write*"]
reason = "address, write data and direction are held in the apb_pclk domain from the request toggle on, and the clk side takes them only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_rdata*", "u_registers.response_error*"]
reason = "read data and error are held in the clk domain from the acknowledge toggle on, and the apb_pclk side takes them only after the synchronized toggle"
