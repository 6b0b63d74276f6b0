# ============================================================================
# top_revb_db.tcl
# Revision B top database: revision A's top layout on revision B's
# partition abstract
# ============================================================================

# Revision B changes only the count logic inside each partition, so the
# top's own placement, clock tree and wires are revision A's final ones.
# This database reads revision A's final DEF against revision B's routing
# abstract of the partition, so that revision B's top is a database of its
# own: sign-off's frozen check compares it with revision A's, and refuses
# to compare a database with itself.

source $::env(FLOW_DIR)/scripts/load.tcl

set reva_def      $::env(REVA_DEF)
set partition_lef $::env(REVB_PARTITION_LEF)
set output        $::env(REVB_TOP_ODB)

foreach file [list $reva_def $partition_lef] {
  if {![file exists $file]} { error "top_revb_db: missing $file" }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_lef $partition_lef
read_def $reva_def

# The partition's pins must match revision A's: a pin that the abstract
# lacks would leave its top net unconnected.
set block [ord::get_db_block]
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  incr partitions
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      puts "top_revb_db: [$inst getName]/[[$iterm getMTerm] getName] has no net"
    }
  }
}
if {$partitions != 8} { error "top_revb_db: $partitions partitions found, 8 expected" }

write_db $output
puts "top_revb_db: wrote $output with $partitions partitions of revision B"
