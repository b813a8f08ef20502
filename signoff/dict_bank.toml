include = "signoff/dict_bank.limits.toml"
design = "designs/dict_bank.json"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]
