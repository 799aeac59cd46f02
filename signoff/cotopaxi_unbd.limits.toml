# cotopaxi_unbd, flat on IHP SG13G2: limits of the specification

kind  = "block"
kit   = "ihp-sg13g2"
cells = 66000                  # ceiling, twice the planned 33,000 cells

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer        = "Metal5"    # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the SoC

[timing]
max_delay_ns = 8.695           # longest bound on a crossing or an asynchronous input

# Clocks by mode

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 8.695         # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["fabric_clk"]
modes          = ["func"]
period_ns      = 20.0          # 50 MHz
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 40.0          # 25 MHz scan shift
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["fabric_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.60]

# Port budgets by interface

[[timing.port]]
name      = ["s_axis_*"]       # west edge, input stream from the front end
modes     = ["func", "shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["m_axis_*"]       # south edge, output stream to the fabric
modes     = ["func", "shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_*"]         # south edge, scan chains while shifting
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]                # every port, clocks and resets included
driver  = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and latency

[[goal]]
figure = "bench_hop_cycles"    # longest core_clk interval between hop status records, samples back to back
max    = 49152

[[goal]]
figure = "bench_report_latency_cycles"   # last sample of a frame to its first burst report word, samples back to back
max    = 57500                           # 0.5 ms at 115 MHz

# Outline

[[goal]]
figure = "die_area_um2"        # 1.5:1 die at 52% utilization of the core less the keep-out, final cell area of the frozen RTL
max    = 4345000               # 2,551.68 x 1,701.00 um by the floorplan's own rule
