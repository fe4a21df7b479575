# bad input for scripts/ir_loads.tcl: every VDD bump but those of the west
# column left without the M9 straps, vias and pins beneath it, as if its pad
# were not connected
#   openroad -exit -db GOOD.odb tests/cases/lost_bumps.tcl   (writes $env(BAD_DB))
source [file join [file dirname [info script]] .. .. flow bumps.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set net [$block findNet VDD]
set sites [lsort -real -index 1 [lsearch -all -inline -index 0 [bump_sites $block] VDD]]
set west [lindex $sites 0 1]
set columns {}
foreach site $sites {
  if {[lindex $site 1] != $west} {
    lappend columns [lindex $site 1]
  }
}
set columns [lsort -unique -real $columns]

proc under_bump {box} {
  global columns dbu
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  foreach x $columns {
    if {abs($centre - $x) <= 9.0} {
      return 1
    }
  }
  return 0
}

# straps and the vias that land on them
set straps 0
set vias 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![under_bump $box]} {
      continue
    }
    if {[$box isVia]} {
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getTopLayer] getName] eq "M9"} {
        odb::dbSBox_destroy $box
        incr vias
      }
    } elseif {[[$box getTechLayer] getName] eq "M9"} {
      odb::dbSBox_destroy $box
      incr straps
    }
  }
}

# the block pin keeps its boxes on the other straps
set pins 0
foreach bterm [$net getBTerms] {
  foreach pin [$bterm getBPins] {
    set kept {}
    foreach box [$pin getBoxes] {
      if {[under_bump $box]} {
        incr pins
      } else {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    foreach box $kept {
      odb::dbBox_create $pin {*}$box
    }
    $pin setPlacementStatus $status
  }
}
puts "removed $straps M9 straps, $vias vias and $pins pin boxes of VDD under the bumps of columns $columns um"
write_db $::env(BAD_DB)
