include = "signoff/acl_lookup.limits.toml"
design = "designs/acl_lookup.json"
patience = 2

# The flow's variant that holds the final layout: "eco2" after the second ECO round on the
# routed database, the last stage of make signoff; "base" straight from the flow and "eco" after
# the first round, which the next round reads.
[vars]
variant = "eco2"

[files]
synth = "build/flow/acl_lookup/results/asap7/acl_lookup/base/1_2_yosys.v"
odb = "build/flow/acl_lookup/results/asap7/acl_lookup/$variant/6_final.odb"
gds = "build/flow/acl_lookup/results/asap7/acl_lookup/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_lookup_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_lookup_shift.sdc"]

# Port budgets, rebudgeted from flat timing (constraints: the partition's port budgets;
# runs c02 and c04): the share of the period outside at each port group, which the SDC's -max must
# reach. "*" holds the smallest share and the named groups tighten it.
[[timing.port]]
name = "*"
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
against = "mean"

[[timing.port]]
name = "key_*"
input_pct = [0.0, 55.0]

[[timing.port]]
name = "cfg_*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 60.0]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no asynchronous reset, clock mux or test-only path for scan_mode to select; the port stands in the RTL so that the partition and the top keep one scan port list, and scan_en alone switches the scan flops and the clock gates"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains in the layout"

# Partition bench at its ports. Signoff adds the design's RTL files and the macro model.
[[extra_bench]]
top = "acl_lookup_tb"
files = ["tb/acl_lookup_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
