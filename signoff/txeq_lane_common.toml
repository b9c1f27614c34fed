# ============================================================================
# txeq_lane_common.toml : lane sign-off settings of both revisions
# ============================================================================

design = "designs/txeq_lane.json"

# ---- Macros ----
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# The lane is tested where it stands, so the top's SRAMs are simulated too.
[[macro]]
name  = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# ---- Scan ----
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched during placement; the RTL ties scan_out low"

# ---- Power ----
# The lane is fed only where the top's M7 straps cross its M6 pins, so the
# drop along the pins counts in the lane's share. The four copies sit at
# three phases of the 10.8 um strap pitch, and each rail takes the copy with
# its worst drop: u_lane2 for VDD, u_lane3 for VSS. The points below are
# written by scripts/feed_points.tcl, and make feed-points checks them against
# the top's database.
[power]
# VDD: the crossings over u_lane2
sources.VDD = [
  ["M6", 6.640, 1.977], ["M6", 17.440, 1.977], ["M6", 28.240, 1.977],
  ["M6", 39.040, 1.977], ["M6", 49.840, 1.977], ["M6", 60.640, 1.977],
  ["M6", 71.440, 1.977], ["M6", 82.240, 1.977], ["M6", 93.040, 1.977],
  ["M6", 103.840, 1.977], ["M6", 6.640, 7.377], ["M6", 17.440, 7.377],
  ["M6", 28.240, 7.377], ["M6", 39.040, 7.377], ["M6", 49.840, 7.377],
  ["M6", 60.640, 7.377], ["M6", 71.440, 7.377], ["M6", 82.240, 7.377],
  ["M6", 93.040, 7.377], ["M6", 103.840, 7.377], ["M6", 6.640, 12.777],
  ["M6", 17.440, 12.777], ["M6", 28.240, 12.777], ["M6", 39.040, 12.777],
  ["M6", 49.840, 12.777], ["M6", 60.640, 12.777], ["M6", 71.440, 12.777],
  ["M6", 82.240, 12.777], ["M6", 93.040, 12.777], ["M6", 103.840, 12.777],
  ["M6", 6.640, 18.177], ["M6", 17.440, 18.177], ["M6", 28.240, 18.177],
  ["M6", 39.040, 18.177], ["M6", 49.840, 18.177], ["M6", 60.640, 18.177],
  ["M6", 71.440, 18.177], ["M6", 82.240, 18.177], ["M6", 93.040, 18.177],
  ["M6", 103.840, 18.177], ["M6", 6.640, 23.577], ["M6", 17.440, 23.577],
  ["M6", 28.240, 23.577], ["M6", 39.040, 23.577], ["M6", 49.840, 23.577],
  ["M6", 60.640, 23.577], ["M6", 71.440, 23.577], ["M6", 82.240, 23.577],
  ["M6", 93.040, 23.577], ["M6", 103.840, 23.577], ["M6", 6.640, 28.977],
  ["M6", 17.440, 28.977], ["M6", 28.240, 28.977], ["M6", 39.040, 28.977],
  ["M6", 49.840, 28.977], ["M6", 60.640, 28.977], ["M6", 71.440, 28.977],
  ["M6", 82.240, 28.977], ["M6", 93.040, 28.977], ["M6", 103.840, 28.977],
  ["M6", 6.640, 34.377], ["M6", 17.440, 34.377], ["M6", 28.240, 34.377],
  ["M6", 39.040, 34.377], ["M6", 49.840, 34.377], ["M6", 60.640, 34.377],
  ["M6", 71.440, 34.377], ["M6", 82.240, 34.377], ["M6", 93.040, 34.377],
  ["M6", 103.840, 34.377], ["M6", 6.640, 39.777], ["M6", 17.440, 39.777],
  ["M6", 28.240, 39.777], ["M6", 39.040, 39.777], ["M6", 49.840, 39.777],
  ["M6", 60.640, 39.777], ["M6", 71.440, 39.777], ["M6", 82.240, 39.777],
  ["M6", 93.040, 39.777], ["M6", 103.840, 39.777], ["M6", 6.640, 45.177],
  ["M6", 17.440, 45.177], ["M6", 28.240, 45.177], ["M6", 39.040, 45.177],
  ["M6", 49.840, 45.177], ["M6", 60.640, 45.177], ["M6", 71.440, 45.177],
  ["M6", 82.240, 45.177], ["M6", 93.040, 45.177], ["M6", 103.840, 45.177],
  ["M6", 6.640, 50.577], ["M6", 17.440, 50.577], ["M6", 28.240, 50.577],
  ["M6", 39.040, 50.577], ["M6", 49.840, 50.577], ["M6", 60.640, 50.577],
  ["M6", 71.440, 50.577], ["M6", 82.240, 50.577], ["M6", 93.040, 50.577],
  ["M6", 103.840, 50.577], ["M6", 6.640, 55.977], ["M6", 17.440, 55.977],
  ["M6", 28.240, 55.977], ["M6", 39.040, 55.977], ["M6", 49.840, 55.977],
  ["M6", 60.640, 55.977], ["M6", 71.440, 55.977], ["M6", 82.240, 55.977],
  ["M6", 93.040, 55.977], ["M6", 103.840, 55.977], ["M6", 6.640, 61.377],
  ["M6", 17.440, 61.377], ["M6", 28.240, 61.377], ["M6", 39.040, 61.377],
  ["M6", 49.840, 61.377], ["M6", 60.640, 61.377], ["M6", 71.440, 61.377],
  ["M6", 82.240, 61.377], ["M6", 93.040, 61.377], ["M6", 103.840, 61.377],
  ["M6", 6.640, 66.777], ["M6", 17.440, 66.777], ["M6", 28.240, 66.777],
  ["M6", 39.040, 66.777], ["M6", 49.840, 66.777], ["M6", 60.640, 66.777],
  ["M6", 71.440, 66.777], ["M6", 82.240, 66.777], ["M6", 93.040, 66.777],
  ["M6", 103.840, 66.777], ["M6", 6.640, 72.177], ["M6", 17.440, 72.177],
  ["M6", 28.240, 72.177], ["M6", 39.040, 72.177], ["M6", 49.840, 72.177],
  ["M6", 60.640, 72.177], ["M6", 71.440, 72.177], ["M6", 82.240, 72.177],
  ["M6", 93.040, 72.177], ["M6", 103.840, 72.177], ["M6", 6.640, 77.577],
  ["M6", 17.440, 77.577], ["M6", 28.240, 77.577], ["M6", 39.040, 77.577],
  ["M6", 49.840, 77.577], ["M6", 60.640, 77.577], ["M6", 71.440, 77.577],
  ["M6", 82.240, 77.577], ["M6", 93.040, 77.577], ["M6", 103.840, 77.577],
  ["M6", 6.640, 82.977], ["M6", 17.440, 82.977], ["M6", 28.240, 82.977],
  ["M6", 39.040, 82.977], ["M6", 49.840, 82.977], ["M6", 60.640, 82.977],
  ["M6", 71.440, 82.977], ["M6", 82.240, 82.977], ["M6", 93.040, 82.977],
  ["M6", 103.840, 82.977], ["M6", 6.640, 88.377], ["M6", 17.440, 88.377],
  ["M6", 28.240, 88.377], ["M6", 39.040, 88.377], ["M6", 49.840, 88.377],
  ["M6", 60.640, 88.377], ["M6", 71.440, 88.377], ["M6", 82.240, 88.377],
  ["M6", 93.040, 88.377], ["M6", 103.840, 88.377], ["M6", 6.640, 93.777],
  ["M6", 17.440, 93.777], ["M6", 28.240, 93.777], ["M6", 39.040, 93.777],
  ["M6", 49.840, 93.777], ["M6", 60.640, 93.777], ["M6", 71.440, 93.777],
  ["M6", 82.240, 93.777], ["M6", 93.040, 93.777], ["M6", 103.840, 93.777],
]
# VSS: the crossings over u_lane3
sources.VSS = [
  ["M6", 9.128, 1.593], ["M6", 19.928, 1.593], ["M6", 30.728, 1.593],
  ["M6", 41.528, 1.593], ["M6", 52.328, 1.593], ["M6", 63.128, 1.593],
  ["M6", 73.928, 1.593], ["M6", 84.728, 1.593], ["M6", 95.528, 1.593],
  ["M6", 106.328, 1.593], ["M6", 9.128, 6.993], ["M6", 19.928, 6.993],
  ["M6", 30.728, 6.993], ["M6", 41.528, 6.993], ["M6", 52.328, 6.993],
  ["M6", 63.128, 6.993], ["M6", 73.928, 6.993], ["M6", 84.728, 6.993],
  ["M6", 95.528, 6.993], ["M6", 106.328, 6.993], ["M6", 9.128, 12.393],
  ["M6", 19.928, 12.393], ["M6", 30.728, 12.393], ["M6", 41.528, 12.393],
  ["M6", 52.328, 12.393], ["M6", 63.128, 12.393], ["M6", 73.928, 12.393],
  ["M6", 84.728, 12.393], ["M6", 95.528, 12.393], ["M6", 106.328, 12.393],
  ["M6", 9.128, 17.793], ["M6", 19.928, 17.793], ["M6", 30.728, 17.793],
  ["M6", 41.528, 17.793], ["M6", 52.328, 17.793], ["M6", 63.128, 17.793],
  ["M6", 73.928, 17.793], ["M6", 84.728, 17.793], ["M6", 95.528, 17.793],
  ["M6", 106.328, 17.793], ["M6", 9.128, 23.193], ["M6", 19.928, 23.193],
  ["M6", 30.728, 23.193], ["M6", 41.528, 23.193], ["M6", 52.328, 23.193],
  ["M6", 63.128, 23.193], ["M6", 73.928, 23.193], ["M6", 84.728, 23.193],
  ["M6", 95.528, 23.193], ["M6", 106.328, 23.193], ["M6", 9.128, 28.593],
  ["M6", 19.928, 28.593], ["M6", 30.728, 28.593], ["M6", 41.528, 28.593],
  ["M6", 52.328, 28.593], ["M6", 63.128, 28.593], ["M6", 73.928, 28.593],
  ["M6", 84.728, 28.593], ["M6", 95.528, 28.593], ["M6", 106.328, 28.593],
  ["M6", 9.128, 33.993], ["M6", 19.928, 33.993], ["M6", 30.728, 33.993],
  ["M6", 41.528, 33.993], ["M6", 52.328, 33.993], ["M6", 63.128, 33.993],
  ["M6", 73.928, 33.993], ["M6", 84.728, 33.993], ["M6", 95.528, 33.993],
  ["M6", 106.328, 33.993], ["M6", 9.128, 39.393], ["M6", 19.928, 39.393],
  ["M6", 30.728, 39.393], ["M6", 41.528, 39.393], ["M6", 52.328, 39.393],
  ["M6", 63.128, 39.393], ["M6", 73.928, 39.393], ["M6", 84.728, 39.393],
  ["M6", 95.528, 39.393], ["M6", 106.328, 39.393], ["M6", 9.128, 44.793],
  ["M6", 19.928, 44.793], ["M6", 30.728, 44.793], ["M6", 41.528, 44.793],
  ["M6", 52.328, 44.793], ["M6", 63.128, 44.793], ["M6", 73.928, 44.793],
  ["M6", 84.728, 44.793], ["M6", 95.528, 44.793], ["M6", 106.328, 44.793],
  ["M6", 9.128, 50.193], ["M6", 19.928, 50.193], ["M6", 30.728, 50.193],
  ["M6", 41.528, 50.193], ["M6", 52.328, 50.193], ["M6", 63.128, 50.193],
  ["M6", 73.928, 50.193], ["M6", 84.728, 50.193], ["M6", 95.528, 50.193],
  ["M6", 106.328, 50.193], ["M6", 9.128, 55.593], ["M6", 19.928, 55.593],
  ["M6", 30.728, 55.593], ["M6", 41.528, 55.593], ["M6", 52.328, 55.593],
  ["M6", 63.128, 55.593], ["M6", 73.928, 55.593], ["M6", 84.728, 55.593],
  ["M6", 95.528, 55.593], ["M6", 106.328, 55.593], ["M6", 9.128, 60.993],
  ["M6", 19.928, 60.993], ["M6", 30.728, 60.993], ["M6", 41.528, 60.993],
  ["M6", 52.328, 60.993], ["M6", 63.128, 60.993], ["M6", 73.928, 60.993],
  ["M6", 84.728, 60.993], ["M6", 95.528, 60.993], ["M6", 106.328, 60.993],
  ["M6", 9.128, 66.393], ["M6", 19.928, 66.393], ["M6", 30.728, 66.393],
  ["M6", 41.528, 66.393], ["M6", 52.328, 66.393], ["M6", 63.128, 66.393],
  ["M6", 73.928, 66.393], ["M6", 84.728, 66.393], ["M6", 95.528, 66.393],
  ["M6", 106.328, 66.393], ["M6", 9.128, 71.793], ["M6", 19.928, 71.793],
  ["M6", 30.728, 71.793], ["M6", 41.528, 71.793], ["M6", 52.328, 71.793],
  ["M6", 63.128, 71.793], ["M6", 73.928, 71.793], ["M6", 84.728, 71.793],
  ["M6", 95.528, 71.793], ["M6", 106.328, 71.793], ["M6", 9.128, 77.193],
  ["M6", 19.928, 77.193], ["M6", 30.728, 77.193], ["M6", 41.528, 77.193],
  ["M6", 52.328, 77.193], ["M6", 63.128, 77.193], ["M6", 73.928, 77.193],
  ["M6", 84.728, 77.193], ["M6", 95.528, 77.193], ["M6", 106.328, 77.193],
  ["M6", 9.128, 82.593], ["M6", 19.928, 82.593], ["M6", 30.728, 82.593],
  ["M6", 41.528, 82.593], ["M6", 52.328, 82.593], ["M6", 63.128, 82.593],
  ["M6", 73.928, 82.593], ["M6", 84.728, 82.593], ["M6", 95.528, 82.593],
  ["M6", 106.328, 82.593], ["M6", 9.128, 87.993], ["M6", 19.928, 87.993],
  ["M6", 30.728, 87.993], ["M6", 41.528, 87.993], ["M6", 52.328, 87.993],
  ["M6", 63.128, 87.993], ["M6", 73.928, 87.993], ["M6", 84.728, 87.993],
  ["M6", 95.528, 87.993], ["M6", 106.328, 87.993], ["M6", 9.128, 93.393],
  ["M6", 19.928, 93.393], ["M6", 30.728, 93.393], ["M6", 41.528, 93.393],
  ["M6", 52.328, 93.393], ["M6", 63.128, 93.393], ["M6", 73.928, 93.393],
  ["M6", 84.728, 93.393], ["M6", 95.528, 93.393], ["M6", 106.328, 93.393],
]

# ---- Structure ----
[[allow]]
what   = "constant_output"
names  = ["sts_cap_tx_count[0]", "sts_cap_obs_count[0]", "sts_cor_peak[0]", "sts_cor_peak[12]"]
reason = "the capture counts step by two samples, and the peak is twice a sum below 2^11, so these bits of the specified port widths are always zero"

# ---- Coverage ----
# The capture's gated clock runs while it is busy, on a start or in reset,
# and a start while idle is accepted. The last else of that block needs
# scan_en high.
[[coverage.exclude]]
module = "txeq_capture"
text   = ["end else if (busy) begin"]
reason = "with scan_en low no edge of the writer's gated clock finds the capture idle, out of reset and not accepting"
