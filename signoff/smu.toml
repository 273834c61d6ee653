include = "signoff/smu.limits.toml"
design = "design.json"

# The top's decks read the whole die, partitions included, so every tool gets three times its time.
patience = 3

# clk_axil is clk_core divided by two in the SoC with aligned rising edges
related_clocks = [["clk_core", "clk_axil"]]

# another build folder can be judged with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/smu/synth/smu.v"
def = "$build/smu/final/smu.def"
gds = "$build/smu/final/smu.gds"

[[mode]]
name = "func"
sdc = ["constraints/smu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smu/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the testbench's model can hold one bit stuck on either port in BIST reads
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "smu_partition"
lef = "$build/smu_partition/def_views/smu_partition.lef"
gds = "$build/smu_partition/final/smu_partition.gds"
lib = { slow = "$build/smu_partition/def_views/smu_partition_slow.lib", typical = "$build/smu_partition/def_views/smu_partition_typ.lib", fast = "$build/smu_partition/def_views/smu_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and are tested by the scan shift simulation"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "bit 0 of a response is 0 for both OKAY and SLVERR, as the interface description gives"

[[allow]]
what = "unread_input"
names = ["kp_data[278]", "kp_data[279]", "kp_data[280]", "kp_data[281]", "kp_data[282]", "kp_data[283]", "kp_data[284]", "kp_data[285]", "kp_data[286]", "kp_data[287]"]
reason = "bits 287 to 278 of a keypoint record are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the two byte-address bits do not select one"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable register field lies in bits 15 to 11 or 31 to 27"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_path.u_pixel_in.u_fifo_left.rd_gray", "u_pixel_path.u_pixel_in.u_fifo_left.wr_gray", "u_pixel_path.u_pixel_in.u_fifo_right.rd_gray", "u_pixel_path.u_pixel_in.u_fifo_right.wr_gray"]
reason = "the pixel FIFOs pass Gray-coded pointers between clk_pix and clk_core through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_path.u_pixel_in.u_fifo_left.g_entry[0].entry", "u_pixel_path.u_pixel_in.u_fifo_left.g_entry[1].entry", "u_pixel_path.u_pixel_in.u_fifo_left.g_entry[2].entry", "u_pixel_path.u_pixel_in.u_fifo_left.g_entry[3].entry", "u_pixel_path.u_pixel_in.u_fifo_left.g_entry[4].entry", "u_pixel_path.u_pixel_in.u_fifo_left.g_entry[5].entry", "u_pixel_path.u_pixel_in.u_fifo_left.g_entry[6].entry", "u_pixel_path.u_pixel_in.u_fifo_left.g_entry[7].entry", "u_pixel_path.u_pixel_in.u_fifo_right.g_entry[0].entry", "u_pixel_path.u_pixel_in.u_fifo_right.g_entry[1].entry", "u_pixel_path.u_pixel_in.u_fifo_right.g_entry[2].entry", "u_pixel_path.u_pixel_in.u_fifo_right.g_entry[3].entry", "u_pixel_path.u_pixel_in.u_fifo_right.g_entry[4].entry", "u_pixel_path.u_pixel_in.u_fifo_right.g_entry[5].entry", "u_pixel_path.u_pixel_in.u_fifo_right.g_entry[6].entry", "u_pixel_path.u_pixel_in.u_fifo_right.g_entry[7].entry"]
reason = "a FIFO entry is read on clk_core only after its write pointer has passed the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
reason = "the BIST request from the TAP reaches clk_core through a two-stage synchronizer and is acknowledged back"

[[crossing]]
scheme = "synchroniser"
from = ["u_test.status_valid"]
to = ["u_tap.u_status_valid_sync.stage1"]
reason = "the BIST status is flagged valid to jtag_tck through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_test.status_valid", "u_test.macro_done", "u_test.macro_fail"]
to = ["u_tap.dr_shift"]
reason = "Capture-DR takes the BIST status only while the synchronized valid flag is high, and the status holds still while the flag is set"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axil_n", "rst_pix_n"]
modes = ["func"]
reason = "each raw reset is asserted asynchronously and released through the reset synchronizers of its domains"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "TRST resets the TAP asynchronously, and the tester holds TMS high while it releases TRST (IEEE 1149.1), so the TAP stays in Test-Logic-Reset at the first TCK edges"

# The SoC feeds each rail at its six TopMetal2 taps alone, three on each of the north and south edges.
# Power and drops are those of the full-load run's steady band time, whose
# ends the workload prints. Each partition enters at its own power over the
# same window, 13.75 mW in its release 2.1 sign-off run (run 36).
[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"
macro_mw.smu_partition = 13.75
sources.VDD = [["TopMetal2", 677.68, 2999.0], ["TopMetal2", 1997.68, 2999.0], ["TopMetal2", 3317.68, 2999.0], ["TopMetal2", 2637.68, 2.0], ["TopMetal2", 3157.68, 2.0], ["TopMetal2", 3677.68, 2.0]]
sources.VSS = [["TopMetal2", 657.68, 2999.0], ["TopMetal2", 1977.68, 2999.0], ["TopMetal2", 3297.68, 2999.0], ["TopMetal2", 2657.68, 2.0], ["TopMetal2", 3177.68, 2.0], ["TopMetal2", 3697.68, 2.0]]
