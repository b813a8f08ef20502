include = "signoff/id_dict.limits.toml"
design = "designs/id_dict.json"

[[mode]]
name = "func"
sdc = ["constraints/id_dict.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/id_dict.scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# The bank partition, as the bank flow's abstract
[[macro]]
name = "dict_bank"
lef = "build/dict_bank/abstract/dict_bank.lef"
lib = { slow = "build/dict_bank/abstract/dict_bank_SS.lib", typical = "build/dict_bank/abstract/dict_bank_TT.lib", fast = "build/dict_bank/abstract/dict_bank_FF.lib" }
