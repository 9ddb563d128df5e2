include = "signoff/holbaek_fec.limits.toml"
design = "designs/holbaek_fec.json"
# four partitions and the strip, about 230,000 cells flat
patience = 3

[vars]
results = "build/holbaek_fec/results/asap7/holbaek_fec/base"
partition = "build/fec_module/results/asap7/fec_module/base"
views = "build/fec_module/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/holbaek_fec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/holbaek_fec_shift.sdc"]

# power bumps on the M9 straps, 54 um rows with VDD and VSS alternating on every
# other strap pair; the two lines below are printed by flow/scripts/bump_sources.py
[power]
sources.VDD = [["M9", 8.28, 27.0], ["M9", 73.08, 27.0], ["M9", 137.88, 27.0], ["M9", 202.68, 27.0], ["M9", 267.48, 27.0], ["M9", 332.28, 27.0], ["M9", 397.08, 27.0], ["M9", 461.88, 27.0], ["M9", 526.68, 27.0], ["M9", 591.48, 27.0], ["M9", 8.28, 81.0], ["M9", 73.08, 81.0], ["M9", 137.88, 81.0], ["M9", 202.68, 81.0], ["M9", 267.48, 81.0], ["M9", 332.28, 81.0], ["M9", 397.08, 81.0], ["M9", 461.88, 81.0], ["M9", 526.68, 81.0], ["M9", 591.48, 81.0], ["M9", 8.28, 135.0], ["M9", 73.08, 135.0], ["M9", 137.88, 135.0], ["M9", 202.68, 135.0], ["M9", 267.48, 135.0], ["M9", 332.28, 135.0], ["M9", 397.08, 135.0], ["M9", 461.88, 135.0], ["M9", 526.68, 135.0], ["M9", 591.48, 135.0], ["M9", 8.28, 189.0], ["M9", 73.08, 189.0], ["M9", 137.88, 189.0], ["M9", 202.68, 189.0], ["M9", 267.48, 189.0], ["M9", 332.28, 189.0], ["M9", 397.08, 189.0], ["M9", 461.88, 189.0], ["M9", 526.68, 189.0], ["M9", 591.48, 189.0]]
sources.VSS = [["M9", 37.48, 27.0], ["M9", 102.28, 27.0], ["M9", 167.08, 27.0], ["M9", 231.88, 27.0], ["M9", 296.68, 27.0], ["M9", 361.48, 27.0], ["M9", 426.28, 27.0], ["M9", 491.08, 27.0], ["M9", 555.88, 27.0], ["M9", 620.68, 27.0], ["M9", 37.48, 81.0], ["M9", 102.28, 81.0], ["M9", 167.08, 81.0], ["M9", 231.88, 81.0], ["M9", 296.68, 81.0], ["M9", 361.48, 81.0], ["M9", 426.28, 81.0], ["M9", 491.08, 81.0], ["M9", 555.88, 81.0], ["M9", 620.68, 81.0], ["M9", 37.48, 135.0], ["M9", 102.28, 135.0], ["M9", 167.08, 135.0], ["M9", 231.88, 135.0], ["M9", 296.68, 135.0], ["M9", 361.48, 135.0], ["M9", 426.28, 135.0], ["M9", 491.08, 135.0], ["M9", 555.88, 135.0], ["M9", 620.68, 135.0], ["M9", 37.48, 189.0], ["M9", 102.28, 189.0], ["M9", 167.08, 189.0], ["M9", 231.88, 189.0], ["M9", 296.68, 189.0], ["M9", 361.48, 189.0], ["M9", 426.28, 189.0], ["M9", 491.08, 189.0], ["M9", 555.88, 189.0], ["M9", 620.68, 189.0]]

# drivers and loads beside the specification's budgets
[[timing.port]]
name = "phy_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "adp_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_p*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
# functional mode holds scan_en low: the scan inputs select nothing and nothing
# reads the scan outputs. Chains 0 to 15 start and end in the partitions, up to
# 500 um from the corner, and keep nearly the whole cycle
# (flow/sdc/holbaek_fec_func.sdc)
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_rst*_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_rst*_n"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "adp_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_clk*"
driver = "BUFx4_ASAP7_75t_R"

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# the placed partition's views, each written in a session of one corner
[[macro]]
name = "fec_module"
lef = "$views/fec_module.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$views/fec_module_slow.lib", typical = "$views/fec_module_typical.lib", fast = "$views/fec_module_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains 16-19 stitched after global placement; chains 0-15 run through the partitions"

# apb_clk into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb/request_toggle*"]
reason = "APB request toggle, through u_apb/u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb/apb_clear*"]
reason = "the APB side's reset state, through u_apb/u_apb_state_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb/access_w*"]
reason = "request held from its toggle until the acknowledge returns, captured after u_apb/u_request_sync"

# core_clk into apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb/acknowledge_toggle*"]
reason = "acknowledge toggle, through u_apb/u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset/partition_pipe*"]
reason = "the core side's reset state, through u_apb/u_core_state_sync; synthesis merges u_reset/shared_pipe into the equal u_reset/partition_pipe[1] (holbaek_fec sign-off 1 found the crossing from partition_pipe[1][1])"

[[crossing]]
scheme = "qualified"
from = ["u_apb/response_data*"]
reason = "read data held from the acknowledge toggle until the next request, captured after u_apb/u_acknowledge_sync"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous resets, synchronized by u_reset/u_core_sync and u_reset/u_apb_sync"

[[crossing]]
scheme = "other"
from = ["rx_rst0_n", "rx_rst1_n", "rx_rst2_n", "rx_rst3_n"]
modes = ["func"]
reason = "each runs straight to its partition, which synchronizes it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n", "rx_rst0_n", "rx_rst1_n", "rx_rst2_n", "rx_rst3_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, and the tester holds the resets still while it shifts"

[[coverage.exclude]]
module = "fec_chien_forney"
text = ["default: count_ok = 1'b0;"]
reason = "degree_q is loaded only with 0, 1 or 2 by the degree logic, so the fourth code of the case never occurs"

# CONTROL is the one writable register with data, and its field is [11:0]
# (replay_timeout); the counters clear on a write of any value, and the
# register map has no bit above 11 to write ("Registers" in the interface
# document), so the APB block registers only apb_pwdata[11:0]
[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register map has no writable bit above 11: CONTROL holds replay_timeout in [11:0], a write of any value clears a counter, and writes to ID and STATUS have no effect"
