include = "signoff/top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth/pse_top.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/top_shift.sdc"]

# scan ports in functional mode carry no data, and the chip keeps them to 100 ps
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.10]
output_ns = [0.0, 0.10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock and asynchronous reset pins in functional mode
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[macro]]
name = "pse_tile"
lef = "build/tile/views/pse_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/pse_tile_slow.lib", typical = "build/tile/views/pse_tile_typical.lib", fast = "build/tile/views/pse_tile_fast.lib" }

[[macro]]
name = "pse_condition"
lef = "build/condition/views/pse_condition.lef"
gds = "build/condition/final.gds"
lib = { slow = "build/condition/views/pse_condition_slow.lib", typical = "build/condition/views/pse_condition_typical.lib", fast = "build/condition/views/pse_condition_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after floorplan and global placement"

# the crossing between the APB slave and the register block: a four-phase handshake with held data
# The APB slave takes a transfer on PSEL alone and answers with PREADY in the access phase: after an APB reset the
# setup phase may have passed unseen (rtl/pse_apb_slave.sv), so PENABLE carries nothing that the slave uses.
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave starts an access on psel alone and answers in the access phase (interface, APB access)"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.xreq", "u_regs.xack"]
reason = "request and acknowledge of the four-phase handshake, two stages each"

[[crossing]]
scheme = "qualified"
from = ["u_apb.xwrite", "u_apb.xwdata", "u_apb.xstrb", "u_apb.xaddr"]
reason = "request fields, held by the APB slave from its request until the acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xerr", "u_regs.xrdata"]
reason = "response, held by the register block from its acknowledge until the request falls"

# The condition unit's view gives no clock to the read-data bits that no field names (14, 15, 21 to 31), which are
# constant 0 (the condition unit's constant outputs). Each is named, so that a live bit is never taken as static.
[[crossing]]
scheme = "static"
from = ["u_condition.cfg_rdata[14]", "u_condition.cfg_rdata[15]", "u_condition.cfg_rdata[21]",
        "u_condition.cfg_rdata[22]", "u_condition.cfg_rdata[23]", "u_condition.cfg_rdata[24]",
        "u_condition.cfg_rdata[25]", "u_condition.cfg_rdata[26]", "u_condition.cfg_rdata[27]",
        "u_condition.cfg_rdata[28]", "u_condition.cfg_rdata[29]", "u_condition.cfg_rdata[30]",
        "u_condition.cfg_rdata[31]"]
to = ["u_regs.xrdata"]
reason = "constant bits of the condition unit's read data"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.rst_n_out", "u_core_reset.stage1"]
reason = "core reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.rst_n_out", "u_apb_reset.stage1"]
reason = "APB reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n_q"]
reason = "core reset state into the apb_pclk domain, so that the APB slave answers at once during a core reset"
