# MDET final floorplan

source flow/settings.tcl

# Read views and the final netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [sram_view $master lef]
}
read_libraries
read_verilog $build_dir/synth.v
link_design $top
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Open the base floorplan in a database of its own
set base_dir [expr {[info exists ::env(BASE_BUILD)] ? $::env(BASE_BUILD) : "build/mdet"}]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_dir/floorplan.odb
set base [[$base_db getChip] getBlock]
puts "Base floorplan: $base_dir/floorplan.odb"

# Copy the outline and rows
$block setDieArea [$base getDieArea]
$block setCoreArea [$base getCoreArea]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set core_site [$lib findSite $site] }
}
foreach row [$base getRows] {
  odb::dbRow_create $block [$row getName] $core_site {*}[$row getOrigin] [$row getOrient] \
    [$row getDirection] [$row getSiteCount] [$row getSpacing]
}

# Copy the routing tracks
foreach grid [$base getTrackGrids] {
  set copy [odb::dbTrackGrid_create $block [$tech findLayer [[$grid getTechLayer] getName]]]
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    $copy addGridPatternX {*}[$grid getGridPatternX $index]
  }
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    $copy addGridPatternY {*}[$grid getGridPatternY $index]
  }
}

# Copy the placement blockages of the row gaps and macro halos
foreach blockage [$base getBlockages] {
  set box [$blockage getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Copy every pin's shapes and status
set missing {}
foreach base_bterm [$base getBTerms] {
  set bterm [$block findBTerm [$base_bterm getName]]
  if {$bterm eq "NULL"} {
    lappend missing "pin [$base_bterm getName]"
    continue
  }
  foreach base_pin [$base_bterm getBPins] {
    set pin [odb::dbBPin_create $bterm]
    foreach box [$base_pin getBoxes] {
      odb::dbBox_create $pin [$tech findLayer [[$box getTechLayer] getName]] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $pin setPlacementStatus [$base_pin getPlacementStatus]
  }
}

# Copy every macro's place, orientation and status
foreach base_inst [$base getInsts] {
  if {![[$base_inst getMaster] isBlock]} continue
  set inst [$block findInst [$base_inst getName]]
  if {$inst eq "NULL"} {
    lappend missing "macro [$base_inst getName]"
    continue
  }
  $inst setOrient [$base_inst getOrient]
  $inst setLocation {*}[$base_inst getLocation]
  $inst setPlacementStatus [$base_inst getPlacementStatus]
}
odb::dbDatabase_destroy $base_db

# Check that both sides have their partners
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} { lappend missing "pin [$bterm getName]" }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} { lappend missing "macro [$inst getName]" }
}
if {[llength $missing]} {
  error "[llength $missing] pins or macros without a partner in the base floorplan: [lrange $missing 0 9]"
}
puts "Copied [llength [$block getRows]] rows, [llength [$block getBlockages]] blockages, [llength [$block getBTerms]] pins and the macros"

write_db $build_dir/floorplan.odb
