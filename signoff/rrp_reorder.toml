include = "signoff/rrp_reorder.limits.toml"
design = "designs/rrp_reorder.json"

[vars]
results = "rrp_reorder"          # the flow's results folder under build/

[files]
synth = "build/$results/1_synth.v"
def = "build/$results/6_final.def"
gds = "build/$results/6_final.gds"

# MODES
# The clock pin carries core_clk in func and capture and scan_clk in shift.
[[mode]]
name = "func"
sdc = ["constraints/rrp_reorder/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrp_reorder/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rrp_reorder/capture.sdc"]

# PORT BUDGETS
# The partition's own budgets, derived in the design plan (Levels) from the flat layout's paths across its
# edge. Each counts from the mean clock arrival at the partition's registers.
[[timing.port]]
name = ["wb_valid*", "wb_slot*", "wb_meta*", "wb_corrected*", "wb_uncorrectable*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.12]

[[timing.port]]
name = ["wb_data*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.18]

[[timing.port]]
name = ["acc_*", "rst_n", "rq_ready", "log_enable", "log_rd_valid", "log_rd_index*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["ret_ready"]
modes = ["func", "capture"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = ["half_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["alloc_base*", "slot_ok", "slot_gen*", "rq_valid", "rq_cmd*", "log_rd_done", "log_rd_data*", "log_count*", "events*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 3.1]

# In func and capture the scan enable is held at the flip-flops' SE pins, not at its port, so the port
# stays timed there, under the same budget as in shift.
[[timing.port]]
name = ["scan_en"]
modes = ["func", "capture"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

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

# The FIFO memories are outside the partition, in the rest of the RTL that the bench runs around it.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the partition's two chains stitched in the layout"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["alloc_base[0]", "alloc_base[1]", "alloc_base[2]"]
reason = "a new group takes eight slots starting on a multiple of eight, so the slot base's three low bits are 0"

[[allow]]
what = "constant_output"
names = ["events[0]", "events[1]", "events[2]", "events[7]"]
reason = "the event vector is shared by the units and ORed at the top; CRC failures, unpaired bursts, discards and reissues are raised by the core front and the replay unit, never by the reorder"

[[allow]]
what = "unread_input"
names = ["wb_slot[0]", "wb_slot[1]", "wb_slot[8]", "wb_slot[9]", "wb_slot[16]", "wb_slot[17]", "wb_slot[24]", "wb_slot[25]"]
reason = "slot s lives in bank s mod 4, so the two low slot bits of each bank's write are given by the bank itself"

[[allow]]
what = "unread_input"
names = ["wb_meta[4]", "wb_meta[5]", "wb_meta[6]", "wb_meta[7]", "wb_meta[8]", "wb_meta[9]", "wb_meta[10]", "wb_meta[11]",
  "wb_meta[12]", "wb_meta[17]", "wb_meta[18]", "wb_meta[19]", "wb_meta[20]", "wb_meta[21]", "wb_meta[22]", "wb_meta[23]",
  "wb_meta[24]", "wb_meta[25]", "wb_meta[30]", "wb_meta[31]", "wb_meta[32]", "wb_meta[33]", "wb_meta[34]", "wb_meta[35]",
  "wb_meta[36]", "wb_meta[37]", "wb_meta[38]", "wb_meta[43]", "wb_meta[44]", "wb_meta[45]", "wb_meta[46]", "wb_meta[47]",
  "wb_meta[48]", "wb_meta[49]", "wb_meta[50]", "wb_meta[51]"]
reason = "each bank write carries the lane's whole 13-bit metadata word; the partition takes the slot from wb_slot and serves one channel, so the word's slot copy (bits 4 to 11) and channel bit (bit 12) are not read"
