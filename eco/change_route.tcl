source $::env(SCRIPTS_DIR)/util.tcl
set change $::env(IBP_CHANGE)

proc change_fail {message} {
  puts "$::change: FAIL $message"
  exit 1
}

# The route runs in a scratch database read from the held DEF. In the routed
# database itself the detailed route stopped at pin access points that the
# base run had stored (DRT-0300).
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_${change}_held.def
set block [ord::get_db_block]

# changed nets, and those that an earlier round released
set touched [dict create]
set touched_file [open $::env(RESULTS_DIR)/${change}_nets.txt]
foreach name [split [string trim [read $touched_file]] "\n"] {
  dict set touched $name 1
}
close $touched_file
set released_path $::env(RESULTS_DIR)/${change}_released.txt
set released {}
if {[file exists $released_path]} {
  set released_file [open $released_path]
  foreach line [split [string trim [read $released_file]] "\n"] {
    dict set touched [lindex [split $line "\t"] 0] 1
    lappend released $line
  }
  close $released_file
}
set held {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    if {[dict exists $touched [$net getName]]} {
      change_fail "[$net getName] is to be routed but has a wire"
    }
    lappend held $net
  }
}
puts "$change: [llength $held] routed nets held as FIXED, [dict size $touched] to route"

# The held nets are special while the global route runs, so that it gives
# guides to the nets to route alone. With guides of their own, the detailed
# route asked for access points on their pins too (DRT-1231).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach net $held {
  $net setSpecial
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_${change}.rpt
foreach net $held {
  $net clearSpecial
}

# detailed route
set drc_report $::env(REPORTS_DIR)/${change}_drc.rpt
file delete $drc_report
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_${change}.log \
  -droute_end_iter 64 -verbose 1} message]
set log [utl::teeStringEnd]

# A pin without an access point stops the detailed route, and a violation
# left between a new wire and a held one can only be mended by moving the
# held wire. Either way the held net is released into the next round, and
# this round ends without a result.
set more {}
if {$failed} {
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      change_fail "no instance for the pin $pin"
    }
    set name [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
    if {[dict exists $touched $name]} {
      change_fail "$pin of the changed net $name has no access point"
    }
    dict set more $name "no access point at $pin"
  }
  if {![dict size $more]} {
    change_fail "detailed route failed: $message"
  }
} elseif {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [lrange [split [string map {"violation type:" "\x01"} [read $report]] "\x01"] 1 end]
  close $report
  foreach violation $violations {
    set type [string trim [lindex [split $violation "\n"] 0]]
    regexp {srcs:([^\n]*)} $violation - sources
    foreach {item name} [regexp -all -inline {net:(\S+)} $sources] {
      if {![dict exists $touched $name]} {
        dict set more $name "its wire and a new one broke a rule ([string tolower $type])"
      }
    }
  }
  if {![dict size $more] && [llength $violations]} {
    change_fail "[llength $violations] violations between new wires remain, see $drc_report"
  }
}
if {[dict size $more]} {
  set released_file [open $released_path a]
  dict for {name reason} $more {
    puts "$change: $name is to be routed again, since $reason"
    puts $released_file "$name\t$reason"
  }
  close $released_file
  close [open $::env(RESULTS_DIR)/${change}_route.retry w]
  exit 1
}

set routed_file [open $::env(RESULTS_DIR)/${change}_routed_nets.txt w]
puts $routed_file [join [lsort [dict keys $touched]] "\n"]
close $routed_file
puts "$change: [dict size $touched] nets routed, [llength $released] of them released: [join $released {; }]"
write_def $::env(RESULTS_DIR)/6_0_${change}_routed.def
