# run through the flow's own environment, one corner a session:
#   make -C $FLOW_HOME run RUN_SCRIPT=scripts/compare_views.tcl CORNERS=slow IBP_VIEW_DIR=... IBP_VIEW_TOLERANCE=5
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/scripts/database_setup.tcl

proc fail {message} {
  setup_fail compare_views $message
}

set corners {slow SS fast FF}
if {[llength $::env(CORNERS)] != 1 || ![dict exists $corners $::env(CORNERS)]} {
  fail "one corner a session, slow or fast, not '$::env(CORNERS)'"
}
set view_corner [dict get $corners $::env(CORNERS)]
foreach name {IBP_VIEW_DIR IBP_VIEW_TOLERANCE PYTHON_EXE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name not set"
  }
}
set tolerance $::env(IBP_VIEW_TOLERANCE)
if {![string is double -strict $tolerance]} {
  fail "IBP_VIEW_TOLERANCE is '$tolerance', not a number of ps"
}
set lib $::env(IBP_VIEW_DIR)/holme_ibp_$view_corner.lib
if {[info exists ::env(IBP_VIEW_LIB)] && $::env(IBP_VIEW_LIB) ne ""} {
  set lib $::env(IBP_VIEW_LIB)
}
foreach file [list $lib $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.spef] {
  if {![file exists $file]} {
    fail "no file at $file"
  }
}

# arcs: kind, port, clock
set arcs {
  {setup fe_valid clk_core}
  {setup fill_in_data[0] clk_core}
  {output pr_valid clk_core}
  {output fill_out_data[0] clk_core}
  {output ring_out_valid ring_clk}
  {tree clk_core clk_core}
}

