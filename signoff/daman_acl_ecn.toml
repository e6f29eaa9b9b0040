include = ["signoff/daman_acl.limits.toml", "flow/daman_acl/bumps.toml"]
design = "designs/daman_acl.json"
patience = 4

# Release 1.3's ECN mark, a metal-only ECO on the released top. The configuration is run from
# the patched copy that eco/eco.mk makes (build/eco/ecn/src), whose build/flow is the checkout's
# own once make eco-ecn-layout has run.
[vars]
released = "build/flow/daman_acl/results/asap7/daman_acl/eco3"
variant = "ecn"
partition = "build/flow/acl_lookup/results/asap7/acl_lookup/eco2"
abstract = "build/flow/acl_lookup/abstract"

# The patched RTL is synthesised again into the ECO's variant, so that equiv compares the
# routed ECO with the changed function.
[files]
synth = "build/flow/daman_acl/results/asap7/daman_acl/$variant/1_2_yosys.v"
odb = "build/flow/daman_acl/results/asap7/daman_acl/$variant/6_final.odb"
gds = "build/flow/daman_acl/results/asap7/daman_acl/$variant/6_final.gds"

# METAL-ONLY CHANGE
[frozen]
start = "$released/6_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# What the change needs: the two header nets, the enable and action-bit nets, the cluster's tie
# net and the four new nets (eco/ecn_layout.tcl).
[[goal]]
figure = "nets_rerouted"
max = 9

[power]
mode = "func"

[[mode]]
name = "func"
sdc = ["constraints/daman_acl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/daman_acl_shift.sdc"]

[[macro]]
name = "acl_lookup"
lef = "$abstract/acl_lookup.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$abstract/acl_lookup_slow.lib", fast = "$abstract/acl_lookup_fast.lib", typical = "$abstract/acl_lookup_typ.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide at word addresses, so the byte offset within a word is ignored (interface specification, Registers)"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains in the layout"

# CROSSINGS AND ASYNCHRONOUS INPUTS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset; u_core_reset takes both edges into clk before any other register sees it"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous APB reset; u_apb_reset takes both edges into pclk before any other register sees it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle", "u_regs.response_toggle"]
reason = "request and response toggles of the APB handshake, each into a two-flop synchronizer (u_regs.u_request_sync, u_apb.u_response_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.sync_rst_n", "u_apb_reset.sync_rst_n"]
reason = "each domain's synchronized reset enters the other domain through a two-flop synchronizer (u_core_reset_pclk, u_apb_reset_clk)"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr*", "u_apb.hold_write", "u_apb.hold_wdata*"]
reason = "held in pclk from the request toggle until the response returns; clk takes them only once the toggle has passed u_regs.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata*", "u_regs.response_error"]
reason = "held in clk from the response toggle until the next request; pclk takes them only once the toggle has passed u_apb.u_response_sync"

# BAD CASE
# The ECN run of the bench must fail when the mark also sets an ecn of 00.
[[fault]]
patch = "tests/cases/ecn_mark_not_ecn_capable.patch"
fails = "bench:run/test=ecn,seed=12"
