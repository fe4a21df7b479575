# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macro comes with a typical view only, so it gets twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# the clock port found by walking back from a register's clock pin through
# the buffers, inverters and clock gates of its tree
proc scan_port_clock {register_pins} {
  set pin [get_pins "[get_full_name [get_cells -of_objects [lindex $register_pins 0]]]/CLK"]
  for {set level 0} {$level < 100} {incr level} {
    set net [get_nets -of_objects $pin]
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      return [get_full_name $port]
    }
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set pin [get_pins -quiet "[get_full_name $driver]/A"]
    if {$pin eq ""} {
      set pin [get_pins "[get_full_name $driver]/CLK"]
    }
  }
  error "scan_port_clock: no clock port behind [get_full_name [lindex $register_pins 0]]"
}

# test access port
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 10000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]
