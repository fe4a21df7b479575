set_wire_rc -clock -layer M5

# The tree builder would give the macros a tree of their own, clocked far
# from the registers around them. Their clock pins come off the net here and
# are hung on the register tree by clock_trim.tcl.
set ::ibp_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(IBP_MACRO_MASTER)} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::ibp_macro_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts_detach: [llength $::ibp_macro_clocks] macro clock pins taken off the tree"
