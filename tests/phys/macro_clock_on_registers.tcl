# The macro branch moved back onto the register tree: the sixteen macro clock pins go onto the
# clk leaf net with the most register clock pins, so the macros lose their lead and
# clock_report.tcl must fail on it at both corners
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

# Nets of the clk tree past its root, through buffers and delay cells, the macro branch left out
set nets [list [[$block findBTerm clk] getNet]]
set leaf ""
set most 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && ![string match clkm_* [$inst getName]]} {
      set output [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  if {$registers > $most} {
    set leaf $net
    set most $registers
  }
}
if {$leaf eq ""} {
  error "macro_clock_on_registers.tcl: no register leaf net on clk"
}

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $leaf
    incr moved
  }
}

# The old routing no longer fits the clock nets, so the copy is left placed only and its
# parasitics are estimated from placement
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

puts "macro_clock_on_registers.tcl: $moved macro clock pins moved onto [$leaf getName] with its $most registers"
write_db $::env(DAMAGE_OUT)
