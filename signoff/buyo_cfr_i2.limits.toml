# Buyo-CFR two-iteration derivative, one flat level: the specification's limits.
# The project's signoff/buyo_cfr_i2.toml includes this file and adds what follows
# the implementation (design, files, modes, macros, crossings, pending rows).

kind = "block"
kit = "asap7"

# The statement of work estimates about 80,000 placed cells for the planned two
# iterations. This is a ceiling at twice that, because synthesis settings alone
# move the count by half.
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each 256x32 SRAM is taken at 3 mW (estimate) on top of what its Liberty gives.
macro_mw = { fakeram7_256x32 = 3.0 }

# Compute clock 1.41 GHz in the functional mode.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# Scan shift at 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Samples from the upconverter
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.290]

# Samples to predistortion
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.320]

# Packet channel to the distant router
[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# Scan ports in the functional mode (scan_out follows the last flop of a chain)
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.320]

# Every port in scan shift, as shares of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput of the sustained workload: output samples per microsecond, with
# the source offering 2,048 samples in every 5,875 cycles (491.52 Msps at 1.41 GHz),
# counted over whole source patterns once output has started.
[[goal]]
figure = "bench_sample_msps"
min = 491.52

# Adaptation loop: cycles from the last status packet of an interval to the
# first output sample whose every iteration used the rebuilt pulse, worst over
# every run.
[[goal]]
figure = "bench_max_loop_cycles"
max = 640

# Latency in sample periods at the peak input rate, per iteration.
[[goal]]
figure = "latency_periods_per_iteration"
value = "bench_max_latency_periods / bench_iterations"
max = 150

# The latency is the same in every run.
[[goal]]
figure = "latency_spread_periods"
value = "bench_max_latency_periods - bench_min_latency_periods"
max = 0

# Outline fixed from the first synthesis at two iterations: 241.92 x 151.47 um
# die (1.597:1, long side east-west), from 58% starting utilization of the core.
[[goal]]
figure = "die_area_um2"
max = 36644
