include = ["signoff/crowbar_rsq.limits.toml", "signoff/crowbar_rsq.sources.toml"]
design = "design.json"
patience = 4

[vars]
results = "build/crowbar_rsq/results"
odb = "build/crowbar_rsq/results/6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$odb"
gds = "$results/6_final.gds"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/crowbar_rsq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/crowbar_rsq_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# PORTS
# The specification gives irq no budget. The host samples it asynchronously, so we hold its
# path from register to pin to one clk period.
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["eg_ready"]
reason = "the receiver's ready is asynchronous and enters through the egress's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rx*_data"]
to = ["u_core.g_lane[*].u_lane.u_packer.capture_data[*]_reg"]
modes = ["func"]
reason = "each carrier's data is timed against its own rxN_clk at these capture flops (1.0 to 4.5 ns input delay); the pins read as asynchronous only because the functional mode's bound on the scan-in paths to the first scan flops' SCD pins ignores clock latency"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_lane[*].u_lane.u_fifo.read_binary[*]_reg", "u_core.g_lane[*].u_lane.u_fifo.read_gray[*]_reg", "u_core.g_lane[*].u_lane.u_fifo.u_write_sync.d[*]_reg"]
reason = "lane FIFO pointers cross in Gray code, one bit changing per move (the top bit is shared with the binary count)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.frame_toggle_reg", "u_core.u_spi.read_toggle_reg", "u_core.u_spi.read_ack_reg"]
reason = "SPI write and read requests and the read acknowledge are toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_lane[*].u_lane.u_fifo.g_row[*].data[*]_reg"]
reason = "FIFO rows are read only after the synchronized write pointer shows them written, and are not written again until the synchronized read pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_core.register_address[*]_reg", "u_core.u_regs.write_data[*]_reg", "u_core.u_spi.read_hold_flag_reg", "u_core.u_spi.read_hold[*]_reg"]
reason = "SPI address, write data and read data are held for the whole handshake and used only after the matching toggle is synchronized"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*", "core_spi_miso_reg"]
reason = "spi_sclk runs only while spi_cs_n is low, and spi_cs_n must be high when rst_n rises, so the SPI flops, the spi_miso output register among them, leave reset with their clock stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.g_lane[*].u_lane.soft_reset_reg"]
modes = ["func"]
reason = "rst_n and each lane's soft reset assert asynchronously and are released through a reset synchronizer per clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed so that the tester drives every reset from the pin on clk"

# PADS
[[timing.macro_pin]]
name = ["u_pad_eg_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the output pads' Liberty caps their load at 0.7 to 2.6 pF while the board's is 10 pF; their delay tables reach 15 pF and are used"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en low"
