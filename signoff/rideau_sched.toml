include = ["signoff/rideau_sched.limits.toml", "signoff/rideau_sched.bumps.toml"]
design = "designs/rideau_sched.json"

[files]
synth = "build/flow/results/asap7/rideau_sched/base/1_2_yosys.v"
def = "build/flow/results/asap7/rideau_sched/base/6_final.odb.def"   # the router writes it from 6_final.odb (read_db, write_def)
gds = "build/flow/results/asap7/rideau_sched/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rideau_sched_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rideau_sched_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]   # the kit's model ORs writes

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]   # the kit's model has other pins

# The partition's views come from its last database (make part-views); a typical one is written too.
[[macro]]
name = "sched_part"
lef = "build/flow/views/sched_part/sched_part.lef"
gds = "build/flow/results/asap7/sched_part/base/6_final.gds"
lib = { slow = "build/flow/views/sched_part/sched_part_slow.lib", typical = "build/flow/views/sched_part/sched_part_typical.lib", fast = "build/flow/views/sched_part/sched_part_fast.lib" }

# The clocks' entry comes first, since the first entry that matches binds each key.
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Our choices, beside the locked budgets (which bind in func only).
[[timing.port]]
name = ["cls_ready", "cls_hold*"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["gw*_credit"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["cls_valid", "cls_data*"]
modes = ["shift"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["acm_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["sf_strobe"]
modes = ["shift"]
input_ns = [0.0, 0.390]

[[timing.port]]
name = ["gw*_valid", "gw*_data*"]
modes = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.111]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.111]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[allow]]
what = "unread_input"
names = ["cls_data[0]", "cls_data[1]", "cls_data[2]", "cls_data[3]", "cls_data[4]", "cls_data[5]", "cls_data[6]", "cls_data[7]",
         "cls_data[8]", "cls_data[9]", "cls_data[10]", "cls_data[11]", "cls_data[12]", "cls_data[13]", "cls_data[14]",
         "cls_data[15]", "cls_data[16]"]
reason = "the classifier word's 17 reserved bits are not stored"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]",
         "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no writable register field lies above bit 15"

[timing]
max_delay_ns = 1.111   # resets and the APB crossings

[[crossing]]
scheme = "synchroniser"
from = ["apb.request", "registers.acknowledge"]
reason = "the APB access's request and acknowledge, each through two flops into the other clock"

[[crossing]]
scheme = "qualified"
from = ["apb.request_address", "apb.request_write", "apb.request_write_data"]
to = ["registers.access_address", "registers.access_write", "registers.access_write_data"]
reason = "held in the APB domain while the request is up, and taken in the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["registers.response_read_data", "registers.response_error"]
to = ["apb.prdata", "apb.pslverr"]
reason = "held stable while the acknowledge is up, and taken in the APB domain when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous resets, each into its own reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[15]", "scan_in[14]", "scan_in[13]", "scan_in[12]", "scan_in[11]", "scan_in[10]", "scan_in[9]", "scan_in[8]",
         "scan_out[15]", "scan_out[14]", "scan_out[13]", "scan_out[12]", "scan_out[11]", "scan_out[10]", "scan_out[9]", "scan_out[8]"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops and stitched by location into chains 8 to 15 after synthesis"
