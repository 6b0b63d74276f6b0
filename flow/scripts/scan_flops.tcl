# ============================================================================
# scan_flops.tcl
# Every flop replaced by its scan twin
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_libraries
read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Swap
# ============================================================================

# The scan flop has the plain flop's D, CLK and QN and adds SE and SI. odb
# swaps only between masters with equal pins, so each flop is rebuilt under
# its own name. SI stays open until the chains are stitched by placement.
set scan_cell   [$db findMaster $scan_master]
set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
  error "scan: no port $scan_enable"
}
set enable_net  [$enable_port getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} continue
  if {![string match DFFHQNx*_ASAP7_75t_* $master]} {
    lappend refused "[$inst getName] ($master)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_cell $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}

if {[llength $refused]} {
  error "scan: sequential cells with no scan twin: [join $refused {, }]"
}
puts "scan: $swapped flops replaced by $scan_master"

save_stage 2_scan
