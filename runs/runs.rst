Runs
====

One row for each run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% on-chip variation
and 0.33 ns setup uncertainty, hold at the worse of both corners; before the clock tree the clocks are ideal and hold
is not meaningful at the macro inputs. Sign-off figures come from its own extraction, flow figures from the flow's.
Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit (RTL)
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - before 419cd75 (RTL of the same session, uncommitted)
     - detailed placement
     - -0.378
     - -2.21
     - -0.64 (ideal clocks)
     - not routed
     - not run
     - not recorded
     - ``place-2.rst`` (before)
   * - place-2
     - 419cd75
     - detailed placement
     - +0.722
     - 0.00
     - -0.628 (ideal clocks)
     - not routed
     - not run
     - 1.05e6
     - ``place-2.rst``
   * - route-1
     - 419cd75 (flow 5b80b06)
     - GDS, whole sign-off
     - +0.51 (flow extraction)
     - 0.00
     - -0.017 (sign-off, fast, ``scan_out[7]``)
     - 0
     - 0 (main rules)
     - 1.15e6
     - ``route-1.rst``
   * - eco-1
     - 419cd75 (flow 2c1ad55)
     - ECO on route-1, whole sign-off
     - +0.857 (sign-off, slow, ``func``)
     - 0.00
     - +0.008 (sign-off, fast)
     - 0
     - 0 (main and extra rules)
     - 1.15e6
     - ``eco-1.rst``

Function runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``signoff --only lock,design,bench,coverage,mutants``
     - acfc90c
     - PASS, 10 of 10 bench runs bit-exact; busy_cycles_2k 8,508; lines 98.4%, branches 96.8%; mutants 29 of 30
       and 15 of 20 in control logic
   * - ``signoff run`` (whole, on eco-1)
     - 2c1ad55
     - OPEN, rtl open; bench 10 of 10 and gatesim 20 of 20 on the synthesized and final netlists; busy_cycles_2k
       8,508; lines 98.4%, branches 96.8%; mutants 29 of 30 and 15 of 20 in control logic
   * - ``scripts/run_entries.sh 8``
     - 419cd75
     - busy_cycles_2k 13,153 (limit 20,318 at 8 entries)
   * - ``scripts/run_bench.sh`` at 32 entries, workload
     - 419cd75
     - busy_cycles_2k 7,752

Surviving mutants
-----------------

From the run at acfc90c. Each was rebuilt into the testbench from sign-off's mutated netlist and run; none changes
anything seen at the ports in the ten runs and further seeds. The analysis of why is from reading the RTL and was not
proved.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run sees it
   * - 4
     - ``fep_mbist.sv``: address bit 9 inverted in the continual-pilot table's enable compare
     - the march then runs addresses 512 to 767, which reach words 0 to 255 of the 256-word macro in the same order
   * - 94
     - ``fep_fft_seq.sv``: load bypass of the first operands never taken
     - costs 2 cycles on an 8K transform and none on 2K; no stated requirement covers that
   * - 95, 107
     - ``fep_fft_seq.sv``: a second-stage record slot always taken as free
     - the booking window never lets a new group meet two active records
   * - 100
     - ``fep_fft_seq.sv``: twiddle set state advanced at every index
     - index 1 always follows index 0 one cycle later, when the set is already fetching
   * - 104
     - ``fep_capture.sv``: moves of an earlier frame not marked stale
     - a stale move can only reach a window that is itself a restart, which drops it anyway

Mutant 99 (BIST state not cleared by reset) survived the run before and is caught since acfc90c.
