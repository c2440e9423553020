R1: clock tree, global and detailed route of the frozen RTL
===========================================================

The placement of commit a033aa2 (the same netlist and result as P4, +11.4 ps) was taken through the clock tree, global route with repair and detailed route, at 8 threads and 14 for detailed routing.

SRAM clocks behind clock gates
------------------------------

The first clock tree met its targets (39.8 ps of skew at SS, +12.1 ps setup at SS, +9.3 ps hold at FF), and global routing left no overflow. The sign-off logic checks were then run on the global-route database, whose netlist is the final one apart from fill. Equivalence and the RTL comparison failed on eight SRAM clock pins, and every gate-level run of that netlist failed from the first output beat, while every run of the synthesized netlist passed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail macros: 8 of 1001 macro inputs differ from the synthesised netlist: u_taps.u_macro/clk, ...
   FAIL  gatesim      9 of 18 items passed
           fail final/test=workload: ... ERROR cycle 12671: output beat 1 is e81503ad..., expected 0be08438...

The clock-tree script clocks each SRAM from a copy of the nearest leaf buffer, fed from that buffer's input net. Eight of the nine nearest leaves sat behind a clock gate, so those SRAMs were clocked only while a bank enable was high. Leaves now qualify only when buffers alone lead from their input back to ``clk`` (commit db05b36). All nine SRAM clocks then trace through 10 to 12 buffers to the clock pin.

Clock tree and global route after the fix
-----------------------------------------

.. code-block:: text

   corner pins        count     min_ps    mean_ps     max_ps    skew_ps
   ss     all         14880      373.6      390.3      413.1       39.5
   tt     all         14880      268.4      283.8      307.1       38.7
   ff     all         14880      209.3      224.1      249.7       40.5
   clock_pin_slew_tt_max_ps 37.1

The tree took 67 delay buffers to bring the gated branches within 40 ps, and hold repair 9,244 buffers, most of them on the SRAM inputs, which need 50 ps of hold at every corner. The netlist grew to 104,024 cells (20.3% LVT, 69.0% RVT, 10.6% SLVT).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS, ps
     - hold WNS at FF, ps
     - ``enable`` setup, ps
     - ``taps`` setup, ps
     - overflow
   * - clock tree
     - 12.1
     - 9.3
     - 37.6
     - 675.9
     - 
   * - global route
     - 11.5
     - 10.0
     - 38.5
     - 670.7
     - 0

Global routing used 20.2% of the M2 to M7 resources (M2 40%, M3 30%) for 798,240 um of wire, and left no overflow after repair and the incremental route. The worst setup path runs from the sequencer's beat counter to the packer's staged output data, as at placement.

Detailed route
--------------

The first detailed routing, on the database from before the fix and sharing the machine with the clock tree, was stopped in its first iteration. The second ran on 14 threads at a peak of 37 GB:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - minutes
   * - pin access
     - 
     - 6
   * - 0
     - 33,961
     - 36
   * - 1
     - 4,090
     - 52
   * - 2
     - 2,533
     - 30
   * - 3
     - 68
     - 14
   * - 4 and later
     - 12, 8, then 2 from the sixth on, to the end of the run
     - under 2 each

Most markers of the first three iterations were end-of-line keep-out, spacing and short markers on M2 and M3. The last two did not clear:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:u_dec_b1.u_macro net:dmem_b0_rdata\[0\]
           bbox = (136.3460, 85.2960) - (136.3700, 85.3440) on Layer M4
   violation type: Metal Spacing
           srcs: inst:u_dec_a1.u_macro net:dmem_a0_rdata\[0\]
           bbox = (118.5100, 85.2960) - (118.5340, 85.3440) on Layer M4

Both lie where the upper decision macros abut the lower ones. The ``rd_out[0]`` pin of a decision macro is 48 nm above its bottom edge, so the wire on the upper macro's pin has no M4 spacing to the lower macro's obstruction, and no route can fix it. The floorplan now leaves a gap of 2.16 um between the pairs (0.96 um above the centre line and 1.2 um below, on the M4 track pitch). With the gap the floorplan stage and its macro, halo, edge and outline checks pass, and the stack is 39.94 um clear of the core edges. A placement of the new floorplan (commit e31ee45, 8 threads) gave +40.7 ps at SS (``enable`` +148.3, ``taps`` +729.3, TNS 0), and the floorplan and scan check passes on it. The clock tree and routing of that placement have not run, so the detailed route above is the last routed result.

Finish and routed checks
------------------------

The finish stage ran by hand on the routed database with its two markers: 599,963 fill cells, the final netlist and a GDS of 175 MB. On it, the routed path-group check passed (``enable`` +30.3 ps, ``taps`` +708.0 ps at SS with extracted parasitics) and failed as expected with the period halved and the group ``taps`` left out (``enable`` -469.7 ps). The scan shift through the final netlist passed, 16 chains of 929 to 930 flops.

Not run
-------

The hand-off views, the full ``signoff`` run and the routed timing of every group at every corner did not run on this pass. Detailed routing alone took 2 h 35 min on 14 threads, most of it in the first three iterations, and wrote its database with the two markers.
