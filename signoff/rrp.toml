include = ["signoff/rrp.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[vars]
results = "rrp"                  # the flow's results folder under build/

[files]
synth = "build/$results/1_synth.v"
def = "build/$results/6_final.def"
gds = "build/$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The reorder partition, placed twice, with the views of its own run. It is simulated as its RTL.
[[macro]]
name = "rrp_reorder"
lef = "build/rrp_reorder/views/rrp_reorder.lef"
gds = "build/rrp_reorder/views/rrp_reorder.gds"
lib = { SS = "build/rrp_reorder/views/rrp_reorder_SS.lib", TT = "build/rrp_reorder/views/rrp_reorder_TT.lib", FF = "build/rrp_reorder/views/rrp_reorder_FF.lib" }

# The partition's timing views carry no power, so each copy draws exactly this at its supply pins in the
# top's power and drop checks. It is the partition's first whole sign-off run (layout of the flow of
# commit cc72ab3, channel 0's workload at TT): 13.30 mW of cells and 42.97 mW of memories with their adders.
[power.macro_mw]
rrp_reorder = 56.27

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "rrp_reorder/scan_in[0]" = 0, "rrp_reorder/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched in the layout; the stitch drives each partition's scan inputs from a segment of top flip-flops where the RTL takes them from the scan pins, and the partition reads them only while scan_en is high"

# EXTRA BENCH RUNS
# design.json holds the twelve runs that the bench may have, so the runs of the APB clock switch stand
# here. They start from all zeros, all ones and a random state, with scan_clk low from time zero.
[[extra_bench]]
top = "rrp_tb"
files = ["tb/rrp_tb_pkg.sv", "tb/rrp_tb.sv"]
plusargs = { apb_clock_zeros = "+test=apb_clock +verilator+rand+reset+0", apb_clock_ones = "+test=apb_clock +verilator+rand+reset+1", apb_clock_random = "+test=apb_clock +verilator+rand+reset+2 +verilator+seed+3" }

# GENERATED FILES
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/$results/power_sources_signoff.toml"


# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]",
  "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
  "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
  "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
  "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the writable fields (CTRL and IRQ_STATUS) hold bits 4 to 0, and a write that clears a counter ignores its data"

# CROSSINGS
# The scan_out entry comes first, because the last flip-flop of a chain may also start another crossing.
[[crossing]]
scheme = "static"
from = ["g_channel[*].u_reorder.alloc_base[0]", "g_channel[*].u_reorder.alloc_base[1]", "g_channel[*].u_reorder.alloc_base[2]",
  "g_channel[*].u_reorder.events[0]", "g_channel[*].u_reorder.events[1]", "g_channel[*].u_reorder.events[2]",
  "g_channel[*].u_reorder.events[7]"]
reason = "the partition ties these outputs to constants (listed in its own structure check), so its timing view has no arc for them and they never change"

[[crossing]]
scheme = "other"
modes = ["func", "capture"]
from = ["*"]
to = ["scan_out"]
reason = "the chain outputs are strobed only while shifting, when every chain runs on scan_clk"

[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_fifo.read_gray", "g_channel[*].u_fifo.write_gray", "g_channel[*].u_fifo.write_overflow",
  "u_apb_bridge.ack_toggle", "u_apb_bridge.link", "u_apb_bridge.link_ack", "u_apb_bridge.req_toggle",
  "u_core_occ.u_clock_mux.clk0_busy", "u_core_occ.u_clock_mux.clk1_busy", "u_dfi_occ.u_clock_mux.clk0_busy",
  "u_dfi_occ.u_clock_mux.clk1_busy", "u_regs.irq"]
reason = "Gray FIFO pointers, the overflow flag, the APB request and acknowledge words, the interrupt and the clock switches' busy flags each enter a two-flop synchronizer; each APB word (link and toggle) is taken only when two resolved samples agree, so a mix of old and new bits is never acted on"

[[crossing]]
scheme = "reset"
from = ["u_apb_clock_mux.u_clock_mux.clk0_busy", "u_apb_clock_mux.u_clock_mux.clk1_busy"]
reason = "the APB clock switch's busy flags enter two-flop synchronizers whose flops are cleared by the domain's raw reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_wdata", "u_apb_bridge.hold_addr"]
to = ["u_apb_bridge.reg_write", "u_apb_bridge.reg_wdata", "u_apb_bridge.reg_addr"]
reason = "the access is held in the APB domain until its acknowledge, and the core side loads it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.resp_error", "u_apb_bridge.resp_rdata"]
to = ["u_apb_bridge.pslverr", "u_apb_bridge.prdata"]
reason = "the response is held in the core domain, and the APB side loads it on the synchronized acknowledge toggle"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_rst_apb_sync.first", "u_core_rst_sync.first"]
reason = "the core reset enters the data input of its two-flop synchronizers in the core and APB domains, so the domains see its assertion and release only at clock edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["dfi_rst_n"]
to = ["u_dfi_rst_core_sync.first", "u_dfi_rst_sync.first"]
reason = "the dfi reset enters the data input of its two-flop synchronizers in the dfi and core domains, so the domains see its assertion and release only at clock edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_rst_n"]
to = ["u_apb_rst_sync.first"]
reason = "the APB reset enters the data input of its two-flop synchronizer, so the APB domain sees its assertion and release only at clock edges"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "dfi_rst_n", "apb_rst_n"]
reason = "besides its synchronizers, each reset pin reaches only the asynchronous clears of its clock switch, which set the values that the switch's flip-flops already hold while test_mode is low and the functional clock is passed, so the clear changes no register in functional operation; at power-up it selects the functional clock"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["core_rst_n", "dfi_rst_n", "apb_rst_n"]
reason = "in test mode the synchronizers are bypassed and the tester holds the resets steady through capture"
