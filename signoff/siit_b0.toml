include = ["signoff/siit.limits.toml", "signoff/siit.power.toml"]
design = "designs/siit_b0.json"
patience = 3

[files]
synth = "build/b0/siit/synth.v"
def = "build/b0/siit/final.def"
gds = "build/b0/siit/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/siit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siit.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.core_ack"]
reason = "four-phase request and acknowledge between the APB and core clocks, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_wdata"]
to = ["u_regs.select_bank", "u_regs.select_config", "u_regs.select_lane", "u_regs.access_write", "u_regs.access_wdata"]
reason = "the APB side loads the request fields a cycle before the request rises and holds them until the acknowledge falls; the core side takes them under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "the core side holds the read data and error while its acknowledge is high; the APB side takes them under the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
reason = "asynchronous reset pins, each synchronized to its own clock"

# The partitions after their B0 change, with the views and sign-off reports of their own B0 runs
[[macro]]
name = "siit_lane"
lef = "build/b0/siit_lane/siit_lane.lef"
gds = "build/b0/siit_lane/final.gds"
lib = { slow = "build/b0/siit_lane/siit_lane.slow.lib", typical = "build/b0/siit_lane/siit_lane.typical.lib", fast = "build/b0/siit_lane/siit_lane.fast.lib" }
report = "build/signoff/siit_lane_b0/report.json"

[[macro]]
name = "siit_map"
lef = "build/b0/siit_map/siit_map.lef"
gds = "build/b0/siit_map/final.gds"
lib = { slow = "build/b0/siit_map/siit_map.slow.lib", typical = "build/b0/siit_map/siit_map.typical.lib", fast = "build/b0/siit_map/siit_map.fast.lib" }
report = "build/signoff/siit_map_b0/report.json"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word at a word-aligned address, so the byte address bits 1 and 0 are not decoded"
