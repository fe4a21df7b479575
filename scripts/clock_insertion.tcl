# run through the flow's own environment, one corner a session:
#   make -C $FLOW_HOME run RUN_SCRIPT=scripts/clock_insertion.tcl CORNERS=slow IBP_DB=... IBP_SPEF=...
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(IBP_FLOW_DIR)/clock_arrivals.tcl
source $::env(PROJECT_DIR)/scripts/database_setup.tcl

proc fail {message} {
  setup_fail clock_insertion $message
}

# corner: latest arrival at SS, earliest at FF
set corners {slow {SS max} fast {FF min}}
if {[llength $::env(CORNERS)] != 1 || ![dict exists $corners $::env(CORNERS)]} {
  fail "one corner a session, slow or fast, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
lassign [dict get $corners $corner] label side

if {![info exists ::env(IBP_DB)] || ![file exists $::env(IBP_DB)]} {
  fail "no database at IBP_DB ([expr {[info exists ::env(IBP_DB)] ? $::env(IBP_DB) : "unset"}])"
}
read_db $::env(IBP_DB)
read_sdc $::env(PROJECT_DIR)/constraints/holme_ibp_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
if {![clock_tree_built $block]} {
  fail "no clock tree in $::env(IBP_DB)"
}
set spef [expr {[info exists ::env(IBP_SPEF)] ? $::env(IBP_SPEF) : ""}]
set parasitics [load_parasitics clock_insertion $block $corner $spef]

# registers: clk_core flops and latches, clock gates and macros aside. The
# arrivals exist only once timing has been updated, which the slack query does.
sta::worst_slack_cmd max
set all {}
set unclocked {}
foreach pin [core_register_pins] {
  set arrival [clock_arrival $pin $side]
  if {$arrival eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    lappend all $arrival
  }
}
if {[llength $all] == 0} {
  fail "no clk_core register has a clock arrival"
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] registers with no clock arrival, such as [lrange $unclocked 0 2]"
}

# Port registers by the func constraints' timed paths. The flow picks them
# by the port groups in IBP_PORT_GROUPS, before those constraints exist in
# the database, and both sets must be the same.
set port_pins [timed_port_register_pins]
if {[llength $port_pins] == 0} {
  fail "no register on a timed path of a port"
}
set by_rule [dict create]
foreach pin $port_pins {
  dict set by_rule [get_full_name [$pin instance]] 1
}
set by_group [dict create]
foreach pin [port_register_pins] {
  dict set by_group [get_full_name [$pin instance]] 1
}
set differ {}
dict for {name -} $by_rule {
  if {![dict exists $by_group $name]} {
    lappend differ $name
  }
}
dict for {name -} $by_group {
  if {![dict exists $by_rule $name]} {
    lappend differ $name
  }
}
if {[llength $differ]} {
  fail "port registers: [dict size $by_rule] on timed port paths, [dict size $by_group] on the paths of\
    $::env(IBP_PORT_GROUPS), [llength $differ] in one set only, such as [lrange $differ 0 2]"
}
set ports {}
foreach pin $port_pins {
  set arrival [clock_arrival $pin $side]
  if {$arrival eq ""} {
    fail "port register [get_full_name $pin] has no clock arrival"
  }
  lappend ports $arrival
}

# figures
proc figures {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] [mean $values] $low $high [expr {$high - $low}]]
}
set centre [mean $all]
puts "clock_insertion: $::env(IBP_DB) at $label ($corner, [expr {$side eq "max" ? "latest" : "earliest"}] arrival), parasitics $parasitics"
puts [format "| %-6s | %-38s | %9s | %9s | %9s | %9s | %9s |" Corner Registers Count "Mean ps" "Min ps" "Max ps" "Spread ps"]
puts [format "| %-6s | %-38s | %9s | %9s | %9s | %9s | %9s |" ------ [string repeat - 38] --------- --------- --------- --------- ---------]
foreach {group values} [list "clk_core registers" $all "port registers" $ports] {
  lassign [figures $values] count average low high spread
  puts [format "| %-6s | %-38s | %9d | %9.1f | %9.1f | %9.1f | %9.1f |" $label $group $count $average $low $high $spread]
}
lassign [figures $ports] count average low high spread
puts [format "| %-6s | %-38s | %9d | %9.1f | %+9.1f | %+9.1f | %9.1f |" $label "port registers from the register mean" \
  $count [expr {$average - $centre}] [expr {$low - $centre}] [expr {$high - $centre}] $spread]

# The specification's port-register target (Clock tree): within
# IBP_PORT_SKEW_PS of their own mean. The sign-off's own port-skew bar is
# looser, so this script judges it. A miss fails unless signoff/pending
# lists it under port_register_skew, and then it is printed as a miss.
foreach var {IBP_PORT_SKEW_PS IBP_PENDING} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    fail "$var is not set"
  }
}
if {![file readable $::env(IBP_PENDING)]} {
  fail "no pending list at $::env(IBP_PENDING)"
}
set early [expr {$low - $average}]
set late [expr {$high - $average}]
set worst [tcl::mathfunc::max [expr {-$early}] $late]
set in [open $::env(IBP_PENDING)]
set listed [regexp -line {^port_register_skew\s} [read $in]]
close $in
set figure [format "port registers %+.1f to %+.1f ps about their own mean at %s, target %s ps" \
  $early $late $label $::env(IBP_PORT_SKEW_PS)]
if {$worst <= $::env(IBP_PORT_SKEW_PS)} {
  puts "clock_insertion: $figure: pass"
} elseif {$listed} {
  puts "clock_insertion: $figure: miss, listed in $::env(IBP_PENDING) as port_register_skew"
} else {
  fail "$figure: miss, not listed in $::env(IBP_PENDING)"
}
