# Crozon-FEP scan capture at the shift clock

# Shift mode's clocks, port budgets and case analysis
set ::env(SIGNOFF_MODE) shift
source [file join [file dirname [file normalize [info script]]] crozon_fep.sdc]

# In capture, scan_mode stays high and scan_en falls for one clock edge. Without its case analysis,
# scan_en is timed from its port on shift mode's 10 ns budget to the SCE pin of every clock gate
# and scan flop.
unset_case_analysis [get_ports scan_en]

# Shift mode also budgets scan_en against hclk, whose mean arrival is 2.3 ns ahead of clk's at the
# slow corner and 1.0 ns at the fast one. Counted from hclk, scan_en misses hold at the clk registers
# (by 0.64 ns at the fast corner), but the tester moves scan_en against clk and pulses both clocks
# together. The hclk budget is left out here, and the hclk registers are timed from the clk one.
set_false_path -from [get_clocks hclk] -through [get_ports scan_en]
