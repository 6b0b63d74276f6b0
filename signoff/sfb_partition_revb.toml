# ============================================================================
# sfb_partition_revb.toml
# Sign-off of the partition's revision B ECO
# ============================================================================

include = "signoff/sfb_partition.limits.toml"
design  = "designs/sfb_partition_revb.json"

# A run on another build folder takes -D revb_dir=FOLDER.
[vars]
revb_dir = "build/sfb_partition_revb"
start    = "build/sfb_partition/8_supply.odb"

[files]
synth = "$revb_dir/1_synth.v"
odb   = "$revb_dir/8_revb.odb"
gds   = "$revb_dir/8_revb.gds"

# ============================================================================
# Revision A layout held
# ============================================================================

[frozen]
start  = "$start"
keep   = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = []
reason = "revision B changes the count logic of each bank's decision register"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/sfb_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/sfb_partition.shift.sdc"]

# ============================================================================
# Port budgets of the partition
# ============================================================================

# Derived from the top's locked budgets less 100 ps for the top's port
# buffer and the unshared clock branches (specification, section 10).

[[timing.port]]
name      = ["req_*"]
modes     = ["func"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name      = ["cpl_*"]
modes     = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name      = ["evict_*", "flush_*", "cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# ============================================================================
# Macros
# ============================================================================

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
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, synchronized in the partition"
