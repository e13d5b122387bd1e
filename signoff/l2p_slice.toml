# Bryony-L2P map-cache slice: sign-off configuration

include = "signoff/l2p_slice.limits.toml"
design  = "designs/l2p_slice.json"

[files]
synth = "build/l2p_slice/results/asap7/l2p_slice/base/1_2_yosys.v"
odb   = "build/l2p_slice/results/asap7/l2p_slice/base/6_final.odb"
gds   = "build/l2p_slice/results/asap7/l2p_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/l2p_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l2p_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# The kit ships only an empty stub of this model
[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# The bench's top around the slice holds the directory SRAMs
[[macro]]
name = "fakeram_256x64"

# Spine interface, budgets version 1
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.020, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches four chains after global placement"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice has no test bypass; the port keeps the slice's pin list equal to the top's"
