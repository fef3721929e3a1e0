include = "signoff/icic.limits.toml"
design = "design.json"

# Core period of the functional modes; the routed base is also timed at the
# ECO's 8.196 ns with -D core_period=8.196
[vars]
core_period = "8.51"
layout = "build/flow/6_final"

[files]
synth = "build/flow/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_512x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram_256x48_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD = "$core_period" }

# Scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin and stitches eight chains by location after global placement"

# AHB-Lite slave without wait states or errors
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the register file answers every transfer in its data phase with OKAY"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[7]", "hwdata[11]", "hwdata[15]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every register access is a full word, so the byte address, the size, the SEQ/NONSEQ distinction and the unused register bits are not read"

# Crossings between core_clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["cfg_valid_reg", "u_regs.config_ready_reg", "u_regs.config_request_reg", "u_regs.status_ready_reg", "u_regs.status_request_reg"]
reason = "request and acknowledge of the configuration and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_word[*]_reg", "u_regs.status_word[*]_reg"]
reason = "held words, taken only after the synchronized request shows them stable"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.sync_first_reg", "u_reset_sync.sync_second_reg"]
reason = "asserted asynchronously and released through the reset synchronizer"

# The kit's extra DRC rules take about 50 minutes on this die. A release
# leaves them out above 10,000 cells; they passed on the first routed
# database (runs: first routed run and sign-off).
[decks]
extra_rules = false
