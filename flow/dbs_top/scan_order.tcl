# Top scan chains 16 to 23 stitched again by clock leaf once the tree is built

namespace eval scan_order {}

# Master names of the cells that a chain may pass through unchanged
proc scan_order::buffer_masters {block} {
  set buffers {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $buffers $name]} {
      continue
    }
    set cell [get_lib_cells -quiet */$name]
    dict set buffers $name [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
  }
  return [dict filter $buffers value 1]
}

# Clock leaf, clock gate and clock port of every scan flop. The leaf is the
# cell that drives the flop's clock pin, and the gate the nearest clock gate
# above it.
proc scan_order::clock_leaves {flops} {
  set leaves {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      error "Scan order: the clock pin of [$inst getName] has no driving cell."
    }
    set leaf [$driver getInst]
    if {[dict exists $leaves $leaf]} {
      continue
    }

    set gate ""
    set port ""
    while {$net ne "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        set port [[lindex $ports 0] getName]
        break
      }
      set output [$net getFirstOutput]
      if {$output eq "NULL"} {
        break
      }
      set cell [$output getInst]
      set next [$cell findITerm CLK]
      if {$next ne "NULL"} {
        if {$gate eq ""} {
          set gate $cell
        }
      } else {
        set inputs {}
        foreach pin [$cell getITerms] {
          if {[$pin isInputSignal]} {
            lappend inputs $pin
          }
        }
        if {[llength $inputs] != 1} {
          break
        }
        set next [lindex $inputs 0]
      }
      set net [$next getNet]
    }
    if {$port eq ""} {
      error "Scan order: clock leaf [$leaf getName] of [$inst getName] comes from no clock port."
    }
    dict set leaves $leaf [dict create port $port gate $gate]
  }
  return $leaves
}

