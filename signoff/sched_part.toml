include = "signoff/sched_part.limits.toml"
design = "designs/sched_part.json"

[files]
synth = "build/flow/results/asap7/sched_part/base/1_2_yosys.v"
def = "build/flow/results/asap7/sched_part/base/6_final.odb.def"   # the router writes it from 6_final.odb (read_db, write_def)
gds = "build/flow/results/asap7/sched_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sched_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sched_part_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]   # the kit's model ORs writes

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]   # the kit's model has other pins

# The clock's entry comes first, since the first entry that matches binds each key.
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_pct = [0, 65]
output_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"
