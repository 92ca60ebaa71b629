# Every SRAM clock pin is moved onto the clock port's net, so that it leads the registers by their whole insertion delay.
set root [[$block findBTerm clk] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  $pin disconnect
  $pin connect $root
  incr moved
}
utl::info CHK 32 "$moved SRAM clock pins moved to the clock root."
