# writes the die, macros, cells and pins of a database as rectangles in um,
#   openroad -exit -db DESIGN.odb flow/picture_shapes.tcl   (to $env(PICTURE_SHAPES))
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_SHAPES) w]
proc emit {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
emit $out die [$block getDieArea] $dbu
emit $out core [$block getCoreArea] $dbu
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  if {[$master getType] eq "BLOCK"} {
    emit $out macro [$inst getBBox] $dbu
  } elseif {[string match TAPCELL* [$master getName]]} {
    emit $out tap [$inst getBBox] $dbu
  } else {
    set kind cell
    foreach {prefix unit} {u_checkpoints checkpoints u_records records u_fill fill u_lookup lookup u_bank lookup spare_ spare} {
      if {[string match $prefix* [$inst getName]]} {
        set kind $unit
      }
    }

    # a spare in use drives a net, or takes its D from one other than a tie net
    if {$kind eq "spare"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {([$iterm isOutputSignal] && ![string match spare_* [$net getName]])
            || ([[$iterm getMTerm] getName] eq "D" && ![string match spare_*_tie_* [$net getName]])} {
          set kind spare_used
        }
      }
    }
    emit $out $kind [$inst getBBox] $dbu
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      emit $out pin $box $dbu
    }
  }
}
close $out
