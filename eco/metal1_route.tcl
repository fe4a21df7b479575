# Routes the nets that eco/metal1_change.tcl left without wires, in a
# scratch database read from the DEF that eco/metal1_hold.py writes, with
# every other net's wiring FIXED. Read from the routed database instead,
# the detailed route stopped at pin access points that its own earlier run
# had stored (DRT-0300).
source $::env(SCRIPTS_DIR)/util.tcl

proc metal1_fail {message} {
  puts "metal1: FAIL $message"
  exit 1
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_metal1_held.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# the changed nets, and those that an earlier round released
set touched [dict create]
set touched_file [open $::env(RESULTS_DIR)/metal1_nets.txt]
foreach name [split [string trim [read $touched_file]] "\n"] {
  dict set touched $name 1
}
close $touched_file
set released_path $::env(RESULTS_DIR)/metal1_released.txt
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
      metal1_fail "[$net getName] is to be routed but has a wire"
    }
    lappend held $net
  }
}
puts "metal1: [llength $held] routed nets held as FIXED, [dict size $touched] to route"

# The global route gives guides to the nets to route alone. The held nets
# are special while it runs, since with guides of their own the detailed
# route asked for access points on their pins too (DRT-1231).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach net $held {
  $net setSpecial
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_metal1.rpt
foreach net $held {
  $net clearSpecial
}
set drc_report $::env(REPORTS_DIR)/metal1_drc.rpt
file delete $drc_report
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_metal1.log \
  -droute_end_iter 64 -verbose 1} message]
set log [utl::teeStringEnd]

# A pin without an access point stops the detailed route, and a violation
# left at its end between a new wire and a held one is one that only moving
# the held wire can mend. Either adds the held net to those that the next
# round routes, and this round ends without a result.
set more {}
if {$failed} {
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      metal1_fail "no instance for the pin $pin"
    }
    set name [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
    if {[dict exists $touched $name]} {
      metal1_fail "$pin of the changed net $name has no access point"
    }
    dict set more $name "no access point at $pin"
  }
  if {![dict size $more]} {
    metal1_fail "detailed route failed: $message"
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
    metal1_fail "[llength $violations] violations between new wires remain, see $drc_report"
  }
}
if {[dict size $more]} {
  set released_file [open $released_path a]
  dict for {name reason} $more {
    puts "metal1: $name is to be routed again, since $reason"
    puts $released_file "$name\t$reason"
  }
  close $released_file
  close [open $::env(RESULTS_DIR)/metal1_route.retry w]
  exit 1
}

set routed_file [open $::env(RESULTS_DIR)/metal1_routed_nets.txt w]
puts $routed_file [join [lsort [dict keys $touched]] "\n"]
close $routed_file
puts "metal1: [dict size $touched] nets routed, [llength $released] of them released: [join $released {; }]"
write_def $::env(RESULTS_DIR)/6_0_metal1_routed.def
