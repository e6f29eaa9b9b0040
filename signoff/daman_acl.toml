include = ["signoff/daman_acl.limits.toml", "flow/daman_acl/bumps.toml"]
design = "designs/daman_acl.json"
patience = 4

# The flow's variant that holds the final layout: "eco3" after the third ECO round on the
# routed database, the last stage of make signoff; "base" straight from the flow and "eco" and
# "eco2" after the first two rounds, which the next rounds read. The partition's layout is its
# eco2 variant, from which its abstract is written.
[vars]
variant = "eco3"
partition = "build/flow/acl_lookup/results/asap7/acl_lookup/eco2"
abstract = "build/flow/acl_lookup/abstract"

[files]
synth = "build/flow/daman_acl/results/asap7/daman_acl/base/1_2_yosys.v"
odb = "build/flow/daman_acl/results/asap7/daman_acl/$variant/6_final.odb"
gds = "build/flow/daman_acl/results/asap7/daman_acl/$variant/6_final.gds"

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

# The reset crossings are searched in the functional mode only. The shift mode only shifts
# scan chains, with both resets held inactive by the tester; its SDC keeps the resets' bounds
# from the common port file (set_max_delay and no hold check).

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

# BAD CASES FOR THE BENCH'S RESET CHECKS
# out_hdr holds while out_valid is low except at the third edge after rst_n falls, where it may
# take only the header that the reset drops (interface specification, Top-level ports); the
# APB outputs are 0 from the third pclk edge after presetn falls; the pclk domain sees the core
# reset within 3 clk cycles plus 3 pclk edges of each edge of rst_n; CORE_RESET_SEEN is set again
# after an APB reset only if the core reset is still seen (Resets).
[[fault]]
patch = "tests/cases/out_hdr_loads_in_reset.patch"
fails = "bench:run/test=core_reset,seed=4"

[[fault]]
patch = "tests/cases/out_hdr_cleared_by_reset.patch"
fails = "bench:run/test=core_reset,seed=4"

[[fault]]
patch = "tests/cases/prdata_kept_in_apb_reset.patch"
fails = "bench:run/test=apb_reset,seed=5"

[[fault]]
patch = "tests/cases/core_reset_seen_late.patch"
fails = "bench:run/test=core_reset,seed=4"

[[fault]]
patch = "tests/cases/status_set_in_apb_reset.patch"
fails = "bench:run/test=apb_reset,seed=5"
