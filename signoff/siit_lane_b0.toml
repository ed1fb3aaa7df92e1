include = "signoff/siit_lane.limits.toml"
design = "designs/siit_lane_b0.json"

[files]
synth = "build/b0/siit_lane/synth.v"
def = "build/b0/siit_lane/final.def"
gds = "build/b0/siit_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/siit_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siit_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sram/fakeram7_64x256.sv"]

# The map's memory, for the top's testbench that tests the lane where it stands
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram/fakeram_256x128.sv"]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "lkq_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "lkr_*"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["lkr_tag[4]", "lkr_tag[5]", "lkr_tag[10]", "lkr_tag[11]", "lkr_tag[16]", "lkr_tag[17]", "lkr_tag[22]", "lkr_tag[23]"]
reason = "tag bits 5 and 4 name response registers 8 to 31, which a lane with 8 response registers never sends; the map returns each tag as it came, and the interface keeps six bits for deeper bank queues"
