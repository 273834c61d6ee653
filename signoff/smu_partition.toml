include = "signoff/smu_partition.limits.toml"
design = "designs/smu_partition.json"

[files]
synth = "build/smu_partition/synth/smu_partition.v"
def = "build/smu_partition/final/smu_partition.def"
gds = "build/smu_partition/final/smu_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/smu_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smu_partition/shift.sdc"]

# partition port budgets: a flop at each pin on both sides leaves half a period to each side
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the testbench's model can hold one bit stuck on either port in BIST reads
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and are tested by the scan shift simulation"

[[allow]]
what = "unread_input"
names = ["ent_wr_data"]
reason = "ent_wr_data carries a whole left entry word, and only bits 30:13 are written, under the entry SRAM's bit mask"

[[allow]]
what = "unread_input"
names = ["lbc_group[5]"]
reason = "with eight comparators a band of 256 lefts needs at most 32 groups, so bit 5 of the group number is always low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset arrives synchronized from the top, whose synchronizer test mode already holds inactive"

# Power and drops are those of the full-load run's steady band time, whose
# ends the workload prints.
[power]
from_ns = "window_from_ns"
to_ns = "window_to_ns"
