# Hangs the clock pin of the register that drives dac_valid behind a chain
# of eight buffers, as a tree builder that lost one sink would leave it.
# That register is on a port path, so the check must report it.
if {[catch {
  read_db $::env(PLANT_IN)
  set block [ord::get_db_block]

  set net [[$block findBTerm dac_valid] getNet]
  set flop ""
  for {set depth 0} {$depth < 16 && $flop eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "dac_valid has no driving register" }
    if {[[$driver getMaster] isSequential]} {
      set flop $driver
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$flop eq ""} { error "dac_valid has no driving register" }

  set clock_pin [$flop findITerm CLK]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  lassign [$flop getLocation] x y
  for {set stage 0} {$stage < 8} {incr stage} {
    set buffer [odb::dbInst_create $block $master plant_skew_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block plant_skew_net_$stage]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $clock_pin connect $net
  puts "plant_skew: [$flop getName] clocked through 8 buffers"
  write_db $::env(PLANT_OUT)
} message]} {
  puts "plant_skew: $message"
  exit 1
}
exit 0
