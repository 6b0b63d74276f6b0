# ============================================================================
# sfb_top.toml
# Sign-off configuration of the sampler-feedback writer top
# ============================================================================

include = "signoff/sfb_top.limits.toml"
design  = "design.json"
patience = 4

# The final database is the timing ECO's fourth round (10_eco), its hold
# repair against the partition's views with their derates folded in. A run with -D top_stage=6_final judges the routed database before
# it, for the runs/ records; only the default signs off.
[vars]
partition_lef  = "build/sfb_partition/views/sfb_partition.route.lef"
partition_libs = "build/sfb_partition/views"
top_stage      = "10_eco"

[files]
synth = "build/sfb_top/1_synth.v"
odb   = "build/sfb_top/$top_stage.odb"
gds   = "build/sfb_top/$top_stage.gds"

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
gds  = "build/sfb_partition/8_supply.gds"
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
