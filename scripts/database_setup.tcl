proc setup_fail {script message} {
  puts "$script: FAIL $message"
  exit 1
}

# A database has its clock tree once most pins on the clk_core net belong to
# buffers. Before the tree the net reaches the registers and gates directly.
proc clock_tree_built {block} {
  set net [$block findNet clk_core]
  if {$net eq "NULL"} {
    return 0
  }
  set sinks 0
  set buffers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    incr sinks
    if {![$master isSequential] && [$master getType] ne "BLOCK"} {
      incr buffers
    }
  }
  return [expr {$buffers > $sinks / 2}]
}

# Parasitics for one corner: the extracted SPEF of a routed database, else an
# estimate from placement. Returns how they were found.
proc load_parasitics {script block corner spef} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$spef ne "" && [file exists $spef]} {
    read_spef -corner $corner $spef

    # every driver on a clock net must carry parasitics
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
      setup_fail $script "parasitic annotation report not read"
    }
    set bare {}
    foreach line [split $annotation "\n"] {
      set pin [get_pins -quiet [string trim $line]]
      # The tree builder's dummy loads drive no net, and a buffer whose sinks
      # all left for another branch drives a net with no load. Neither has a
      # wire to annotate or an arrival that depends on one.
      if {[llength $pin] != 1} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      if {[llength [get_property $pin clocks]]} {
        lappend bare [get_full_name $pin]
      }
    }
    if {[llength $bare]} {
      setup_fail $script "[llength $bare] clock net drivers without parasitics in $spef, such as [lrange $bare 0 2]"
    }
    return "extracted ([file tail $spef])"
  }
  if {$routed} {
    setup_fail $script "routed database without its SPEF (looked for '$spef')"
  }
  source $::env(SET_RC_TCL)
  # clock wires on M5, as the tree was built
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return "estimated from placement"
}
