set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the fill bus pins span this height on both edges
set low ""
set high ""
foreach bterm [$block getBTerms] {
  if {![string match fill_* [$bterm getName]]} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {$low eq "" || [$box yMin] < $low} {
      set low [$box yMin]
    }
    if {$high eq "" || [$box yMax] > $high} {
      set high [$box yMax]
    }
  }
}

# fill stage 1 is fenced within 10 um of the west edge and stage 2 within
# 10 um of the east edge, level with the pins, so that the bus runs straight
# The fence edges lie on sites and rows, or the legalizer leaves cells
# straddling them.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set depth [expr {int(10.0 * $dbu / $site) * $site}]
set bottom [expr {[$core yMin] + int(($low - 2.0 * $dbu - [$core yMin]) / $row) * $row}]
set top [expr {[$core yMin] + int(ceil(($high + 2.0 * $dbu - [$core yMin]) / double($row))) * $row}]
set columns [list \
  fill_stage1 $::env(IBP_FILL_STAGE1) [$core xMin] [expr {[$core xMin] + $depth}] \
  fill_stage2 $::env(IBP_FILL_STAGE2) [expr {[$core xMax] - $depth}] [$core xMax]]
foreach {name pattern left right} $columns {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "fill fence $name: no instance matches $pattern"
  }
  puts "fill_fences: $members instances in $name"
}
