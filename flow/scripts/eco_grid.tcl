# Grid via enclosure repair on the routed layout

# The grid generator fits via cuts into the overlap of two straps, and where
# a strap is clipped short, its end can stop less than the kit's enclosure
# past the last cut. On a strap that is no wider than the cut, the other
# pair of sides gives no enclosure either, so the deck marks the cut (run F10,
# one V7 cut on a clipped M7 strap at the east edge). Each such strap end is
# drawn out to the enclosure with a patch on the same net, and no cut moves.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco.odb 6_eco.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Enclosures on two opposite sides that the kit's deck asks of the grid's
# cuts, by cut and metal layer (nm)
set enclosures { {V3 M4} 11 {V4 M4} 11 {V5 M5} 11 {V6 M6} 11 {V7 M7} 11 {V8 M8} 20 {V8 M9} 20 {V9 M9} 20 }
set metals [lsort -unique [lmap pair [dict keys $enclosures] { lindex $pair 1 }]]

# Index the strap ends of each supply net by layer and 5 um bin
set bin [expr { 5 * $units }]
set ends {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [lsearch -exact $metals [[$box getTechLayer] getName]] < 0 } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set vertical [expr { [$box getDY] > [$box getDX] }]
      if { $vertical } {
        set points [list [list [$box yMax] top] [list [$box yMin] bottom]]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        foreach point $points {
          lassign $point y side
          dict lappend ends [list [$net getName] $layer [expr { $x / $bin }] [expr { $y / $bin }]] [list $box $swire $side]
        }
      } else {
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        foreach point [list [list [$box xMax] top] [list [$box xMin] bottom]] {
          lassign $point x side
          dict lappend ends [list [$net getName] $layer [expr { $x / $bin }] [expr { $y / $bin }]] [list $box $swire $side]
        }
      }
    }
  }
}

# Return the shapes of a via, placed, each with its layer
proc via_shapes { box } {
  set via [$box getTechVia]
  if { $via eq "NULL" } {
    set via [$box getBlockVia]
  }
  lassign [$box getViaXY] x y
  set shapes {}
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if { $layer ne "NULL" } {
      lappend shapes [list $layer [expr { $x + [$shape xMin] }] [expr { $y + [$shape yMin] }] \
        [expr { $x + [$shape xMax] }] [expr { $y + [$shape yMax] }]]
    }
  }
  return $shapes
}

# Check every cut next to a strap end
set patches {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set shapes [via_shapes $box]
      foreach cut $shapes {
        lassign $cut cut_layer x1 y1 x2 y2
        if { [$cut_layer getType] ne "CUT" } {
          continue
        }
        foreach metal [list [$cut_layer getLowerLayer] [$cut_layer getUpperLayer]] {
          set rule [list [$cut_layer getName] [expr { $metal eq "NULL" ? "" : [$metal getName] }]]
          if { ![dict exists $enclosures $rule] } {
            continue
          }
          set need [expr { [dict get $enclosures $rule] * $units / 1000 }]

          # The via's own metal may enclose the cut on both sides already
          set pad [lsearch -inline -index 0 -exact $shapes $metal]
          if { $pad ne "" } {
            lassign $pad - px1 py1 px2 py2
            if { min($x1 - $px1, $px2 - $x2) >= $need || min($y1 - $py1, $py2 - $y2) >= $need } {
              continue
            }
          }
          set column [expr { (($x1 + $x2) / 2) / $bin }]
          set row [expr { (($y1 + $y2) / 2) / $bin }]
          set near {}
          foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
              set key [list [$net getName] [$metal getName] [expr { $column + $dx }] [expr { $row + $dy }]]
              if { [dict exists $ends $key] } {
                lappend near {*}[dict get $ends $key]
              }
            }
          }
          foreach end $near {
            lassign $end strap strap_swire side
            set vertical [expr { [$strap getDY] > [$strap getDX] }]
            if { $vertical } {
              set across [expr { min($x1 - [$strap xMin], [$strap xMax] - $x2) }]
              set inside [expr { $x1 >= [$strap xMin] && $x2 <= [$strap xMax] && $y1 >= [$strap yMin] && $y2 <= [$strap yMax] }]
              set short [expr { $side eq "top" ? [$strap yMax] - $y2 : $y1 - [$strap yMin] }]
            } else {
              set across [expr { min($y1 - [$strap yMin], [$strap yMax] - $y2) }]
              set inside [expr { $x1 >= [$strap xMin] && $x2 <= [$strap xMax] && $y1 >= [$strap yMin] && $y2 <= [$strap yMax] }]
              set short [expr { $side eq "top" ? [$strap xMax] - $x2 : $x1 - [$strap xMin] }]
            }
            if { !$inside || $across >= $need || $short >= $need } {
              continue
            }

            # Keep the largest shortfall of each strap end
            set grow [expr { $need - $short }]
            set id [list $strap $side]
            if { ![dict exists $patches $id] || [lindex [dict get $patches $id] 0] < $grow } {
              dict set patches $id [list $grow $strap_swire $metal $vertical [$net getName] [$cut_layer getName]]
            }
          }
        }
      }
    }
  }
}

# Draw each short strap end out past its cut
set patched 0
dict for { id patch_data } $patches {
  lassign $id strap side
  lassign $patch_data grow strap_swire metal vertical net_name cut_name
  if { $vertical && $side eq "top" } {
    set patch [list [$strap xMin] [$strap yMax] [$strap xMax] [expr { [$strap yMax] + $grow }]]
  } elseif { $vertical } {
    set patch [list [$strap xMin] [expr { [$strap yMin] - $grow }] [$strap xMax] [$strap yMin]]
  } elseif { $side eq "top" } {
    set patch [list [$strap xMax] [$strap yMin] [expr { [$strap xMax] + $grow }] [$strap yMax]]
  } else {
    set patch [list [expr { [$strap xMin] - $grow }] [$strap yMin] [$strap xMin] [$strap yMax]]
  }
  odb::dbSBox_create $strap_swire $metal {*}$patch [$strap getWireShapeType]
  incr patched
  puts [format "ECO grid: %s %s strap end at (%.3f, %.3f) drawn out %d nm past a %s cut" \
    $net_name [$metal getName] [expr { [lindex $patch 0] / double($units) }] \
    [expr { [lindex $patch 1] / double($units) }] [expr { $grow * 1000 / $units }] $cut_name]
}
puts "ECO grid: $patched strap ends drawn out"

# Write the layout only when it changed, with its netlist and parasitics, so
# that every 6_eco view is as new as the database
if { $patched > 0 } {
  set results $::env(RESULTS_DIR)
  write_db $results/6_eco.odb
  write_def $results/6_eco.def
  write_verilog $results/6_eco.v -remove_cells [find_physical_only_masters]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/6_eco.spef
}
