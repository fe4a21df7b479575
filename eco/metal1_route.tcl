# Routes the nets that eco/metal1_change.tcl left without wires, in a
# scratch database read from its DEF. Every other net is held as routed:
# its wire becomes special wiring, which the routers treat as fixed. Read
# from the routed database instead, the detailed route stopped at pin
# access points that its own earlier run had stored (DRT-0300).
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
read_def $::env(RESULTS_DIR)/6_0_metal1_patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# the changed nets, and those that an earlier round had to route again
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
    set name [lindex [split $line "\t"] 0]
    dict set touched $name 1
    lappend released $line
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  close $released_file
}

# Segments are drawn as in DEF, each end extended by half the wire's width
# unless the route gives another extension.
set held [dict create]
proc hold_net {name segments vias rects} {
  if {[dict exists $::touched $name]} {
    return
  }
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    metal1_fail "no routed net $name to hold"
  }
  odb::dbWire_destroy [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  foreach segment $segments {
    lassign $segment layer_name x1 y1 x2 y2 ext1 ext2
    set layer [$::tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    if {$ext1 eq "-"} {
      set ext1 $half
    }
    if {$ext2 eq "-"} {
      set ext2 $half
    }
    if {$x1 > $x2 || $y1 > $y2} {
      lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
    }
    if {$y1 == $y2} {
      set box [list [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y1 + $half}]]
    } elseif {$x1 == $x2} {
      set box [list [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x1 + $half}] [expr {$y2 + $ext2}]]
    } else {
      metal1_fail "diagonal segment on $name"
    }
    odb::dbSBox_create $special $layer {*}$box NONE
  }
  foreach via $vias {
    lassign $via via_name x y
    set definition [$::tech findVia $via_name]
    if {$definition eq "NULL"} {
      set definition [$::block findVia $via_name]
    }
    if {$definition eq "NULL"} {
      metal1_fail "no via $via_name on $name"
    }
    odb::dbSBox_create $special $definition $x $y NONE
  }
  foreach rect $rects {
    lassign $rect layer_name xl yl xh yh
    odb::dbSBox_create $special [$::tech findLayer $layer_name] $xl $yl $xh $yh NONE
  }
  $net setSpecial
  dict set ::held $name $special
}
source $::env(IBP_METAL1_HOLD)
puts "metal1: [dict size $held] routed nets held, [dict size $touched] to route"

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_metal1.rpt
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
    if {![dict exists $held $name]} {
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
      if {[dict exists $held $name]} {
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

set touched_file [open $::env(RESULTS_DIR)/metal1_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
puts "metal1: [dict size $touched] nets routed, [llength $released] of them held at first: [join $released {; }]"

# the held nets go back to being plain nets, without wires here, so that
# the DEF carries only the new routes
foreach name [dict keys $held] {
  set net [$block findNet $name]
  odb::dbSWire_destroy [dict get $held $name]
  $net clearSpecial
}
write_def $::env(RESULTS_DIR)/6_0_metal1_routed.def
