set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Nearest point on a row, outside the fill fences, where a cluster of the
# given span fits, as {x y distance} in database units
proc spare_anchor {block x y span} {
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set low [expr {[$box xMin] + $span / 2}]
    set high [expr {[$box xMax] - $span / 2}]
    if {$low > $high} {
      continue
    }
    set anchor_x [expr {min(max($x, $low), $high)}]
    set anchor_x [expr {[$box xMin] + int(($anchor_x - [$box xMin]) / $site) * $site}]
    set anchor_y [$box yMin]
    set fenced 0
    foreach fence $fences {
      lassign $fence fence_x0 fence_y0 fence_x1 fence_y1
      if {$anchor_x + $span / 2 > $fence_x0 && $anchor_x - $span / 2 < $fence_x1
          && $anchor_y >= $fence_y0 && $anchor_y < $fence_y1} {
        set fenced 1
      }
    }
    if {$fenced} {
      continue
    }
    set distance [expr {abs($anchor_x - $x) + abs($anchor_y + [$box dy] / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $anchor_x $anchor_y $distance]
    }
  }
  return $best
}

# clock, scan enable and flop master shared by every cluster
set core_clock [$block findNet clk_core]
set ring_clock [$block findNet ring_clk]
if {$core_clock eq "NULL" || $ring_clock eq "NULL"} {
  error "spares: no clk_core or ring_clk net"
}
set enable_counts [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      dict incr enable_counts [$net getName]
    }
  }
}
if {![dict size $enable_counts]} {
  error "spares: no scan flop to take the scan enable from"
}
set scan_enable [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $enable_counts] 0]]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# cluster content
set contents {
  inv   INVx1_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2  XOR2x2_ASAP7_75t_R  1
  ao22  AO22x1_ASAP7_75t_R  1
}
foreach {function name count} $contents {
  if {[$db findMaster $name] eq "NULL"} {
    error "spares: no master $name"
  }
}
set span [expr {round(3.0 * $dbu)}]

# even grid over the core, kept where it falls on a row
set clusters {}
set core [$block getCoreArea]
set columns 7
set rows 4
set index 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
    set anchor [spare_anchor $block $x $y $span]
    if {$anchor ne "" && [lindex $anchor 2] <= 2 * $dbu} {
      lappend clusters [list [format grid%02d $index] [lindex $anchor 0] [lindex $anchor 1] 1 $core_clock]
      incr index
    }
  }
}

# Three more clusters for each unit where late changes are likeliest, at the
# centroid of its placed cells and of its west and east halves. The ring
# node's spare registers take ring_clk.
foreach {unit prefix clock} [list lookup u_lookup. $core_clock update u_update. $core_clock \
                                   prefetch u_prefetch. $core_clock ring u_ring_node. $ring_clock] {
  set centres {}
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $centres] < 2} {
    error "spares: no placed cells under $prefix"
  }
  set centres [lsort -integer -index 0 $centres]
  set half [expr {[llength $centres] / 2}]
  set part 0
  foreach group [list $centres [lrange $centres 0 $half-1] [lrange $centres $half end]] {
    set sum_x 0
    set sum_y 0
    foreach centre $group {
      incr sum_x [lindex $centre 0]
      incr sum_y [lindex $centre 1]
    }
    set count [llength $group]
    set anchor [spare_anchor $block [expr {$sum_x / $count}] [expr {$sum_y / $count}] $span]
    lappend clusters [list $unit$part [lindex $anchor 0] [lindex $anchor 1] 2 $clock]
    incr part
  }
}

# The cells of a cluster are laid side by side in three rows around the
# anchor and legalized with the design by detailed placement.
set totals [dict create]
foreach cluster $clusters {
  lassign $cluster name anchor_x anchor_y flops clock
  set cells [list [list tie $tie_master 0] [list tie $tie_master 1]]
  foreach {function master count} $contents {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list $function [$db findMaster $master] $k]
    }
  }
  for {set k 0} {$k < $flops} {incr k} {
    lappend cells [list flop $flop_master $k]
  }

  set ties {}
  set inputs {}
  set line 0
  set x [expr {$anchor_x - $span / 2}]
  foreach cell $cells {
    lassign $cell function master k
    set inst [odb::dbInst_create $block $master "spare_${name}_${function}_$k"]
    if {$x + [$master getWidth] > $anchor_x + $span / 2} {
      incr line
      set x [expr {$anchor_x - $span / 2}]
    }
    set offset [lindex {0 1 -1} [expr {$line % 3}]]
    $inst setLocation $x [expr {$anchor_y + $offset * [$master getHeight]}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    dict incr totals $function

    # supply pins here, since global_connect passes over dont_touch cells
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {[dict exists $supplies $type]} {
        $iterm connect [dict get $supplies $type]
      }
    }

    if {$function eq "tie"} {
      lappend ties $inst
    } elseif {$function eq "flop"} {
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm QN] connect [odb::dbNet_create $block "spare_${name}_flop_${k}_qn"]
      lappend inputs [$inst findITerm D]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }

  # each tie cell holds half the inputs low
  set half [expr {([llength $inputs] + 1) / 2}]
  foreach tie $ties {
    set low [odb::dbNet_create $block "[$tie getName]_low"]
    [$tie findITerm L] connect $low
    foreach iterm [lrange $inputs 0 $half-1] {
      $iterm connect $low
    }
    set inputs [lrange $inputs $half end]
  }
}

# Repair must neither size nor remove the gates and ties. Flops stay free,
# because the tree builder stops at a dont_touch register (ODB-0370).
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
puts "spares: [llength $clusters] clusters, $spares cells ([join [lmap {function count} $totals {list $function $count}] {, }])"
