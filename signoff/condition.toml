include = "signoff/condition.limits.toml"
design = "designs/condition.json"

[files]
synth = "build/condition/synth/pse_condition.v"
odb = "build/condition/final.odb"
gds = "build/condition/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/condition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/condition_shift.sdc"]

# port budgets against the top's registers and channel wires; the reset and the configuration inputs come straight
# from a register of the top in the next channel
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# memories of the rest of the engine, for the top's bench that tests this block where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after floorplan and global placement"

# configuration words: bits 14, 15 and 21 to 31 belong to no field of INIT_STATE or SIG[n]
[[allow]]
what = "constant_output"
names = ["cfg_rdata[14]", "cfg_rdata[15]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]",
         "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]",
         "cfg_rdata[31]"]
reason = "bits that the INIT_STATE and SIG[n] tables do not name read 0 (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]",
         "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]",
         "cfg_wdata[31]"]
reason = "bits that the INIT_STATE and SIG[n] tables do not name are ignored on a write (interface, Registers)"
