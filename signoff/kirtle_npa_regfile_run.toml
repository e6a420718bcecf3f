# The register-file derivative over its whole workload run, for the power
# over both spans (make regfile-power-spans). Only its power check is run:
# the derivative's sign-off is signoff/kirtle_npa_regfile.toml, which
# measures power over release 1.3's sample-phase window.
include = "signoff/kirtle_npa_regfile.limits.toml"
design = "$design"
name = "kirtle_npa_regfile_run"

[vars]
design = "regfile/design.json"
layout = "build/regfile/flow"
synth = "build/regfile/flow/results/1_2_yosys.v"

[files]
synth = "$synth"
def = "$layout/kirtle_npa_routed.def"
gds = "$layout/results/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["regfile/constraints/kirtle_npa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["regfile/constraints/kirtle_npa_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan; functional mode holds scan_en at 0"
