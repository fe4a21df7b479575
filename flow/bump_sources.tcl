# prints the [power] sources of signoff/holme_ibp.toml from a floorplan:
#   openroad -exit -db 2_floorplan.odb flow/bump_sources.tcl
source [file join [file dirname [info script]] bumps.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# each pad feeds its own net's M9 straps beneath it, at three points along each
set points [dict create VDD {} VSS {}]
foreach site [bump_sites $block] {
  lassign $site net x y
  foreach strap [top_straps $block $net] {
    set strap_x [expr {([$strap xMin] + [$strap xMax]) / 2.0 / $dbu}]
    if {abs($strap_x - $x) > 8.0} {
      continue
    }
    foreach offset {-6.0 0.0 6.0} {
      set point_y [expr {$y + $offset}]
      if {$point_y > [$strap yMin] / $dbu && $point_y < [$strap yMax] / $dbu} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
    }
  }
}
dict for {net list} $points {
  puts "sources.$net = \[[join $list {, }]\]"
}
