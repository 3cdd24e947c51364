include = "signoff/jrx_chip.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "jrx_chip"                # the flow's build folder under build/; signoff run ... -D build=NAME

[files]
synth = "build/$build/synth/jrx_chip.v"
odb = "build/$build/final/jrx_chip.odb"
gds = "build/$build/final/jrx_chip.gds"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where a chain passes from a rising-edge flop to another clock branch"

# POWER
# The sign-off power window is the busiest phase of the full-load run, which the bench prints.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/jrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/jrx_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/jrx_bist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; scan_en and test_mode hold the chip in functional mode"

# COVERAGE
[[coverage.exclude]]
module = "jrx_dmd"
text = ["default: begin"]
reason = "state_t has 20 codes in 5 bits and no input leads to one of the 12 unused codes"

[[coverage.exclude]]
module = "jrx_mbist"
text = ["default: begin"]
reason = "state_t has 9 codes in 4 bits and no input leads to one of the 7 unused codes"

[[coverage.exclude]]
module = "jrx_ofifo"
text = ["default: begin"]
reason = "read_state_t has 7 codes in 3 bits and no input leads to the unused code"

[[coverage.exclude]]
module = "jrx_twiddle_rom"
text = ["default: {cos_part, sin_part} = '0;"]
reason = "the octant fold keeps index within 0 to 64, and every one of those values has its own case item"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["adc_sdata"]
to = ["u_core.u_adc.g_sync[*].u_sync.stage1_reg"]
reason = "ADC serial data have no clock of their own and are sampled mid-bit after a 2-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ofifo.stopped_reg", "u_core.host_select_core_reg", "u_core.host_toggle_reg", "u_core.req_toggle_reg", "u_core.resp_toggle_reg", "u_core.u_ofifo.g_read_sync[*].u_sync.d_reg", "u_core.u_ofifo.g_write_sync[*].u_sync.d_reg"]
reason = "toggles of the SPI and BIST handshakes, the host-clock watchdog toggle, the read side's stop acknowledge, the port B mux select and the FIFO's Gray pointer bits, each into a 2-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_core.u_clkrst.host_core_sync_n_reg", "u_core.u_clkrst.host_sync_n_reg", "u_core.u_clkrst.u_host_core_reset_sync.stage1_reg", "u_core.u_clkrst.u_host_reset_sync.stage1_reg"]
reason = "host reset asserts asynchronously and is released through its synchronizers on host_clk and on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.host_force_core_reg", "u_core.u_clkrst.host_sync_n_reg", "u_core.u_clkrst.mux_reset_n_reg"]
reason = "chip reset, and the host-side reset that follows it, assert asynchronously and are released through the synchronizers of each domain"

[[crossing]]
scheme = "static"
from = ["u_core.bist_data_reg", "u_core.bist_addr[*]_reg", "u_core.bist_b_req_reg", "u_core.bist_en_reg"]
to = ["u_core.u_sram_q.*"]
reason = "BIST drives port B of the FIFO memory only after the glitch-free mux has switched that port to clk; while port B runs on host_clk these registers hold still, and bist_en changes only with every enable of both ports low"

[[crossing]]
scheme = "static"
from = ["u_core.qb_req_reg", "u_core.qb_addr[*]_reg", "u_core.qb_rdata[*]_reg"]
modes = ["bist"]
reason = "in BIST the host read side is stopped by the handshake before port B is switched to clk, so its request, address and data hold still"

[[crossing]]
scheme = "static"
from = ["u_core.qb_rdata[*]_reg"]
to = ["u_core.qb_bist_fail_reg"]
reason = "the BIST fail flags load port B's read data only during BIST, when port B and its read register run on clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.resp_rdata[*]_reg"]
to = ["u_core.u_spi.shift[*]_reg"]
reason = "SPI read data are held in the core and loaded into the shift register only after the response toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.req_we_reg", "u_core.req_wdata[*]_reg", "u_core.req_addr[*]_reg"]
reason = "a completed SPI word is held on spi_sclk and loaded by the core only after the request toggle has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core.u_clkrst.core_sync_n_reg"]
reason = "the core reset clears the SPI held word and toggles; spi_sclk runs only inside a frame, and the interface document forbids a frame during reset, so the release meets no SCLK edge"

[[crossing]]
scheme = "other"
from = ["u_core.stop_req_reg", "u_core.fifo_level[*]_reg", "u_core.mbist_busy_reg"]
to = ["u_core.u_clkrst.u_host_request_sync.stage1_reg"]
reason = "the host read side's clock request is an OR of core registers into a 2-flop synchronizer; a glitch of the OR only opens the read side's clock gate for one cycle, which changes no state (listed as a weakness: a register ahead of the synchronizer would remove it)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.stop_req_reg"]
to = ["u_core.u_ofifo.u_stop_sync.stage1_reg"]
reason = "the BIST stop request into its own 2-flop synchronizer on host_clk"

# PADS
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "the board load of 5 pF that the specification gives is above the output pads' Liberty limits (0.7 to 2.6 pF, 1.2 ns), and within the range of their delay tables"
