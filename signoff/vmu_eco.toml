# Vicosa-VMU release 1.1 sign-off configuration
include = "signoff/vmu.limits.toml"
design = "build/vmu_eco/src/design.json"
patience = 3

# The functional ECO's netlist, resynthesised from the changed RTL, and its layout
[files]
synth = "build/vmu_eco/synth/vmu_synth.v"
def = "build/vmu_eco/final/vmu_final.def"
gds = "build/vmu_eco/final/vmu_final.gds"

# Released layout that the ECO starts from
[frozen]
start = "build/vmu/final/vmu_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]

# ECO targets
# A micro-TLB hit takes at most seven cycles, also through another page's refill.
[[goal]]
figure = "bench_max_page_check_hit_cycles"
max = 7

# The patch carries 26 cells and touches 62 nets. The post-route repair after it may add up to four
# buffers and reroute up to 18 more nets; more than that means the patch is not the one planned.
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmu_shift.sdc"]

# Memories
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"


# Inputs that no register reads
[[allow]]
what = "unread_input"
names = ["csr_htrans[0]"]
reason = "the slave tells a transfer from IDLE or BUSY by HTRANS[1] alone, and treats SEQ as NONSEQ"

[[allow]]
what = "unread_input"
names = ["csr_hwdata[28]", "csr_hwdata[29]", "csr_hwdata[30]", "csr_hwdata[31]"]
reason = "no register is wider than 28 bits, so the top write-data bits are ignored"

[[allow]]
what = "unread_input"
names = ["dc_resp_tag[0]", "dc_resp_tag[1]", "dc_resp_tag[2]", "dc_resp_tag[3]", "dc_resp_tag[4]", "dc_resp_tag[5]", "dc_resp_tag[6]"]
reason = "the cache answers in request order, so only the kind bit (7) is read; the other bits feed simulation assertions"

# Clock-domain crossings, all inside the CSR block
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset input is synchronised in its own domain and released on a clock edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.fabric_down", "u_csr.fabric_seen", "u_csr.core_down", "u_csr.core_seen"]
reason = "reset state of each domain, a level held until the other side has seen it"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.config_request", "u_csr.config_acknowledge", "u_csr.status_request", "u_csr.status_acknowledge"]
gated_by = ["u_csr.fabric_down", "u_csr.fabric_seen", "u_csr.core_down", "u_csr.core_seen",
            "u_csr.u_core_down_fabric.q", "u_csr.u_core_seen_fabric.q",
            "u_csr.u_fabric_down_core.q", "u_csr.u_fabric_seen_core.q",
            "u_csr.u_core_reset.q", "u_csr.u_fabric_reset.q"]
reason = "request and acknowledge toggles of the configuration and status handshakes; both ends are held in reset by the link state, which changes only while a side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_csr.config_index", "u_csr.config_cfg", "u_csr.config_addr"]
reason = "PMP entry held in registers without reset until the core acknowledges it; loaded on the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_csr.snapshot_error_count", "u_csr.snapshot_error_address", "u_csr.snapshot_done_count", "u_csr.snapshot_request_count"]
reason = "status snapshot held until the fabric acknowledges it; loaded on the synchronised request toggle"
