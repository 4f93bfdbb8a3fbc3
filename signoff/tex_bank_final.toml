include = "signoff/tex_bank.limits.toml"
design = "designs/tex_bank_final.json"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank has no reset synchronizer to bypass; the port keeps the partition's test interface the same as the top's"

# the top's descriptor and border memories, for the bench that tests the bank where it stands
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"
