include = "signoff/tcr_top.limits.toml"
design = "designs/tcr_top.json"
patience = 3

[vars]
top = "build/flow/tcr_top/results/asap7/tcr_top/base"
lane = "build/flow/tcr_lane/views"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# The eight partitions, from the routed partition's hand-off views
[[macro]]
name = "tcr_lane"
lef = "$lane/tcr_lane.lef"
gds = "$lane/tcr_lane.gds"
lib = { slow = "$lane/tcr_lane_SS.lib", typical = "$lane/tcr_lane_TT.lib", fast = "$lane/tcr_lane_FF.lib" }

# Scan ports in functional mode, where they carry no data but keep the
# scan flops' SI checks timed
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.200]

[[mode]]
name = "func"
sdc = ["flow/tcr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tcr_top/shift.sdc"]

# Resets
# Only functional mode is searched for crossings, since shift only moves
# the scan chains.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_regs.*", "ahb_hrdata*", "ahb_hreadyout_reg", "ahb_hresp_reg", "ahb_req_reg"]
modes = ["func"]
reason = "hresetn also resets the AHB-Lite slave from the next hclk edge, so that it takes nothing from a master already in reset. A register that samples the pin in its window enters reset one edge later, so the request fields have no reset, the request level is cut by the pin itself, and the 40 ns minimum pulse holds the slave in reset for the edges after (bench run resets)."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "each pin is asserted asynchronously and enters a two-flop synchroniser of its own clock"

# Register handshake between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["ahb_req_reg", "ack_reg", "core_up_reg"]
reason = "request and acknowledge levels of the register handshake, and the core domain's out-of-reset flag, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["req_addr[*]_reg", "req_wdata[*]_reg", "req_write_reg", "ack_rdata[*]_reg"]
reason = "held stable while the request or acknowledge level is up, and sampled only after that level has passed its synchroniser"

