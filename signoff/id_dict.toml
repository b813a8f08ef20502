include = ["signoff/id_dict.limits.toml", "flow/id_dict/power_sources.toml"]
design = "designs/id_dict.json"

[files]
synth = "build/id_dict/synth.v"
odb = "build/id_dict/final.odb"
gds = "build/id_dict/final.gds"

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

# IR drop at the build pass; the bump feed points come from the grid stage.
[power]
macro_mw.fakeregfile_64x64 = 1.5

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# The bank partition, as the routed bank's views
[[macro]]
name = "dict_bank"
lef = "$BANK_VIEWS/dict_bank.lef"
lib = { slow = "$BANK_VIEWS/dict_bank_SS.lib", typical = "$BANK_VIEWS/dict_bank_TT.lib", fast = "$BANK_VIEWS/dict_bank_FF.lib" }
gds = "build/dict_bank/final.gds"

[vars]
BANK_VIEWS = "build/dict_bank/final"
