# Register arrays become flip-flops element by element before synth can widen their ports, so
# each flip-flop keeps its element's name (u_deint.addr_q[1][0], not u_deint.addr_q[0][11])
yosys proc
memory_collect
memory_map
opt_clean

# Flip-flops are named and mapped before synth optimizes them, so that it cannot merge
# registers with equal next states, recode state machines or tie an unreset register to the
# only value it is loaded with. Every RTL register then has a flip-flop of its own name, which
# the netlist-to-RTL comparison pairs. opt_dff first turns the frontend's asynchronous loads
# back into resets, since the library has no load flip-flop. Tcl's own proc and rename would
# shadow the Yosys commands, hence the yosys prefix.
opt_dff -nodffe -nosdff -keepdc
simplemap t:\$*dff*
opt_expr -keepdc
yosys rename -wire t:\$_*DFF*
dfflibmap {*}$::lib_args {*}$::lib_dont_use_args
opt_clean
