# Klausen-JRX multi-user JANUS gateway receiver: one flat chip level with its pad ring.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                     # twice the planned 32,000 placed cells

[limits]
ir_drop_pct = 1.6                 # 2% at 1.25 times full-load power; static drop is linear in current

[timing]
max_delay_ns = 8.0                # every crossing and asynchronous input, under one core period

# CLOCKS
[[timing.clock]]
name = "clk"                      # core clock, 1,440 cycles per sample
modes = ["func", "bist"]
period_ns = 8.477
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "adc_bclk"                 # ADC bit clock, core clock divided by 60
modes = ["func", "bist"]
period_ns = 508.62
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "host_clk"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"                 # scan shift on four chains
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000                    # board trace and one receiver

[[timing.port]]
name = "host_ready"
modes = ["func", "bist"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "host_data*"
modes = ["func", "bist"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "host_valid"
modes = ["func", "bist"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 20.0]

[power]
workload = "test=full_load"       # four live hydrophones, all eight contexts busy

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true                    # filled chip

# GOALS
[[goal]]
figure = "bench_hop_cycles"       # FIGURE hop_cycles: worst hop, all four hydrophones channelized and correlated
max = 60000

[[goal]]
figure = "die_area_um2"           # square die for 53% utilization of the frozen RTL's cells and macros (2,848 um side)
max = 8112000
