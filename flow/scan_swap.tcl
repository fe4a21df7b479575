set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en to drive the scan enables"
}

# plain flops become mux-D scan flops of the same strength. The TAP and the
# reset synchronizers stay out of the chains, and the latter have an
# asynchronous clear that no scan flop offers.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge strength vt]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(IBP_SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }

  set scan_master [[ord::get_db] findMaster "SDF${edge}x${strength}_ASAP7_75t_$vt"]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # until the chains are stitched each flop shifts into itself, which keeps the
  # scan input local and gives hold repair a path like the real one
  set output [dict get $nets QN]
  if {$output ne "NULL"} {
    [$scan_flop findITerm SI] connect $output
  }
  incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops"
