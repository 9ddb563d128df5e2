include = "signoff/fec_module.limits.toml"
design = "designs/fec_module.json"

[vars]
# -D variant=timing for the partition after its ECOs (make fec_module-timing-eco)
variant = "base"
synthesized = "build/fec_module/results/asap7/fec_module/base"
results = "build/fec_module/results/asap7/fec_module/$variant"

[files]
synth = "$synthesized/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/fec_module_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/fec_module_shift.sdc"]

# port budgets, derived in the partition SDC from the top's wire lengths
[[timing.port]]
name = "phy_*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tx_*"
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dec_ready"
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hdr_*"
output_ns = [0.0, 0.3]
load_ff = 10

[[timing.port]]
name = "dec_*"
output_ns = [0.0, 0.3]
load_ff = 10

[[timing.port]]
name = "core_srst_n"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rx_rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_srst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# rx_clk into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_slots/request_toggle*"]
reason = "request toggle of a filled holding register and slot, through u_dispatch/u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_slots/rx_alive*"]
reason = "the rx side's reset state, through u_dispatch/u_alive_sync"

[[crossing]]
scheme = "qualified"
from = ["u_rx_syndrome/holding_syndromes*", "u_rx_syndrome/holding_header*"]
reason = "holding register, captured by core_clk only after its request toggle has passed u_dispatch/u_request_sync"

# core_clk into rx_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_dispatch/ack_toggle*"]
reason = "acknowledge toggle that frees the holding register, through u_rx_slots/u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_dispatch/permit*"]
reason = "the core side's permit for the rx side to leave reset, through u_rx_slots/u_permit_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_correct/free_gray*"]
reason = "Gray-coded free-slot pointer, one bit changes at a time, through u_rx_slots/g_free_sync"

# receive reset
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "asynchronous receive reset, synchronized by u_rx_reset_sync"

[[crossing]]
scheme = "other"
from = ["rx_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizer, and the tester holds the reset still while it shifts"

[[coverage.exclude]]
module = "fec_chien_forney"
text = ["default: count_ok = 1'b0;"]
reason = "degree_q is loaded only with 0, 1 or 2 by the degree logic, so the fourth code of the case never occurs"

# the partition's unit bench, which reaches dec_status: the top never passes
# it to its ports, so a frozen status (mutant of fec_correct's head load)
# shows only here
[[extra_bench]]
top = "fec_module_tb"
files = ["tb/unit/fec_module_tb.sv"]
plusargs = ["+rx_phase=0.9", "+rx_phase=0.1", "+rx_phase=0.5 +rx_period=0.998", "+rx_phase=0.5 +rx_period=1.003"]
timescale = "1ns/1ps"