proc scan_order::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Short open path over items with points, from a start point: nearest
# neighbour first, then 2-opt until no reversal of a stretch shortens it.
# Returns the order and the point where it ends.
proc scan_order::path {points start} {
  lassign $start x y
  set order {}
  while {[dict size $points]} {
    set best ""
    set best_distance 0
    dict for {item point} $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $item
        set best_distance $distance
      }
    }
    lappend order $best
    lassign [dict get $points $best] x y
    lappend xs $x
    lappend ys $y
    dict unset points $best
  }
  if {![llength $order]} {
    return [list {} $start]
  }

  set xs [linsert $xs 0 [lindex $start 0]]
  set ys [linsert $ys 0 [lindex $start 1]]
  set order [linsert $order 0 start]
  set last [expr {[llength $order] - 1}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      set ax [lindex $xs $i-1]
      set ay [lindex $ys $i-1]
      set bx [lindex $xs $i]
      set by [lindex $ys $i]
      set removed [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set delta [expr {abs($ax - $cx) + abs($ay - $cy) - $removed}]
        if {$j < $last} {
          set dx [lindex $xs $j+1]
          set dy [lindex $ys $j+1]
          set delta [expr {$delta + abs($bx - $dx) + abs($by - $dy) - abs($cx - $dx) - abs($cy - $dy)}]
        }
        if {$delta < 0} {
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
          set bx [lindex $xs $i]
          set by [lindex $ys $i]
          set removed [expr {abs($ax - $bx) + abs($ay - $by)}]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [list [lrange $order 1 end] [list [lindex $xs end] [lindex $ys end]]]
}

# Mean of the flops' centres
proc scan_order::centroid {flops} {
  set x 0
  set y 0
  foreach inst $flops {
    lassign [scan_order::centre $inst] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set count [llength $flops]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Order of one domain's flops. Flops on one clock leaf, and the leaves of one
# clock gate, are kept together, and each level is ordered from where the
# level above left off.
proc scan_order::order_domain {flops leaf_of leaves start} {
  set units {}
  foreach inst $flops {
    set leaf [dict get $leaf_of $inst]
    set gate [dict get $leaves $leaf gate]
    set unit [expr {$gate eq "" ? $leaf : $gate}]
    dict lappend units $unit $inst
  }
  set points {}
  dict for {unit members} $units {
    dict set points $unit [scan_order::centroid $members]
  }
  lassign [scan_order::path $points $start] unit_order position

  set ordered {}
  foreach unit $unit_order {
    set groups {}
    foreach inst [dict get $units $unit] {
      dict lappend groups [dict get $leaf_of $inst] $inst
    }
    set points {}
    dict for {leaf members} $groups {
      dict set points $leaf [scan_order::centroid $members]
    }
    lassign [scan_order::path $points $position] leaf_order position
    foreach leaf $leaf_order {
      set points {}
      foreach inst [dict get $groups $leaf] {
        dict set points $inst [scan_order::centre $inst]
      }
      lassign [scan_order::path $points $position] flop_order position
      lappend ordered {*}$flop_order
    }
  }
  return $ordered
}

# Scan stops reached from a net through buffers: the SCD pins of scan flops
# and the scan_out ports
proc scan_order::stops {net buffers} {
  set stops {}
  set seen [dict create $net 1]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$port getName]]} {
        lappend stops [list port [$port getName]]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SCD"} {
        lappend stops [list flop $inst]
        continue
      }
      if {![dict exists $buffers [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  return $stops
}

# Flops of one chain in order, traced from its scan_in port to its scan_out port
proc scan_order::trace {block chain buffers} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "Scan order: scan_in\[$chain\] is missing or open."
  }
  set net [$port getNet]
  set flops {}
  set seen {}
  while {1} {
    set stops [scan_order::stops $net $buffers]
    if {[llength $stops] != 1} {
      error "Scan order: chain $chain reaches [llength $stops] scan inputs from net [$net getName],\
        after [llength $flops] flops."
    }
    lassign [lindex $stops 0] kind stop
    if {$kind eq "port"} {
      if {$stop ne "scan_out\[$chain\]"} {
        error "Scan order: chain $chain ends at $stop."
      }
      return $flops
    }
    if {[dict exists $seen $stop]} {
      error "Scan order: chain $chain loops at [$stop getName]."
    }
    dict set seen $stop 1
    lappend flops $stop
    set net [[$stop findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "Scan order: the output of [$stop getName] on chain $chain is open."
    }
  }
}

proc scan_order::pin_point {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    set x [lindex [scan_order::centre [$pin getInst]] 0]
    set y [lindex [scan_order::centre [$pin getInst]] 1]
  }
  return [list $x $y]
}

# Stitches across clock leaves and stitch length in um, from the scan_in
# buffer through the flops to the scan_out buffer
proc scan_order::stitch_figures {block chain flops leaf_of} {
  set from [[$block findInst scan_in_${chain}_buffer] findITerm X]
  set to [[$block findInst scan_out_${chain}_buffer] findITerm A]
  set crossings 0
  set length 0
  set previous ""
  foreach inst $flops {
    lassign [scan_order::pin_point $from] from_x from_y
    lassign [scan_order::pin_point [$inst findITerm SCD]] x y
    incr length [expr {abs($x - $from_x) + abs($y - $from_y)}]
    if {$previous ne "" && [dict get $leaf_of $previous] ne [dict get $leaf_of $inst]} {
      incr crossings
    }
    set previous $inst
    set from [$inst findITerm Q]
  }
  lassign [scan_order::pin_point $from] from_x from_y
  lassign [scan_order::pin_point $to] x y
  incr length [expr {abs($x - $from_x) + abs($y - $from_y)}]
  return [list $crossings [expr {[ord::dbu_to_microns $length]}]]
}

# The work runs in a lambda of its own so that its variables do not replace
# those of the clock-tree script that sources it.
apply {{} {
  set started [clock milliseconds]
  set block [ord::get_db_block]
  set buffers [scan_order::buffer_masters $block]
  set chain_numbers {16 17 18 19 20 21 22 23}

  # chains as stitched at placement
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend scan_flops $inst
    }
  }
  set leaves [scan_order::clock_leaves $scan_flops]
  set leaf_of {}
  foreach inst $scan_flops {
    dict set leaf_of $inst [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  }
  set before {}
  set traced 0
  foreach chain $chain_numbers {
    set flops [scan_order::trace $block $chain $buffers]
    dict set before $chain $flops
    incr traced [llength $flops]
  }
  if {$traced != [llength $scan_flops]} {
    error "Scan order: chains 16 to 23 hold $traced flops of the top's [llength $scan_flops]."
  }

  # domains
  set domain_of {}
  foreach chain $chain_numbers {
    dict set domain_of $chain [expr {$chain < 20 ? "clk" : "sen[expr {$chain - 20}]_clk"}]
  }
  set domains {}
  foreach chain $chain_numbers {
    set domain [dict get $domain_of $chain]
    foreach inst [dict get $before $chain] {
      set port [dict get $leaves [dict get $leaf_of $inst] port]
      if {$port ne $domain} {
        error "Scan order: [$inst getName] on chain $chain is clocked by $port, not $domain."
      }
      dict lappend domains $domain $inst
    }
  }

  # new order
  set after {}
  set core_start [scan_order::pin_point [[$block findInst scan_in_16_buffer] findITerm X]]
  set core [scan_order::order_domain [dict get $domains clk] $leaf_of $leaves $core_start]
  set length [expr {int(ceil([llength $core] / 4.0))}]
  for {set part 0} {$part < 4} {incr part} {
    dict set after [expr {16 + $part}] [lrange $core [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
  }
  foreach link {0 1 2 3} {
    set chain [expr {20 + $link}]
    set start [scan_order::pin_point [[$block findInst scan_in_${chain}_buffer] findITerm X]]
    dict set after $chain [scan_order::order_domain [dict get $domains sen${link}_clk] $leaf_of $leaves $start]
  }

  # A chain must not end on a synchronizer's first stage, whose output may be
  # metastable when the tester captures. Such a flop trades places with the
  # nearest flop ahead of it that is no first stage, which is usually on the
  # same leaf.
  dict for {chain flops} $after {
    set last [expr {[llength $flops] - 1}]
    set index $last
    while {$index >= 0 && [regexp {\.stage1\W} [[lindex $flops $index] getName]]} {
      incr index -1
    }
    if {$index < 0} {
      error "Scan order: chain $chain holds only synchronizer first stages."
    }
    if {$index != $last} {
      set moved [lindex $flops $index]
      dict set after $chain [concat [lreplace $flops $index $index] [list $moved]]
    }
  }

  # stitch
  dict for {chain flops} $after {
    set previous [[[$block findInst scan_in_${chain}_buffer] findITerm X] getNet]
    foreach inst $flops {
      set scan_pin [$inst findITerm SCD]
      $scan_pin disconnect
      $scan_pin connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [string map {. _ [ _ ] _ $ _} [$inst getName]]_scan]
      }
      set previous [$output getNet]
    }
    set out_pin [[$block findInst scan_out_${chain}_buffer] findITerm A]
    $out_pin disconnect
    $out_pin connect $previous
  }

  # check
  set open 0
  foreach inst $scan_flops {
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL" || ([$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]])} {
      incr open
    }
  }
  if {$open} {
    error "Scan order: $open scan inputs are open or undriven after stitching."
  }
  foreach chain $chain_numbers {
    set flops [scan_order::trace $block $chain $buffers]
    if {$flops ne [dict get $after $chain]} {
      error "Scan order: chain $chain traces through [llength $flops] flops, not the\
        [llength [dict get $after $chain]] that were stitched."
    }
    set domain [dict get $domain_of $chain]
    foreach inst $flops {
      if {[dict get $leaves [dict get $leaf_of $inst] port] ne $domain} {
        error "Scan order: chain $chain on $domain holds [$inst getName] of another domain."
      }
    }
  }

  # figures
  set orders [dict create before $before after $after]
  foreach chain $chain_numbers {
    foreach stage {before after} {
      set flops [dict get $orders $stage $chain]
      lassign [scan_order::stitch_figures $block $chain $flops $leaf_of] crossings length
      dict set figures $stage $chain [list $crossings $length]
      puts [format "Scan order: chain %d %s, %d flops, first %s, last %s, %d stitches across clock leaves, %.0f um" \
        $chain $stage [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName] $crossings $length]
    }
  }
  foreach stage {before after} {
    set crossings 0
    set length 0.0
    foreach chain $chain_numbers {
      lassign [dict get $figures $stage $chain] chain_crossings chain_length
      incr crossings $chain_crossings
      set length [expr {$length + $chain_length}]
    }
    puts [format "Scan order: %s, %d stitches across clock leaves, %.0f um of stitches" $stage $crossings $length]
  }
  puts [format "Scan order: %d leaves, %.1f s" [dict size $leaves] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
}}
