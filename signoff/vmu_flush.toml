# Vicosa-VMU release 1.5 sign-off configuration
include = "signoff/vmu.limits.toml"
design = "build/vmu_flush/src/design.json"
patience = 3

# Build folder of the layout: -D build=FOLDER judges another
[vars]
build = "build/vmu_flush"

# The 1.4 RTL with a kill's cut of the store buffer, synthesised and laid out by the 1.4 flow with the trunk stage
[files]
synth = "$build/synth/vmu_synth.v"
def = "$build/final/vmu_final.def"
gds = "$build/final/vmu_final.gds"

# The chip places the block by the abstract of 1.1, so its pins and outline stay
[frozen]
start = "build/vmu_eco/final/vmu_final.def"
keep = ["pins", "pin_order", "outline"]

# Release targets of 1.2 to 1.4: 3% less power and cell area than 1.1 (137.41 mW, 18,780.7 um2), with the
# page check of 1.1
[[goal]]
figure = "power_mw"
max = 133.3

[[goal]]
figure = "cell_area_um2"
max = 18200

[[goal]]
figure = "bench_max_page_check_hit_cycles"
max = 7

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
from = ["u_csr.snapshot_error_count", "u_csr.snapshot_new_error", "u_csr.snapshot_error_address", "u_csr.snapshot_done_count",
        "u_csr.snapshot_request_count"]
reason = "status snapshot held until the fabric acknowledges it; loaded on the synchronised request toggle"
