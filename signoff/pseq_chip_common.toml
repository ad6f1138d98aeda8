# the sustained workload run; -D power_workload=test=bist prices the BIST run instead
[vars]
power_workload = "test=workload"

[files]
synth = "$build/synth/pseq_chip.v"
def = "$build/pnr/final.def"
gds = "$build/gds/pseq_chip.gds"

# The pad ring's LEF views are read beside the kit's core views, or a layout with pads can't be read.
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# corners, with the pad library beside the core cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the fail log's macro, the same on both dies
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# board loads on the output pads
[[timing.macro_pin]]
name = ["u_pad_ch_drive_*/pad", "u_pad_par_drive_*/pad"]
reason = "the 10 pF tester load lies inside the 30 mA pad's delay tables (2 to 30 pF) but above its Liberty capacitance limit (2.6 pF at the slow corner)"

[[timing.macro_pin]]
name = ["u_pad_ld_credit/pad", "u_pad_spi_miso/pad", "u_pad_pass_fail/pad", "u_pad_busy/pad"]
reason = "the 5 pF point-to-point board load lies inside the 16 mA pad's delay tables (1 to 15 pF) but above its Liberty capacitance limit (2.1 pF at the slow corner)"

# pins that the limits leave open
[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist"]
input_ns = [2.0, 6.0]

[[timing.port]]
name = ["pass_fail", "busy"]
modes = ["func", "bist"]
output_ns = [0.0, 2.6]
load_ff = 5000.0

[[timing.port]]
name = ["ld_credit", "spi_miso"]
modes = ["func", "bist"]
load_ff = 5000.0

[[timing.port]]
name = ["ld_data*", "ld_valid", "spi_cs_n", "spi_mosi", "rst_n", "scan_en"]
modes = ["shift"]
input_ns = [2.0, 12.0]

[[timing.port]]
name = ["ld_credit", "spi_miso", "pass_fail", "busy"]
modes = ["shift"]
output_ns = [-2.0, 8.0]
load_ff = 5000.0

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_load_port.u_fifo.wr_gray", "u_core.u_load_port.u_fifo.rd_gray"]
reason = "Gray-coded pointers of the load port's beat FIFO, one two-flop synchronizer per bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_load_port.u_credit_return.request", "u_core.u_load_port.u_credit_frame.ack"]
reason = "toggle request and acknowledge of the credit handshake between clk and ld_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.read_request", "u_core.u_spi.read_ack"]
reason = "level request and acknowledge of the SPI register read between spi_sclk and clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.frame_open"]
reason = "frame flag, set by the first SCLK edge of a frame and cleared by spi_cs_n, synchronized into clk to find the end of a frame"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_load_port.u_fifo.g_entry*"]
reason = "FIFO words, read only from entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_load_port.u_credit_return.request_buffer"]
reason = "buffer number held while the credit request toggle differs from its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.held_addr", "u_core.u_spi.held_wdata", "u_core.u_spi.write_idle"]
reason = "address, write data and write flag of a frame, still since its last clock edge and taken when the synchronized frame flag falls"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.read_data"]
reason = "register read data, held by the core and loaded into the MISO shift register only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clkrst.ld_rst_src_n"]
modes = ["func", "bist"]
reason = "load clock domain reset, asserted from a flop on clk by the core reset or the load-port reset, and released through the reset synchronizer on ld_clk"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en"]
stage = "layout"
reason = "scan flops, chains and the scan enable tree are put in after placement, and the functional modes hold both test pins low"

[power]
workload = "$power_workload"

# lock-up latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes between clock-tree branches; transparent while the launching flop's clock is low, used only in shift mode"

# registers clocked apart from their clock's mean arrival, for pin timing
[[timing.offset]]
name = ["u_core.u_fail_log.pass_fail*", "u_core.u_parallel.busy*"]
reason = "the status flops take clk from their own branch at the clock root by the west pads, so that pass_fail and busy reach their pins within the core period less the board's 2.6 ns at 125 MHz"

[[timing.offset]]
name = ["u_core.u_load_port.data_q*", "u_core.u_load_port.valid_q*"]
reason = "the load port's capture flops sit by their north pads on a short branch of ld_clk from the test clock mux at the ld_clk pad, so that setup and hold of the 4.5 ns input window both fit in the 7.77 ns load clock period"
