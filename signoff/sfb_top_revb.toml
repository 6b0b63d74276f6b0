# ============================================================================
# sfb_top_revb.toml
# Sign-off of the top with the revision B partition
# ============================================================================

include = "signoff/sfb_top.limits.toml"
design  = "designs/sfb_top_revb.json"
patience = 4

# The top's own layout is revision A's final one. Revision B's database
# reads it on revision B's partition abstract (flow/scripts/top_revb_db.tcl),
# and the frozen check holds it to revision A's. A run on another build
# folder takes -D revb_top_dir=FOLDER -D partition_dir=FOLDER.
[vars]
revb_top_dir   = "build/sfb_top_revb"
partition_dir  = "build/sfb_partition_revb"
start          = "build/sfb_top/10_eco.odb"
partition_lef  = "build/sfb_partition_revb/views/sfb_partition.route.lef"
partition_libs = "build/sfb_partition_revb/views"

[files]
synth = "$revb_top_dir/1_synth.v"
odb   = "$revb_top_dir/6_final.odb"
gds   = "$revb_top_dir/6_final.gds"

# ============================================================================
# Revision A layout held
# ============================================================================

[frozen]
start  = "$start"
keep   = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline", "netlist"]
except = []
reason = "revision B changes only the count logic inside each partition"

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

# The routed revision B partition's views
[[macro]]
name = "sfb_partition"
lef  = "$partition_lef"
gds  = "$partition_dir/8_revb.gds"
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
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_partition_*.core_rst_n"]
modes  = ["func"]
reason = "each partition synchronizes the raw reset in a two-stage synchronizer of its own, which the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, synchronized in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_registers.copy_request", "u_apb_registers.flush_request", "u_descriptor_copy.cfg_valid",
          "u_descriptor_copy.copy_acknowledge", "u_flush_control.flush_acknowledge"]
modes  = ["func"]
reason = "toggle requests and acknowledges of the descriptor and flush handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_apb_reset_sync.rst_n", "u_core_reset_sync.rst_n"]
modes  = ["func"]
reason = "each domain's synchronized reset, seen by the other domain through a synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_registers.gen_map[*].*_q", "u_apb_registers.copy_map", "u_apb_registers.copy_all"]
to     = ["u_descriptor_copy.*"]
modes  = ["func"]
reason = "descriptor fields and the copy selection, held while the copy request toggles and taken when its synchronized toggle arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_flush_control.drop_snapshot"]
to     = ["u_apb_registers.drop_count"]
modes  = ["func"]
reason = "drop-count snapshot, held in the core domain from the flush acknowledge on, and taken when the synchronized acknowledge ends the flush"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_partition_*.scan_in"]
modes  = ["func"]
reason = "scan inputs, which functional mode holds out of every flop by scan_en = 0"
