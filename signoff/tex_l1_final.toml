include = "signoff/tex_l1.limits.toml"
design = "designs/tex_l1_final.json"
# the top holds four banks, so each tool gets three times its usual time
patience = 3

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "tex_bank"
lef = "build/final/tex_bank/tex_bank.lef"
gds = "build/final/tex_bank/tex_bank.gds"
lib = { slow = "build/final/tex_bank/tex_bank_slow.lib", fast = "build/final/tex_bank/tex_bank_fast.lib", typical = "build/final/tex_bank/tex_bank_typical.lib" }

[[allow]]
what = "unread_input"
names = ["req_u[0]", "req_u[1]", "req_u[2]", "req_u[3]", "req_u[4]", "req_u[5]", "req_u[6]", "req_v[0]", "req_v[1]", "req_v[2]", "req_v[3]", "req_v[4]", "req_v[5]", "req_v[6]"]
reason = "the fraction bits below one half select no texel (doc/spec.rst, F2); they stay in the address unit's 25-bit request for the filter, which keeps its own copy for the weights"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"
