include = ["signoff/hsc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[vars]
results = "build/flow/orfs/results/sky130hd/hsc/base"
layout = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$layout.odb"
gds = "$results/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=line"

# Cases that no run of the locked bench plays: a stream that fills its last word, and a coefficient slot that the
# transform reaches a block ahead of the coder. The runs are described in the bench's header; make test-extra
# shows them failing on the faults that they are for.
[[extra_bench]]
top = "hsc_extra_tb"
files = ["tb/hsc_fetch_model.sv", "tb/hsc_downlink_model.sv", "tb/hsc_apb_master.sv", "tests/bench/hsc_extra_tb.sv"]
plusargs = ["+test=aligned +end_hold=0", "+test=aligned +end_hold=40", "+test=slot_reuse"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["sim/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["sim/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[allow]]
what = "constant_output"
names = ["apb_prdata[5]", "apb_prdata[6]", "apb_prdata[7]", "apb_prdata[8]", "apb_prdata[9]", "apb_prdata[10]", "apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]"]
reason = "no register has a field in read-data bits 15 to 5, so they always read 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, so the byte address bits select nothing"

[[allow]]
what = "unread_input"
names = ["fetch_rdata[12]", "fetch_rdata[13]", "fetch_rdata[14]", "fetch_rdata[15]", "fetch_rdata[28]", "fetch_rdata[29]", "fetch_rdata[30]", "fetch_rdata[31]", "fetch_rdata[44]", "fetch_rdata[45]", "fetch_rdata[46]", "fetch_rdata[47]", "fetch_rdata[60]", "fetch_rdata[61]", "fetch_rdata[62]", "fetch_rdata[63]"]
reason = "each 16-bit sample field carries a 12-bit sample in bits 11 to 0; bits 15 to 12 are unused"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2"]
reason = "raw core reset, asserted asynchronously and released through the two-stage synchronizer in clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_reset_sync_apb.stage1", "u_reset_sync_apb.stage2"]
reason = "raw APB reset, asserted asynchronously and released through the two-stage synchronizer in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_request_core", "u_apb_regs.cfg_acknowledge", "u_apb_regs.status_request", "u_apb_regs.status_acknowledge_core"]
reason = "request and acknowledge of the two four-phase handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot_enable", "u_apb_regs.snapshot_pixels", "u_apb_regs.snapshot_width"]
reason = "configuration snapshot, held by the APB side while the core's request is high; the core's capture gate opens on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.status_busy_held", "u_apb_regs.status_blocks_held"]
reason = "status snapshot, held by the core while the APB side's request is high; the APB capture gate opens on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the kit's 0.04 ns limit on these SRAM pins is met by no cell; the SDC's max transition holds them"

[[timing.port]]
name = "fetch_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "dl_*"
modes = ["shift"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 6.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.5]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10

[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "pclk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "presetn"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"
