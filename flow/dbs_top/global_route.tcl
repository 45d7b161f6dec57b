# Layer RC for global route, then the antenna diodes at the partitions

# The platform's RC puts Metal2 at 2.54 and Metal3 at 1.54 ohm/um, while the
# technology LEF, which sign-off extracts with, gives 0.103 ohm per square on
# Metal2 to Metal5 (0.54 ohm/um at 0.19 um) and 20 ohm per cut. The long
# clock runs to the partitions then read far slower at global route than
# extracted, and the hold repair there chased misses that the tree stage had
# not had. Metal2 to Metal5 and the cuts take the LEF's figures here.
foreach layer {Metal2 Metal3 Metal4 Metal5} capacitance {1.69121E-04 1.82832E-04 1.66454E-04 8.57431E-05} {
  set_layer_rc -layer $layer -resistance 5.42E-04 -capacitance $capacitance
}
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0E-2
}

# Crossbar corridor
# Every wire between the strip west of P0 and P1 and the elbow turns the
# corner between staging SRAM 0 and P1. With a grid port lane for each bank
# the router could not clear its overflow there within the reserves that the
# floorplan sets (flow/common/fastroute.tcl). Metal2 and Metal3 keep smaller
# reserves here. Metal4 and Metal5 carry no cell pins and a tenth of their
# tracks, so they keep only 5%: with the floorplan's 15% the router still
# ended with 69 overflowing gcells in that corridor, 45 of them on Metal4 and
# Metal5.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.05

source $::env(TOP_FLOW_DIR)/antenna.tcl

# Setup alone at global route
# On global-route parasitics the resizer legalizes the whole top after each
# hold buffer that it adds. On top-rate-7 its hold repair kept retrying readout
# registers behind the partitions' rdo_rsp_data without a gain and had not
# ended after an hour. The stage therefore repairs setup only. Hold is
# repaired at the tree stage on placement estimates and again by every repair
# round on the sign-off parasitics, which also moves each partition's clock to
# the top's mean.
if {[info commands ::orfs_repair_timing] eq ""} {
  rename ::repair_timing ::orfs_repair_timing
  proc ::repair_timing {args} {
    if {[lsearch -regexp $args {^-(setup|hold|recover_power)$}] < 0} {
      set args [linsert $args 0 -setup]
    }
    uplevel 1 [list ::orfs_repair_timing {*}$args]
  }
}

# Global route's repair_design legalizes the buffers that it adds by itself,
# at the detailed placer's default reach of 500 sites (240 um) and 100 rows.
# It can put a buffer on a long net where no free site lies within any reach:
# wire21707 failed so (DPL-0036), at the default reach and at the detailed
# placement stage's 800 x 400 um alike. When that legalization fails, each
# buffer that the repair added and that stands on no row, overlaps another
# cell, a macro's halo or a blockage is moved to the nearest row point to the
# driver of its input net, the cells are legalized again with the detailed
# placement stage's reach (TOP_REPAIR_PLACEMENT_ARGS, from
# DETAIL_PLACEMENT_ARGS), and check_placement must then find nothing. The
# stage's own legalization after the repair gets the same mend: on the shared
# credits' top it failed there (DPL-0036 on wire26012) with no failure inside
# repair_design.
proc ::box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc ::boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc ::nearest_row_point {rows x y width} {
  set best {}
  foreach row $rows {
    lassign $row low row_y high
    set nx [expr {min(max($x, $low), $high - $width)}]
    set distance [expr {abs($nx - $x) + abs($row_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $nx $row_y]
    }
  }
  return [lrange $best 1 2]
}

proc ::repair_cells_to_drivers {before} {
  set block [ord::get_db_block]
  set rows {}
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax]]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set obstacles {}
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new $inst
      continue
    }
    lappend obstacles [list [$inst getName] [box_of [$inst getBBox]]]
    if {[[$inst getMaster] isBlock] && [$inst getHalo] ne "NULL"} {
      lassign [box_of [$inst getBBox]] x0 y0 x1 y1
      set halo [$inst getHalo]
      lappend obstacles [list "[$inst getName] halo" [list [expr {$x0 - [$halo xMin]}] \
        [expr {$y0 - [$halo yMin]}] [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend obstacles [list blockage [box_of [$blockage getBBox]]]
  }
  set moved 0
  foreach inst $new {
    set box [box_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set reason ""
    set on_row 0
    if {[dict exists $spans $y0]} {
      foreach span [dict get $spans $y0] {
        lassign $span low high
        if {$x0 >= $low && $x1 <= $high} {
          set on_row 1
          break
        }
      }
    }
    if {!$on_row} {
      set reason "no row"
    } else {
      foreach obstacle $obstacles {
        if {[boxes_overlap $box [lindex $obstacle 1]]} {
          set reason "over [lindex $obstacle 0]"
          break
        }
      }
      if {$reason eq ""} {
        foreach other $new {
          if {$other ne $inst && [boxes_overlap $box [box_of [$other getBBox]]]} {
            set reason "over [$other getName]"
            break
          }
        }
      }
    }
    if {$reason eq ""} {
      continue
    }
    set input [$inst findITerm A]
    set driver NULL
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      foreach pin [[$input getNet] getITerms] {
        if {[$pin isOutputSignal]} {
          set driver $pin
        }
      }
    }
    if {$driver eq "NULL"} {
      error "repair_design: [$inst getName] at ($x0, $y0), $reason, has no driver to move to"
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [nearest_row_point $rows $dx $dy [expr {$x1 - $x0}]] nx ny
    puts [format "repair_design: %s at (%.2f, %.2f), %s, moved beside its driver %s/%s at (%.2f, %.2f)" \
      [$inst getName] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] $reason \
      [[$driver getInst] getName] [[$driver getMTerm] getName] [ord::dbu_to_microns $nx] [ord::dbu_to_microns $ny]]
    $inst setLocation $nx $ny
    incr moved
  }
  return $moved
}

if {[info commands ::orfs_repair_design] eq ""} {
  rename ::repair_design ::orfs_repair_design
  proc ::repair_design {args} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set before [$inst getName] 1
    }
    set ::repair_design_before $before
    if {[catch {uplevel 1 [list ::orfs_repair_design {*}$args]} message options]} {
      if {![string match *DPL-0036* $message]} {
        return -options $options $message
      }
      puts "repair_design: its legalization failed (DPL-0036)"
      puts "repair_design: [repair_cells_to_drivers $before] cells moved"
      detailed_placement {*}$::env(TOP_REPAIR_PLACEMENT_ARGS)
      check_placement -verbose
    }
  }
}

if {[info commands ::orfs_detailed_placement] eq ""} {
  rename ::detailed_placement ::orfs_detailed_placement
  proc ::detailed_placement {args} {
    if {[catch {uplevel 1 [list ::orfs_detailed_placement {*}$args]} message options]} {
      if {![string match *DPL-0036* $message] || ![info exists ::repair_design_before]} {
        return -options $options $message
      }
      puts "detailed_placement: legalization after repair_design failed (DPL-0036)"
      puts "detailed_placement: [repair_cells_to_drivers $::repair_design_before] cells moved"
      ::orfs_detailed_placement {*}$::env(TOP_REPAIR_PLACEMENT_ARGS)
      check_placement -verbose
    }
  }
}

