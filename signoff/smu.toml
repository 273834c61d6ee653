include = "signoff/smu.limits.toml"
design = "design.json"

# clk_axil is clk_core divided by two in the SoC with aligned rising edges
related_clocks = [["clk_core", "clk_axil"]]

[files]
synth = "build/smu/synth/smu.v"
def = "build/smu/final/smu.def"
gds = "build/smu/final/smu.gds"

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
lef = "build/smu_partition/views/smu_partition.lef"
gds = "build/smu_partition/final/smu_partition.gds"
lib = { slow = "build/smu_partition/views/smu_partition_slow.lib", typical = "build/smu_partition/views/smu_partition_typ.lib", fast = "build/smu_partition/views/smu_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and are tested by the scan shift simulation"
