# ============================================================================
# sfb_top.toml
# Sign-off configuration of the sampler-feedback writer top
# ============================================================================

include = "signoff/sfb_top.limits.toml"
design  = "design.json"
patience = 4

[vars]
partition_lef  = "build/sfb_partition/views/sfb_partition.lef"
partition_libs = "build/sfb_partition/views"

[files]
synth = "build/sfb_top/1_synth.v"
odb   = "build/sfb_top/6_final.odb"
gds   = "build/sfb_top/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/sfb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/sfb_top.shift.sdc"]

# ============================================================================
# Hardened partition and macros
# ============================================================================

# The routed partition's views. A run on the placement abstract takes
# -D partition_lef=build/sfb_partition/3_place.lef
# -D partition_libs=build/sfb_top/early_views.
[[macro]]
name = "sfb_partition"
lef  = "$partition_lef"
gds  = "build/sfb_partition/7_eco.gds"
lib  = { slow = "$partition_libs/sfb_partition_SS.lib", typical = "$partition_libs/sfb_partition_TT.lib", fast = "$partition_libs/sfb_partition_FF.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, synchronized in each domain"
