include = "signoff/siit_map.limits.toml"
design = "designs/siit_map_b0.json"

[files]
synth = "build/b0/siit_map/synth.v"
def = "build/b0/siit_map/final.def"
gds = "build/b0/siit_map/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/siit_map.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siit_map.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram/fakeram_256x128.sv"]

# The lanes' memories, for the top's testbench that tests the map where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sram/fakeram7_64x256.sv"]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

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
