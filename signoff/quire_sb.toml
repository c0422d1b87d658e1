include = "signoff/quire_sb.limits.toml"
design = "designs/quire_sb.json"

[files]
synth = "build/quire_sb/synth/quire_sb.v"
def = "build/quire_sb/final/quire_sb.def"
gds = "build/quire_sb/final/quire_sb.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/quire_sb.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/quire_sb.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