# model values
# A chip-level timer adds the model pin's own capacitance to the load on an
# output, so each output table is read at the port load plus that capacitance.
# Read at the port load alone, the model looks early by the delay of the
# block's own capacitance on the output net.
set port_load 4
set file [open $lib]
set text [read $file]
close $file
set loads [dict create]
foreach arc $arcs {
  lassign $arc kind port clock
  switch $kind {
    setup {
      dict lappend loads $port_load "$port:$clock:setup_rising"
    }
    output {
      set name [string map {[ \\[ ] \\]} $port]
      set pattern "pin\\(\"$name\"\\)\\s*\\S\\s*direction : output;\\s*capacitance : (\[0-9.\]+);"
      if {![regexp $pattern $text -> capacitance]} {
        fail "no capacitance of output $port in $lib"
      }
      dict lappend loads [expr {$port_load + $capacitance}] "$port:$clock:rising_edge"
    }
    tree {
      dict lappend loads $port_load "${port}::max_clock_tree_path" "${port}::min_clock_tree_path"
    }
  }
}
set model [dict create]
set missing {}
dict for {load specs} $loads {
  if {[catch {exec $::env(PYTHON_EXE) $::env(PROJECT_DIR)/scripts/liberty_arcs.py $lib holme_ibp $load {*}$specs} lines]} {
    fail "liberty_arcs.py on $lib: $lines"
  }
  foreach line [split $lines "\n"] {
    if {[regexp {^arc (\S+) (\S+) (\S+) (\S+) (-?[0-9.]+)$} $line -> port clock type table value]} {
      dict set model $port,$type,$table $value
    } elseif {[regexp {^missing (\S+) (\S+) (\S+)$} $line -> port clock type]} {
      lappend missing "$port $type"
    } else {
      fail "unparsed line from liberty_arcs.py: $line"
    }
  }
}
if {[llength $missing]} {
  fail "[llength $missing] arcs missing from $lib: [join $missing {, }]"
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The hand-off model is meant to leave out the inputs' driving cells, and the
# timing model sets port delays and derates aside, so the block is read the
# same way. OpenSTA crashes once an input delay counted from a reference pin
# is replaced, so the port delays are skipped with the driving cells and each
# compared port gets a delay of 0 from its clock.
set skipped {set_driving_cell set_input_delay set_output_delay}
foreach command $skipped {
  rename $command ::compare_views_$command
  proc $command {args} {}
}
source $::env(PROJECT_DIR)/constraints/holme_ibp_func.sdc
foreach command $skipped {
  rename $command {}
  rename ::compare_views_$command $command
}
set_propagated_clock [all_clocks]
foreach arc $arcs {
  lassign $arc kind port clock
  switch $kind {
    setup {
      set_input_delay 0 -clock $clock [get_ports $port]
    }
    output {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}

proc value_of {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : ""}]
}

# block values of one arc, by table name
proc block_values {kind port clock} {
  set values {}
  switch $kind {
    setup {
      foreach {edge table} {rise rise_constraint fall fall_constraint} {
        set worst ""
        foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -group_path_count 100 \
            -endpoint_path_count 1] {
          if {[$end is_unconstrained] || [$end is_output_delay] || [$end target_clk] eq "NULL"
              || [get_name [$end target_clk]] ne $clock} {
            continue
          }
          set value [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        if {$worst ne ""} {
          dict set values $table [sta::time_sta_ui $worst]
        }
      }
    }
    output {
      foreach {edge table} {rise cell_rise fall cell_fall} {
        set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max \
          -group_path_count 1]
        if {[llength $ends] == 1} {
          dict set values $table [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
        }
      }
    }
    tree {
      # every register clock pin of the clock, macros and clock gates included
      set latest ""
      set earliest ""
      foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        if {$late eq "NULL" || $early eq "NULL" || [lindex [split [$late tag]] 3] ne $clock} {
          continue
        }
        if {$latest eq "" || [$late arrival] > $latest} {
          set latest [$late arrival]
        }
        if {$earliest eq "" || [$early arrival] < $earliest} {
          set earliest [$early arrival]
        }
      }
      if {$latest ne ""} {
        dict set values max_clock_tree_path,cell_rise [sta::time_sta_ui $latest]
        dict set values min_clock_tree_path,cell_rise [sta::time_sta_ui $earliest]
      }
    }
  }
  return $values
}

proc arc_rows {kind port clock values} {
  set rows {}
  switch $kind {
    setup {
      foreach table {rise_constraint fall_constraint} {
        lappend rows [list "$port setup to $clock, [lindex [split $table _] 0]" $port,setup_rising,$table \
          [value_of $values $table]]
      }
    }
    output {
      foreach table {cell_rise cell_fall} {
        lappend rows [list "$clock to $port, [lindex [split $table _] 1] at $::port_load fF" $port,rising_edge,$table \
          [value_of $values $table]]
      }
    }
    tree {
      foreach type {max min} {
        lappend rows [list "$clock tree, $type register clock arrival" $port,${type}_clock_tree_path,cell_rise \
          [value_of $values ${type}_clock_tree_path,cell_rise]]
      }
    }
  }
  return $rows
}

# the block's own timing with its derates, then without them as in the model
sta::worst_slack_cmd max
set derated [dict create]
foreach arc $arcs {
  dict set derated $arc [block_values {*}$arc]
}
unset_timing_derate
sta::worst_slack_cmd max

puts "compare_views: $lib against $::env(RESULTS_DIR)/6_final.odb at $view_corner, tolerance $tolerance ps"
set format "| %-46s | %9s | %9s | %10s | %14s | %-7s |"
puts [format $format Arc "Model ps" "Block ps" "Difference" "Block, OCV ps" Verdict]
puts [format $format [string repeat - 46] --------- --------- ---------- -------------- -------]
set failed {}
foreach arc $arcs {
  set values [block_values {*}$arc]
  foreach row [arc_rows {*}$arc $values] with_ocv [arc_rows {*}$arc [dict get $derated $arc]] {
    lassign $row label key block
    set ocv [lindex $with_ocv 2]
    set ocv [expr {$ocv eq "" ? "none" : [format %.1f $ocv]}]
    set model_value [value_of $model $key]
    if {$model_value eq "" || $block eq ""} {
      puts [format $format $label [expr {$model_value eq "" ? "none" : $model_value}] \
        [expr {$block eq "" ? "none" : [format %.1f $block]}] "" "" FAIL]
      lappend failed "$label (no [expr {$model_value eq "" ? "model arc" : "block path"}])"
      continue
    }
    set difference [expr {$model_value - $block}]
    set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      lappend failed [format "%s (%+.1f ps)" $label $difference]
    }
    puts [format $format $label [format %.1f $model_value] [format %.1f $block] [format %+.1f $difference] \
      $ocv $verdict]
  }
}
if {[llength $failed]} {
  puts "compare_views: FAIL at $view_corner, [llength $failed] arcs beyond $tolerance ps or not found: [join $failed {; }]"
  exit 1
}
puts "compare_views: pass at $view_corner, every arc within $tolerance ps"