# Inputs the AHB-Lite slave has no use for
[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_htrans[0]"]
reason = "the slave takes 32-bit accesses only, so the size is not decoded, and it treats sequential and non-sequential transfers alike"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement and each partition's inside the partition, so both reach the scan ports only in the layout"

# Mutants
# Two mutants of the default draw pass every run because they are
# equivalent at the ports in function mode, which formal/ proves:
# merge_queue's 'kept >= 2'd2' of the pop case stuck at 1
# (mid_queue_equiv.sby), and steer's tick_q stuck at 1 (first_release.sby
# with tick_bank_equiv.sby). The command has no key that declares one
# mutant equivalent, and [[mutants.keep]] would take a whole module out of
# the draw, so no mutant entry is set here.

# Power enters at the bumps. Each bump feeds the M9 straps of its rail
# under its 16 um pad, one point a strap at the mesh's via nearest the
# pad's middle. make tcr_top-drop writes these points from the placed
# design, and they follow the partition's outline.
[power]
sources.VDD = [
  ["M9", 33.540, 15.580], ["M9", 38.180, 10.180], ["M9", 38.940, 15.580], ["M9", 44.340, 15.580],
  ["M9", 33.540, 58.780], ["M9", 38.940, 58.780], ["M9", 44.340, 58.780],
  ["M9", 33.540, 107.380], ["M9", 38.940, 107.380], ["M9", 44.340, 107.380],
  ["M9", 38.180, 155.980],
  ["M9", 79.234, 31.780], ["M9", 84.634, 31.780], ["M9", 90.034, 31.780],
  ["M9", 79.234, 85.780], ["M9", 84.634, 85.780], ["M9", 90.034, 85.780],
  ["M9", 79.234, 134.380], ["M9", 84.634, 134.380], ["M9", 90.034, 134.380],
  ["M9", 81.380, 182.980], ["M9", 92.180, 182.980],
  ["M9", 124.580, 10.180], ["M9", 124.928, 15.580], ["M9", 130.328, 15.580], ["M9", 135.380, 10.180], ["M9", 135.728, 15.580],
  ["M9", 124.928, 58.780], ["M9", 130.328, 58.780], ["M9", 135.728, 58.780],
  ["M9", 124.928, 107.380], ["M9", 130.328, 107.380], ["M9", 135.728, 107.380],
  ["M9", 124.580, 155.980], ["M9", 135.380, 155.980],
  ["M9", 153.636, 31.780], ["M9", 159.036, 31.780], ["M9", 164.436, 31.780],
  ["M9", 153.636, 85.780], ["M9", 159.036, 85.780], ["M9", 164.436, 85.780],
  ["M9", 153.636, 134.380], ["M9", 159.036, 134.380], ["M9", 164.436, 134.380],
  ["M9", 156.980, 182.980],
  ["M9", 199.330, 15.580], ["M9", 200.180, 10.180], ["M9", 204.730, 15.580], ["M9", 210.130, 15.580], ["M9", 210.980, 10.180],
  ["M9", 199.330, 58.780], ["M9", 204.730, 58.780], ["M9", 210.130, 58.780],
  ["M9", 199.330, 107.380], ["M9", 204.730, 107.380], ["M9", 210.130, 107.380],
  ["M9", 200.180, 155.980], ["M9", 210.980, 155.980],
  ["M9", 245.024, 31.780], ["M9", 250.424, 31.780], ["M9", 255.824, 31.780],
  ["M9", 245.024, 85.780], ["M9", 250.424, 85.780], ["M9", 255.824, 85.780],
  ["M9", 245.024, 134.380], ["M9", 250.424, 134.380], ["M9", 255.824, 134.380],
  ["M9", 243.380, 182.980], ["M9", 254.180, 182.980],
  ["M9", 273.732, 15.580], ["M9", 275.780, 10.180], ["M9", 279.132, 15.580], ["M9", 284.532, 15.580], ["M9", 286.580, 10.180],
  ["M9", 273.732, 58.780], ["M9", 279.132, 58.780], ["M9", 284.532, 58.780],
  ["M9", 273.732, 107.380], ["M9", 279.132, 107.380], ["M9", 284.532, 107.380],
  ["M9", 275.780, 155.980], ["M9", 286.580, 155.980],
  ["M9", 319.426, 31.780], ["M9", 324.826, 31.780], ["M9", 330.226, 31.780],
  ["M9", 319.426, 85.780], ["M9", 324.826, 85.780], ["M9", 330.226, 85.780],
  ["M9", 319.426, 134.380], ["M9", 324.826, 134.380], ["M9", 330.226, 134.380],
  ["M9", 318.980, 182.980], ["M9", 329.780, 182.980],
  ["M9", 362.180, 10.180], ["M9", 365.120, 15.580], ["M9", 370.520, 15.580], ["M9", 372.980, 10.180], ["M9", 375.920, 15.580],
  ["M9", 365.120, 58.780], ["M9", 370.520, 58.780], ["M9", 375.920, 58.780],
  ["M9", 365.120, 107.380], ["M9", 370.520, 107.380], ["M9", 375.920, 107.380],
  ["M9", 362.180, 155.980], ["M9", 372.980, 155.980],
  ["M9", 393.828, 31.780], ["M9", 399.228, 31.780], ["M9", 404.628, 31.780],
  ["M9", 393.828, 85.780], ["M9", 399.228, 85.780], ["M9", 404.628, 85.780],
  ["M9", 393.828, 134.380], ["M9", 399.228, 134.380], ["M9", 404.628, 134.380],
  ["M9", 394.580, 182.980], ["M9", 405.380, 182.980],
  ["M9", 437.780, 10.180], ["M9", 439.522, 15.580], ["M9", 444.922, 15.580], ["M9", 448.580, 10.180], ["M9", 450.322, 15.580],
  ["M9", 439.522, 58.780], ["M9", 444.922, 58.780], ["M9", 450.322, 58.780],
  ["M9", 439.522, 107.380], ["M9", 444.922, 107.380], ["M9", 450.322, 107.380],
  ["M9", 437.780, 155.980], ["M9", 448.580, 155.980],
  ["M9", 485.216, 31.780], ["M9", 490.616, 31.780], ["M9", 496.016, 31.780],
  ["M9", 485.216, 85.780], ["M9", 490.616, 85.780], ["M9", 496.016, 85.780],
  ["M9", 485.216, 134.380], ["M9", 490.616, 134.380], ["M9", 496.016, 134.380],
  ["M9", 491.780, 182.980],
  ["M9", 513.380, 10.180], ["M9", 513.924, 15.580], ["M9", 519.324, 15.580], ["M9", 524.180, 10.180], ["M9", 524.724, 15.580],
  ["M9", 513.924, 58.780], ["M9", 519.324, 58.780], ["M9", 524.724, 58.780],
  ["M9", 513.924, 107.380], ["M9", 519.324, 107.380], ["M9", 524.724, 107.380],
  ["M9", 513.380, 155.980], ["M9", 524.180, 155.980],
  ["M9", 559.618, 31.780], ["M9", 565.018, 31.780], ["M9", 570.418, 31.780],
  ["M9", 559.618, 85.780], ["M9", 565.018, 85.780], ["M9", 570.418, 85.780],
  ["M9", 559.618, 134.380], ["M9", 565.018, 134.380], ["M9", 570.418, 134.380],
  ["M9", 556.580, 182.980], ["M9", 567.380, 182.980],
  ["M9", 605.312, 15.580], ["M9", 610.580, 10.180], ["M9", 610.712, 15.580], ["M9", 616.112, 15.580],
  ["M9", 605.312, 58.780], ["M9", 610.712, 58.780], ["M9", 616.112, 58.780],
  ["M9", 605.312, 107.380], ["M9", 610.712, 107.380], ["M9", 616.112, 107.380],
  ["M9", 610.580, 155.980],
  ["M9", 634.020, 31.780], ["M9", 639.420, 31.780], ["M9", 644.820, 31.780],
  ["M9", 634.020, 85.780], ["M9", 639.420, 85.780], ["M9", 644.820, 85.780],
  ["M9", 634.020, 134.380], ["M9", 639.420, 134.380], ["M9", 644.820, 134.380],
  ["M9", 632.180, 182.980], ["M9", 642.980, 182.980],
  ["M9", 679.714, 15.580], ["M9", 685.114, 15.580], ["M9", 686.180, 10.180], ["M9", 690.514, 15.580],
  ["M9", 679.714, 58.780], ["M9", 685.114, 58.780], ["M9", 690.514, 58.780],
  ["M9", 679.714, 107.380], ["M9", 685.114, 107.380], ["M9", 690.514, 107.380],
  ["M9", 686.180, 155.980],
  ["M9", 725.408, 31.780], ["M9", 730.808, 31.780], ["M9", 736.208, 31.780],
  ["M9", 725.408, 85.780], ["M9", 730.808, 85.780], ["M9", 736.208, 85.780],
  ["M9", 725.408, 134.380], ["M9", 730.808, 134.380], ["M9", 736.208, 134.380],
  ["M9", 729.380, 182.980],
  ["M9", 750.980, 10.180], ["M9", 754.116, 15.580], ["M9", 759.516, 15.580], ["M9", 761.780, 10.180], ["M9", 764.916, 15.580],
  ["M9", 754.116, 58.780], ["M9", 759.516, 58.780], ["M9", 764.916, 58.780],
  ["M9", 754.116, 107.380], ["M9", 759.516, 107.380], ["M9", 764.916, 107.380],
  ["M9", 750.980, 155.980], ["M9", 761.780, 155.980],
  ["M9", 799.810, 31.780], ["M9", 805.210, 31.780], ["M9", 810.610, 31.780],
  ["M9", 799.810, 85.780], ["M9", 805.210, 85.780], ["M9", 810.610, 85.780],
  ["M9", 799.810, 134.380], ["M9", 805.210, 134.380], ["M9", 810.610, 134.380],
  ["M9", 804.980, 182.980],
  ["M9", 845.504, 15.580], ["M9", 848.180, 10.180], ["M9", 850.904, 15.580], ["M9", 856.304, 15.580], ["M9", 858.980, 10.180],
  ["M9", 845.504, 58.780], ["M9", 850.904, 58.780], ["M9", 856.304, 58.780],
  ["M9", 845.504, 107.380], ["M9", 850.904, 107.380], ["M9", 856.304, 107.380],
  ["M9", 848.180, 155.980], ["M9", 858.980, 155.980],
  ["M9", 874.212, 31.780], ["M9", 879.612, 31.780], ["M9", 885.012, 31.780],
  ["M9", 874.212, 85.780], ["M9", 879.612, 85.780], ["M9", 885.012, 85.780],
  ["M9", 874.212, 134.380], ["M9", 879.612, 134.380], ["M9", 885.012, 134.380],
  ["M9", 880.580, 182.980],
  ["M9", 919.906, 15.580], ["M9", 923.780, 10.180], ["M9", 925.306, 15.580], ["M9", 930.706, 15.580],
  ["M9", 919.906, 58.780], ["M9", 925.306, 58.780], ["M9", 930.706, 58.780],
  ["M9", 919.906, 107.380], ["M9", 925.306, 107.380], ["M9", 930.706, 107.380],
  ["M9", 923.780, 155.980],
  ["M9", 965.600, 31.780], ["M9", 971.000, 31.780], ["M9", 976.400, 31.780],
  ["M9", 965.600, 85.780], ["M9", 971.000, 85.780], ["M9", 976.400, 85.780],
  ["M9", 965.600, 134.380], ["M9", 971.000, 134.380], ["M9", 976.400, 134.380],
  ["M9", 966.980, 182.980], ["M9", 977.780, 182.980],
]
sources.VSS = [
  ["M9", 36.240, 34.480], ["M9", 41.640, 34.480],
  ["M9", 36.240, 83.080], ["M9", 41.640, 83.080],
  ["M9", 36.240, 131.680], ["M9", 41.640, 131.680],
  ["M9", 35.480, 185.680], ["M9", 46.280, 185.680],
  ["M9", 78.680, 7.480], ["M9", 89.480, 7.480],
  ["M9", 76.534, 56.080], ["M9", 81.934, 56.080], ["M9", 87.334, 56.080],
  ["M9", 76.534, 110.080], ["M9", 81.934, 110.080], ["M9", 87.334, 110.080],
  ["M9", 78.680, 158.680], ["M9", 89.480, 158.680],
  ["M9", 122.228, 34.480], ["M9", 127.628, 34.480], ["M9", 133.028, 34.480],
  ["M9", 122.228, 83.080], ["M9", 127.628, 83.080], ["M9", 133.028, 83.080],
  ["M9", 122.228, 131.680], ["M9", 127.628, 131.680], ["M9", 133.028, 131.680],
  ["M9", 121.880, 185.680], ["M9", 132.680, 185.680],
  ["M9", 154.280, 7.480], ["M9", 165.080, 7.480],
  ["M9", 150.936, 56.080], ["M9", 156.336, 56.080], ["M9", 161.736, 56.080],
  ["M9", 150.936, 110.080], ["M9", 156.336, 110.080], ["M9", 161.736, 110.080],
  ["M9", 154.280, 158.680], ["M9", 165.080, 158.680],
  ["M9", 196.630, 34.480], ["M9", 202.030, 34.480], ["M9", 207.430, 34.480],
  ["M9", 196.630, 83.080], ["M9", 202.030, 83.080], ["M9", 207.430, 83.080],
  ["M9", 196.630, 131.680], ["M9", 202.030, 131.680], ["M9", 207.430, 131.680],
  ["M9", 197.480, 185.680], ["M9", 208.280, 185.680],
  ["M9", 251.480, 7.480],
  ["M9", 242.324, 56.080], ["M9", 247.724, 56.080], ["M9", 253.124, 56.080],
  ["M9", 242.324, 110.080], ["M9", 247.724, 110.080], ["M9", 253.124, 110.080],
  ["M9", 251.480, 158.680],
  ["M9", 271.032, 34.480], ["M9", 276.432, 34.480], ["M9", 281.832, 34.480],
  ["M9", 271.032, 83.080], ["M9", 276.432, 83.080], ["M9", 281.832, 83.080],
  ["M9", 271.032, 131.680], ["M9", 276.432, 131.680], ["M9", 281.832, 131.680],
  ["M9", 273.080, 185.680], ["M9", 283.880, 185.680],
  ["M9", 316.280, 7.480], ["M9", 327.080, 7.480],
  ["M9", 316.726, 56.080], ["M9", 322.126, 56.080], ["M9", 327.526, 56.080],
  ["M9", 316.726, 110.080], ["M9", 322.126, 110.080], ["M9", 327.526, 110.080],
  ["M9", 316.280, 158.680], ["M9", 327.080, 158.680],
  ["M9", 362.420, 34.480], ["M9", 367.820, 34.480], ["M9", 373.220, 34.480],
  ["M9", 362.420, 83.080], ["M9", 367.820, 83.080], ["M9", 373.220, 83.080],
  ["M9", 362.420, 131.680], ["M9", 367.820, 131.680], ["M9", 373.220, 131.680],
  ["M9", 370.280, 185.680],
  ["M9", 391.880, 7.480], ["M9", 402.680, 7.480],
  ["M9", 391.128, 56.080], ["M9", 396.528, 56.080], ["M9", 401.928, 56.080],
  ["M9", 391.128, 110.080], ["M9", 396.528, 110.080], ["M9", 401.928, 110.080],
  ["M9", 391.880, 158.680], ["M9", 402.680, 158.680],
  ["M9", 436.822, 34.480], ["M9", 442.222, 34.480], ["M9", 447.622, 34.480],
  ["M9", 436.822, 83.080], ["M9", 442.222, 83.080], ["M9", 447.622, 83.080],
  ["M9", 436.822, 131.680], ["M9", 442.222, 131.680], ["M9", 447.622, 131.680],
  ["M9", 445.880, 185.680],
  ["M9", 489.080, 7.480],
  ["M9", 482.516, 56.080], ["M9", 487.916, 56.080], ["M9", 493.316, 56.080],
  ["M9", 482.516, 110.080], ["M9", 487.916, 110.080], ["M9", 493.316, 110.080],
  ["M9", 489.080, 158.680],
  ["M9", 511.224, 34.480], ["M9", 516.624, 34.480], ["M9", 522.024, 34.480],
  ["M9", 511.224, 83.080], ["M9", 516.624, 83.080], ["M9", 522.024, 83.080],
  ["M9", 511.224, 131.680], ["M9", 516.624, 131.680], ["M9", 522.024, 131.680],
  ["M9", 510.680, 185.680], ["M9", 521.480, 185.680],
  ["M9", 564.680, 7.480],
  ["M9", 556.918, 56.080], ["M9", 562.318, 56.080], ["M9", 567.718, 56.080],
  ["M9", 556.918, 110.080], ["M9", 562.318, 110.080], ["M9", 567.718, 110.080],
  ["M9", 564.680, 158.680],
  ["M9", 602.612, 34.480], ["M9", 608.012, 34.480], ["M9", 613.412, 34.480],
  ["M9", 602.612, 83.080], ["M9", 608.012, 83.080], ["M9", 613.412, 83.080],
  ["M9", 602.612, 131.680], ["M9", 608.012, 131.680], ["M9", 613.412, 131.680],
  ["M9", 607.880, 185.680], ["M9", 618.680, 185.680],
  ["M9", 640.280, 7.480],
  ["M9", 631.320, 56.080], ["M9", 636.720, 56.080], ["M9", 642.120, 56.080],
  ["M9", 631.320, 110.080], ["M9", 636.720, 110.080], ["M9", 642.120, 110.080],
  ["M9", 640.280, 158.680],
  ["M9", 677.014, 34.480], ["M9", 682.414, 34.480], ["M9", 687.814, 34.480],
  ["M9", 677.014, 83.080], ["M9", 682.414, 83.080], ["M9", 687.814, 83.080],
  ["M9", 677.014, 131.680], ["M9", 682.414, 131.680], ["M9", 687.814, 131.680],
  ["M9", 683.480, 185.680],
  ["M9", 726.680, 7.480], ["M9", 737.480, 7.480],
  ["M9", 722.708, 56.080], ["M9", 728.108, 56.080], ["M9", 733.508, 56.080],
  ["M9", 722.708, 110.080], ["M9", 728.108, 110.080], ["M9", 733.508, 110.080],
  ["M9", 726.680, 158.680], ["M9", 737.480, 158.680],
  ["M9", 756.816, 34.480], ["M9", 762.216, 34.480],
  ["M9", 756.816, 83.080], ["M9", 762.216, 83.080],
  ["M9", 756.816, 131.680], ["M9", 762.216, 131.680],
  ["M9", 759.080, 185.680],
  ["M9", 802.280, 7.480], ["M9", 813.080, 7.480],
  ["M9", 797.110, 56.080], ["M9", 802.510, 56.080], ["M9", 807.910, 56.080],
  ["M9", 797.110, 110.080], ["M9", 802.510, 110.080], ["M9", 807.910, 110.080],
  ["M9", 802.280, 158.680], ["M9", 813.080, 158.680],
  ["M9", 842.804, 34.480], ["M9", 848.204, 34.480], ["M9", 853.604, 34.480],
  ["M9", 842.804, 83.080], ["M9", 848.204, 83.080], ["M9", 853.604, 83.080],
  ["M9", 842.804, 131.680], ["M9", 848.204, 131.680], ["M9", 853.604, 131.680],
  ["M9", 845.480, 185.680], ["M9", 856.280, 185.680],
  ["M9", 877.880, 7.480],
  ["M9", 871.512, 56.080], ["M9", 876.912, 56.080], ["M9", 882.312, 56.080],
  ["M9", 871.512, 110.080], ["M9", 876.912, 110.080], ["M9", 882.312, 110.080],
  ["M9", 877.880, 158.680],
  ["M9", 917.206, 34.480], ["M9", 922.606, 34.480], ["M9", 928.006, 34.480],
  ["M9", 917.206, 83.080], ["M9", 922.606, 83.080], ["M9", 928.006, 83.080],
  ["M9", 917.206, 131.680], ["M9", 922.606, 131.680], ["M9", 928.006, 131.680],
  ["M9", 921.080, 185.680], ["M9", 931.880, 185.680],
  ["M9", 964.280, 7.480], ["M9", 975.080, 7.480],
  ["M9", 962.900, 56.080], ["M9", 968.300, 56.080], ["M9", 973.700, 56.080],
  ["M9", 962.900, 110.080], ["M9", 968.300, 110.080], ["M9", 973.700, 110.080],
  ["M9", 964.280, 158.680], ["M9", 975.080, 158.680],
]
