# Final design with the tout_valid register clocked about 1 ns late

# Start from the final design
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
read_db $build_dir/final.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the register that drives tout_valid, through the port buffers
set net [[$block findBTerm tout_valid] getNet]
set register ""
while {$register eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "tout_valid has no driver" }
  set master [[$driver getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    set register $driver
  } elseif {[string match sg13g2_buf_* $master]} {
    set net [[$driver findITerm A] getNet]
  } else {
    error "tout_valid is driven by $master, not by a register through buffers"
  }
}
puts "Delaying the clock of [$register getName]"

# Put a chain of ten buffers in front of its clock pin
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
set location [$register getLocation]
for {set stage 0} {$stage < 10} {incr stage} {
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] late_clock_$stage]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_${stage}_net]
  [$buffer findITerm X] connect $net
}
$clock_pin disconnect
$clock_pin connect $net
global_connect

file mkdir $build_dir/bad_clock
write_db $build_dir/bad_clock/final.odb
