# Before the clock tree: the sixteen macro clock pins (A_CLK and A_BIST_CLK of eight SRAMs) leave
# the register tree, which is then built without them. cts_post.tcl hangs them on an early
# branch of their own (specification, Timing plan).

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_iterms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "cts_pre.tcl: [$inst getName]/$pin is not connected"
    }
    if {[[$iterm getNet] getName] ne [$clock_net getName]} {
      error "cts_pre.tcl: [$inst getName]/$pin is on [[$iterm getNet] getName], not on the clk port's net"
    }
    lappend ::macro_clock_iterms [list [$inst getName] $pin]
    $iterm disconnect
  }
}
if {[llength $::macro_clock_iterms] != 16} {
  error "cts_pre.tcl: [llength $::macro_clock_iterms] macro clock pins, expected 16"
}
puts "cts_pre.tcl: [llength $::macro_clock_iterms] macro clock pins taken off [$clock_net getName] for the early branch"
