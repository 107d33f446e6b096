include = "signoff/mannar_hrw.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[mode]]
name = "func"
sdc = ["constraints/mannar_hrw_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/mannar_hrw_scan.sdc"]
