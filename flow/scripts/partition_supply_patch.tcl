# ============================================================================
# partition_supply_patch.tcl
# M4 landing pads under the macro supply vias
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set source_stage $::env(SOURCE_STAGE)
set stage        $::env(STAGE_NAME)

read_libraries
read_db $build_dir/$source_stage.odb

set block    [ord::get_db_block]
set m4       [[[ord::get_db] getTech] findLayer M4]
set m4_width [$m4 getWidth]

# ============================================================================
# Macro supply pins
# ============================================================================

# The M4-M5 vias of the macro grid are exactly as tall as the register
# files' 96 nm M4 supply pins. The kit's GDS of the register files is empty,
# so the via's own M4 stands alone in the layout, and the kit forbids an M4
# height that is an even multiple of its 24 nm minimum (DRC rule M4.W.3).
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer ne $m4} continue
      lappend pins [list $net_name $inst [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
}

proc landing_pin {net_name x_low y_low x_high y_high} {
  foreach pin $::pins {
    lassign $pin pin_net inst pin_x_low pin_y_low pin_x_high pin_y_high
    if {$pin_net eq $net_name && $x_low >= $pin_x_low && $x_high <= $pin_x_high &&
        $y_low >= $pin_y_low && $y_high <= $pin_y_high} {
      return $pin
    }
  }
  return {}
}

# ============================================================================
# Pads
# ============================================================================

# Each via gets an M4 pad one minimum width taller than its own M4 (96 to
# 120 nm), grown towards the middle of its macro. The pad is also one
# minimum width wider at both ends (216 to 264 nm). A pad grown in height
# alone leaves the far cut with M4 enclosure on one side only, which the
# kit's rule V4.M4.EN.1 flags. The pad stays inside the macro, where its M4
# obstruction keeps signal wires away.
set pads {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} continue
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $m4} continue
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$height % (2 * $m4_width) != 0} continue

        set x_low  [expr {$x + [$box xMin] - $m4_width}]
        set x_high [expr {$x + [$box xMax] + $m4_width}]
        set y_low  [expr {$y + [$box yMin]}]
        set y_high [expr {$y + [$box yMax]}]
        set pin [landing_pin $net_name $x_low $y_low $x_high $y_high]
        if {$pin eq ""} {
          error "supply patch: [$via getName] at ($x $y) on $net_name lands on no macro pin"
        }

        set macro [[lindex $pin 1] getBBox]
        if {$y < ([$macro yMin] + [$macro yMax]) / 2} {
          set y_high [expr {$y_high + $m4_width}]
        } else {
          set y_low [expr {$y_low - $m4_width}]
        }
        if {$y_low < [$macro yMin] || $y_high > [$macro yMax]} {
          error "supply patch: pad at ($x $y) on $net_name leaves its macro"
        }
        lappend pads [list $net_name [lindex $pin 1] $x_low $y_low $x_high $y_high]
      }
    }
  }
}

# A pad keeps 48 nm, more than the kit's M4 spacing and tip-to-tip rules,
# from every pin of its macro on another net.
set clearance [dbu 0.048]
foreach pad $pads {
  lassign $pad net_name macro x_low y_low x_high y_high
  foreach pin $pins {
    lassign $pin pin_net inst pin_x_low pin_y_low pin_x_high pin_y_high
    if {$inst ne $macro || $pin_net eq $net_name} continue
    if {$x_low - $clearance < $pin_x_high && $x_high + $clearance > $pin_x_low &&
        $y_low - $clearance < $pin_y_high && $y_high + $clearance > $pin_y_low} {
      error "supply patch: pad at ($x_low $y_low) on $net_name is too close to $pin_net of [$inst getName]"
    }
  }
}

# ============================================================================
# Edit
# ============================================================================

foreach net_name {VDD VSS} {
  set pad_wire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
foreach pad $pads {
  lassign $pad net_name macro x_low y_low x_high y_high
  odb::dbSBox_create $pad_wire($net_name) $m4 $x_low $y_low $x_high $y_high STRIPE
}
puts "supply patch: [llength $pads] M4 pads added under macro supply vias"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage $stage
write_def $build_dir/$stage.def
