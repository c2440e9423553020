Nilgiri-ITIC integration notes
==============================

Nilgiri-ITIC is delivered to the chip as one hard block, ``nilgiri_itic``, with a die of 254.880 x 170.640 um and the core 2.16 um inside it on every side. It has one clock, ``clk``, signal pins on the north, east and south edges, and its supply pins on M9. The figures below come from the runs that each names: release 1.0 (runs R5 to R7) and release 1.1 (run R8, which changed only global route, detailed route, the ECO and the views). The release that is handed off is 1.2 (README, release table), built by run R13 on the same RTL, floorplan, pins and power grid; the table that follows gives its figures where its record has them, and those take the place of the older figures below. Release 1.2's port timing of the views, scan-enable report and scan-chain ranges were not read out of its build. The RTL of c775e8f, not yet signed off, changes the layout again (README, section "Status").

Release 1.2 is signed off: run V3, ``signoff run --release`` on run R13's build, gave SIGNOFF PASS with 29 checks passed.

.. list-table:: Release 1.2 (run R13's record) against release 1.1 (run R8)
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - release 1.2, run R13
     - release 1.1, run R8
   * - mean clock arrival over the register clock pins at SS, extracted (sign-off); the insertion delay that the chip should take at SS
     - 385.6 ps
     - 407.3 ps
   * - spread of the arrivals over register and SRAM clock pins at SS, TT and FF (``make clock-skew``)
     - 48.3, 36.4 and 32.5 ps
     - 54.3, 43.6 and 39.4 ps
   * - registers on port paths, spread about the mean at SS (sign-off, limit 50 ps)
     - 23.6 ps
     - 21.9 ps
   * - clock-pin slew at TT (sign-off, limit 60 ps)
     - 36.5 ps
     - 42.4 ps
   * - setup at SS and hold at FF inside the block (sign-off)
     - +15.1 and +11.4 ps
     - +15.2 and +10.3 ps
   * - shift-mode setup at SS (sign-off, a ``scan_en`` path)
     - +3,088.8 ps
     - +3,110.8 ps
   * - power at TT on the workload run (sign-off)
     - 79.8 mW
     - 81.2 mW
   * - static IR drop on VDD and VSS (sign-off)
     - 1.05% and 0.99%
     - 1.05% and 0.99% (run R6)

Pins
----

All signal pins are placed on the die edge, 0.4 um deep and 24 nm wide. The ``rb_*`` and south pins are drawn on M5. The ``sd_*`` pins are drawn on M4 along the M4 tracks, because the router found no access point on the M4 stubs of the floorplan. Positions are pin centres, along x on the north and south edges and along y on the east edge. No pin is placed on the west edge.

.. list-table:: Signal pins, runs R5 and R6
   :header-rows: 1
   :widths: 9 7 44 22 18

   * - edge
     - layer
     - pins, in order from the west or the south
     - centres, um
     - pitch, um
   * - north
     - M5
     - ``rb_valid``, ``rb_ready``, ``rb_data[0]`` to ``rb_data[95]``
     - x 97.452 to 153.324
     - 0.576
   * - east
     - M4
     - ``sd_valid``, ``sd_ready``, ``sd_abort``, ``sd_data[0]`` to ``sd_data[95]``
     - y 6.156 to 76.716
     - 0.720
   * - south
     - M5
     - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[5]``, ``scan_out[5]``
     - x 6.156 to 56.316
     - 4.560
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_en``
     - x 139.452 to 141.372
     - 0.960
   * - south
     - M5
     - ``scan_in[6]``, ``scan_out[6]`` to ``scan_in[15]``, ``scan_out[15]``
     - x 145.452 to 243.036
     - 5.136

The ``rb_*`` pins face the input register and skid buffer, the ``sd_*`` pins the output register below track B's sample memories, and the scan pins sit in pairs below the column of flops that each chain covers (see Scan).

Supply
------

The supply pins are the M9 straps of the block's grid, 12 for VDD and 12 for VSS. Each runs the height of the core, so the chip's M9 straps must land on them. Below M9 the block has its own M8 straps, M7 straps every 4.32 um, an M5 and M6 grid with macro grids over the SRAMs, and M1 and M2 rails.

.. list-table:: M8 and M9 straps, runs R5 and R6
   :header-rows: 1
   :widths: 8 8 12 10 36 26

   * - net
     - layer
     - direction
     - width, um
     - lower or left edges, um
     - extent, um
   * - VSS
     - M9
     - vertical
     - 1.6
     - x = 3.36 + 21.6 k, k = 0 to 11
     - y 2.151 to 168.489
   * - VDD
     - M9
     - vertical
     - 1.6
     - x = 14.16 + 21.6 k, k = 0 to 11
     - y 2.151 to 168.489
   * - VSS
     - M8
     - horizontal
     - 1.6
     - y = 3.36 + 21.6 k, k = 0 to 7
     - x 3.36 to 245.734
   * - VDD
     - M8
     - horizontal
     - 1.6
     - y = 14.16 + 21.6 k, k = 0 to 7
     - x 7.59 to 253.36

Sign-off's static drop analysis of run R6 feeds each net at its 12 M9 pin shapes as ideal supplies. It found 1.05% (7.37 mV) on VDD at ``u_dec_b1`` and 0.99% (6.93 mV) on VSS at ``u_dec_a0``, against the limit of 3%, the same as in run R5. The drop of the chip's own grid up to the M9 pins comes on top. The power check of the same run gives 81.0 mW at TT on the workload run, of which 46.4 mW is in the nine macros. The macros' power is only what the fakeram Liberty views and the sign-off configuration state, and the configuration gives 3.0 mW for each sample memory (``fakeram_256x128``), 3.0 mW for the tap memory (``fakeram7_64x256``) and 1.5 mW for each decision memory (``fakeram7_256x34``). The power and the drop are therefore estimates.

Routing over the block
----------------------

The abstract obstructs M1 to M9 over the whole block from x = 2.16 um to the east edge, for the full height, so no chip wire can cross the block on any routing layer. The block's signals route on M2 to M7 and its supply reaches M9. The 2.16 um strip along the west edge is left open in the abstract, and the final layout of run R6 has no routed or supply shape in it. The placement blockages inside the core (the soft strips beside the macro pins) are the block's own and do not appear in the abstract.

Clock
-----

``clk`` enters at the south edge and drives a tree of ``BUFx12`` buffers, mostly on M5, with every SRAM clocked from a free-running leaf. The tree stage balances it to within 40 ps at SS on estimated parasitics, and the global-route stage balances it again on the global routes, because the leaf nets route on M2 and M3 with the signals (run R6's record on clock routing). The pin load is 9.48 fF in the SS view and 9.63 fF in the FF view. The port budgets count from the mean arrival at the registers, so the chip should treat that mean as the block's insertion delay.

.. list-table:: Clock insertion delay from the ``clk`` pin, ps, run R8
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - SS
     - TT
     - FF
   * - mean arrival over the register clock pins, final layout, extracted (sign-off)
     - 407.3
     - 297.4
     - 234.8
   * - earliest to latest arrival over register and SRAM clock pins, final layout, extracted (``make clock-skew``)
     - 383.3 to 437.6
     - 279.8 to 323.3
     - 219.0 to 258.4
   * - mean arrival after the tree, estimated parasitics (tree stage)
     - 397.0
     - 288.5
     - 227.4
   * - mean arrival after global route, global-route parasitics (global-route stage, SS and FF only)
     - 447.4
     - not computed
     - 255.6

The spread in the second row is 54.3 ps at SS, 43.6 ps at TT and 39.4 ps at FF, within the skew limit of 80 ps (47.6, 38.2 and 34.9 ps in run R7). The global-route estimate of the insertion delay is about 40 ps above the extracted figure at SS, so the chip should take the extracted rows. The clock-tree path inside the timing views (349.6 to 413.8 ps at SS and 206.1 to 249.3 ps at FF in run R6) was not read out of run R8's views.

In run R8 the registers on port paths lie within 21.9 ps of the mean at SS, 17.2 ps at TT and 16.2 ps at FF, against sign-off's limit of 50 ps.

Port timing
-----------

The port budgets are those of the block specification, section "Clocks, reset and test" (table "Timing budgets"). Each is an input or output delay counted from the mean clock arrival at the block's registers, with the ``BUFx4`` driver and 10 fF load of that table. In the constraints the mean is represented by the register whose arrival is nearest it at every corner, which in run R6 is ``u_track_b.g_lane2.u_lane2.magnitude_high[45]`` (``u_track_a.u_lane0.taps_q[58]`` in run R5). The flat timing counts each budget from that register's late, derated arrival for setup and from its early one for hold.

The SS and FF Liberty views give every input a setup and hold arc and every output a clock-to-output table, all counted from the ``clk`` pin with the insertion delay included, together with the clock-tree path of the table above. The views must be timed with the clock propagated. With an ideal clock, OpenSTA subtracts the model's clock-tree path from the setup requirement of the inputs and reports a miss that is not real.

The views stage writes each view with ``write_timing_model`` under the full functional constraints, so that every arc sees the slew of the ``BUFx4`` at its pin. ``write_timing_model`` sets the constraints' derates aside, and ``flow/annotate_view.tcl`` then sets the arcs to the flat timing of the corner:

- Every setup and hold arc is measured again with the 5% derates of the constraints, the data path late and the clock path early for setup, and the other way round for hold.
- Every clock-to-output table keeps the shape of the model's output driver and is moved so that, at the 10 fF load and under the 5% derate of the view's own check, it gives the flat arrival. That is the late arrival in the SS view, which serves setup, and the early arrival in the FF view, which serves hold.
- The delay of a ``BUFx4`` into each input's pin capacitance is taken off that input's arcs and off the clock arcs, so that the chip's own driver adds it back.

One table cannot give both arrivals, because the flat early and late arrivals of an output lie further apart than the two derates alone would place them (the cells' pin capacitances have a range too). The other check of each view therefore takes a wider derate, the lowest early or highest late ratio of flat arrival to table over the outputs, which the annotation writes into the comment at the head of the view. The chip must time the views with the derates below.

.. list-table:: Derates of the view's cell in the chip's timing
   :header-rows: 1
   :widths: 16 28 28 28

   * - view
     - early cell delay, hold
     - late cell delay, setup
     - setup and hold arcs
   * - SS
     - the factor in the view's comment, below 0.95
     - 1.05
     - no derate
   * - FF
     - 0.95
     - the factor in the view's comment, above 1.05
     - no derate

Each derate is set with ``set_timing_derate -early`` or ``-late -cell_delay`` on the view's library cell (``nilgiri_itic_ss/nilgiri_itic`` or ``nilgiri_itic_ff/nilgiri_itic``), where it takes the place of the chip's global cell derate, and it reaches only the clock-to-output arcs. The setup and hold arcs carry the block's derates already, so no ``-cell_check`` derate may reach them. A derate written into the views as Liberty OCV tables would not help, because OpenSTA does not apply those tables. The SS view is meant for setup and the FF view for hold, and the wider factors keep the other check of each view no more optimistic than the flat timing. The arcs hold for the slew of a ``BUFx4`` at every input, so a much weaker chip driver, at ``clk`` above all, makes the block's first stages slower than the views show.

Every input pin carries the capacitance of its port net, pins and wire, and a maximum transition, which is the lowest Liberty limit among the cells on the net, less the slew that the net adds on the way to them. The ASAP7 cells at the ports have a limit of 320 ps at SS and FF, and the constraints set none of their own. Every output carries a maximum capacitance, the lower of the Liberty limit of its output buffer (184.32 fF for ``BUFx4``) and the load at which that buffer's transition reaches 320 ps in the view's own transition table, less the load of the block's own net. The arcs are exact at the 10 fF of the budgets, and a heavier load follows the shape of the buffer's table.

``make view-budgets`` times the views in OpenSTA, one corner a session, with a top netlist of one ``nilgiri_itic`` instance, the clock propagated, the 30 ps and 8 ps uncertainties, the driver and load above and the derates that each view's comment states. Each budget is counted from the reference register's late arrival for setup and its early arrival for hold, as the flat timing counts it. The flat timing is the project's own session of the corner: the final database, the views stage's extraction of that corner, the functional constraints with their 5% derates and the clock propagated. For every port group at SS and FF the check prints the worst setup and hold slack of the view and of the flat timing and the difference. It fails where a group misses its budget, where a view reads more than 1 ps of slack over the flat timing, where an input pin lacks its capacitance or maximum transition or an output its maximum capacitance, and where a view's comment does not name the annotation.

On run R8's views the comments give an early derate of 0.904 for the SS view and a late derate of 1.096 for the FF view. With those, ``make view-budgets`` gave the figures below, the view's slack against the flat timing's (the difference in brackets where it is not zero). No view reads more slack than the flat timing, and every group meets its budget.

.. list-table:: Worst slack of the timing views against the port budgets, ps, run R8
   :header-rows: 1
   :widths: 28 10 16 16 15 15

   * - ports
     - budget
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``rb_valid``, ``rb_data``
     - 650 in
     - 33.6
     - 71.6
     - 186.1
     - 26.8
   * - ``rb_ready``
     - 650 out
     - 73.2
     - 199.8 (-6.9)
     - 171.5 (-4.2)
     - 114.3
   * - ``sd_ready``
     - 400 in
     - 69.9
     - 63.8
     - 284.3
     - 21.5
   * - ``sd_valid``, ``sd_data``, ``sd_abort``
     - 450 out
     - 245.3
     - 110.2 (-2.3)
     - 374.6 (-4.3)
     - 56.3
   * - ``rst_n``
     - 500 in
     - 180.9
     - 31.4
     - 316.1
     - 20.1
   * - ``scan_in``
     - 500 in
     - 186.2
     - 46.4
     - 326.2
     - 18.2
   * - ``scan_out``
     - 500 out
     - 239.9
     - 94.8 (-3.3)
     - 345.1 (-3.3)
     - 40.1

The budgets are counted from the reference register's arrival, 366.9 ps early and 426.3 ps late at SS and 220.2 ps early and 251.9 ps late at FF, where the mean register arrival is 407.3 ps at SS and 234.8 ps at FF. The input setup slack at SS is lower than release 1.0's check gave (below), because the flat timing counts from the late, derated arrival, where that check counted from the mean without derate.

The views of runs R6 and R7 (release 1.0) were written before the annotation. They carry no derate and no pin limits, and their check counted the budgets from the mean arrival without derate. At ``rb_ready`` at SS they read 11.9 ps more setup slack than the flat timing (94.4 ps in the view against 82.5 ps flat), and the other ports were not compared. Their worst slack against the budgets was 79.2 ps for setup at SS (``rb_valid``, ``rb_data``) and 39.6 ps for hold at FF (``scan_in``).

The views have no arc for ``scan_en``, because the functional constraints hold it low.

Reset and ``sd_abort``
----------------------

``rst_n`` is a synchronous, active-low input and is timed like a data input, so the chip must deliver it synchronous to ``clk``. ``rst_n`` must be low from power-up for at least one edge with the clock running. Until the first edge at which it is sampled low, every output is undefined. The cycle-exact behaviour of ``rb_ready``, ``sd_valid`` and ``sd_abort`` around a reset is defined in the interface specification, section "Reset". In short, no beat transfers on either stream while the reset passes through the block, ``sd_abort`` is high at each edge at which ``rst_n`` was sampled low, and the first output beat after a reset is a header.

The soft detector must return its frame parser to idle at every rising edge at which it samples ``sd_abort`` high. Because any 96-bit value is a legal output beat, it cannot find a header by content, and a frame cut by a reset is not completed. The tap memory keeps its contents through a reset and is unknown after power-up, so the chip's software must write an entry before a window or a tap read uses it.

Scan
----

Every flop is a scan flop, in 16 chains from ``scan_in[i]`` to ``scan_out[i]``. The chains are stitched after placement and do not exist in the RTL, where ``scan_out`` is tied low. The flops are cut into 16 groups of equal count from west to east, and chain i takes the i-th group, so each chain starts and ends at the south edge below its own strip. Once the clock tree is built, each chain is stitched again in a new order: it keeps its flops and its ports, and the flops on one leaf clock net follow one another, with the order inside and between those groups chosen for short wire. The order of the flops in a chain is therefore that of the final netlist, and the test program must take it from there.

.. list-table:: Scan chains of the final netlist, runs R5 and R6
   :header-rows: 1
   :widths: 12 14 30 12 14 30

   * - chain
     - flops
     - flops lie in x, um
     - chain
     - flops
     - flops lie in x, um
   * - 0
     - 929
     - 2.3 to 29.0
     - 8
     - 929
     - 142.1 to 152.8
   * - 1
     - 929
     - 29.1 to 45.8
     - 9
     - 930
     - 152.8 to 164.3
   * - 2
     - 930
     - 45.5 to 63.1
     - 10
     - 929
     - 164.3 to 180.4
   * - 3
     - 929
     - 63.1 to 77.2
     - 11
     - 930
     - 180.0 to 193.1
   * - 4
     - 930
     - 77.2 to 94.8
     - 12
     - 929
     - 192.8 to 212.4
   * - 5
     - 929
     - 94.7 to 107.6
     - 13
     - 930
     - 211.9 to 224.1
   * - 6
     - 930
     - 107.6 to 124.3
     - 14
     - 929
     - 223.9 to 231.6
   * - 7
     - 929
     - 124.0 to 142.2
     - 15
     - 930
     - 231.6 to 251.2

The 16 chains hold 14,871 flops. The scan flops store the inverse of their scan input, so a chain of odd length (929) returns its pattern inverted and a chain of even length (930) returns it unchanged.

The chains shift at a period of 10 ns with ``scan_en`` high, and every clock gate passes the clock while ``scan_en`` is high. On the final netlist of run R7, ``make scan-shift-final`` shifted an independent pattern through each chain for 1,924 cycles at 10 ns and found all 16 chains at the lengths above. Sign-off timed the shift mode on run R8's layout at +3,110.8 ps setup at SS (on a ``scan_en`` path to an SE pin) and +10.3 ps hold at FF (R7: +3,080 ps and +3.0 ps).

``scan_en`` is timed in the shift mode against its port budget (input delay up to 4,000 ps after the mean clock arrival, at the 10 ns shift period). It reaches 14,871 SE pins and the 139 clock gates' test enables through its port buffer, hold buffers and a buffer tree that repair builds, 274 buffers in all. On run R7's final layout at SS, ``make scan-en-report`` gives the same lines as on R6's:

.. code-block:: text

   scan_en: 15010 enable pins, 274 buffers; latest arrival 2761.9 ps after the port at SS, at u_track_a.u_lane1.z_history[81]$_DFF_P_/SE
   scan_en: worst slew 246.7 ps at SS over 15284 tree pins, at u_track_a.u_lms.total[105]$_DFF_P_/SE

So the scan enable settles within 2.8 ns of its port at SS. The shift constraints give its input 4,000 ps after the mean clock arrival, and sign-off's shift-mode setup slack on its paths is the margin left within the 10 ns shift period. No mode times a change of ``scan_en`` against the 1 ns functional period.

Hand-off views
--------------

Every view is built from the final database of the finish stage, ``build/final/nilgiri_itic.odb``. The finish stage (``flow/finish.tcl``, ``make final``) writes the GDS and the netlists. The views stage (``flow/views.tcl``, ``make views``) runs one OpenROAD session per corner, selected by ``VIEW_CORNER``, because with several corners loaded the fast view takes the slow clock-to-output. Each session extracts the layout with the platform's one rule set, writes its SPEF and Liberty view and annotates the view with ``flow/annotate_view.tcl`` (see Port timing), and the SS session also writes the abstract and the SDC.

.. list-table:: Views of run R6
   :header-rows: 1
   :widths: 16 22 31 31

   * - view
     - file under ``build/``
     - made by
     - checked against
   * - GDS
     - ``final/nilgiri_itic.gds``
     - finish stage, KLayout streaming the finish stage's DEF with the cell layouts. The SRAMs stay empty cells.
     - sign-off ``drc`` (258 rules on 94 of the die's 468 windows, with the 45,838 markers of 17 rules that stock blocks also break not judged) and ``lvs`` (wires and cells against the database, metal traced to the cell pins, no device extraction because ASAP7 has no LVS deck)
   * - abstract LEF
     - ``views/nilgiri_itic.lef``
     - views stage, SS session, ``write_abstract_lef -bloat_occupied_layers``
     - not read by sign-off. It has 234 pins, as the design has ports. ``make abstract-lef`` checks its size, pins and obstructions against the final DEF.
   * - SS Liberty
     - ``views/nilgiri_itic_ss.lib``
     - views stage, SS session, ``write_timing_model`` on the session's own extraction under the functional constraints, then ``flow/annotate_view.tcl``, which derates the setup and hold arcs, sets the clock-to-output arcs to the flat late arrival and adds the pin limits
     - not read by sign-off. ``make view-budgets`` times it against the port budgets and against the flat timing of the final layout (see Port timing).
   * - FF Liberty
     - ``views/nilgiri_itic_ff.lib``
     - views stage, FF session, as the SS view, with the clock-to-output arcs at the flat early arrival
     - as the SS view
   * - routed netlist
     - ``final/nilgiri_itic.v``, and ``final/nilgiri_itic.pwr.v`` with supply pins, taps and fill
     - finish stage, ``write_verilog``
     - ``make scan-shift-final`` reads ``nilgiri_itic.v``. Sign-off's ``equiv`` and ``gatesim`` read the final database and write their own netlist from it, so the hand-off file itself is not compared by sign-off.
   * - SPEF
     - ``views/nilgiri_itic.ss.spef``, ``views/nilgiri_itic.ff.spef``
     - views stage, one extraction per session. The two files differ only in their date line.
     - not read by sign-off. ``make spef-nets`` checks that every net of two or more pins of the final netlist is annotated and that no other net is.
   * - SDC, functional mode
     - ``views/nilgiri_itic.func.ss.sdc``, ``views/nilgiri_itic.func.ff.sdc``
     - views stage, each corner's session, ``write_sdc`` after the functional constraints are read on the final layout, with the budgets resolved against the reference register that the constraints choose at that corner and the source latency unset
     - not read by sign-off, whose ``sdc`` and ``constrained`` checks read the committed functional constraints. ``make handoff-sdc`` times each on the final netlist with the corner's SPEF against the layout's own timing.
   * - SDC, shift mode
     - ``views/nilgiri_itic.shift.ss.sdc``, ``views/nilgiri_itic.shift.ff.sdc``
     - views stage, a session of its own for each corner with that corner's libraries and extraction, ``write_sdc`` after the shift constraints are read on the final layout
     - as the functional SDCs

The reference register of the port budgets is chosen by its clock arrival, which differs between the corners, so each corner has its own hand-off SDC. The chip must time SS with the SS file and FF with the FF file. A single SDC written at SS gave port slack at FF 2.6 to 3.1 ps away from the block's own timing on run R8's layout.

The shift constraints leave ``scan_en`` free and time it against its port budget at the 10 ns shift period, so the shift SDC carries its input delay. No TT Liberty view is written.

The fakeram views are typical only. No port arc of the Liberty views passes through an SRAM, since every input meets a register and every output comes from one. The internal slack behind the arcs (+15.2 ps setup and +10.3 ps hold in the flow's timing of run R8's layout), the SRAMs' minimum-period checks, the power and the IR drop all rest on the typical-only views and are estimates. The GDS carries no SRAM layout, so the chip's GDS must supply the macros' own.

Open items
----------

- The abstract, the Liberty views, the SPEF and the hand-off SDCs are not read by sign-off. The project's checks compare them with the final layout (``make abstract-lef``, ``spef-nets``, ``handoff-sdc`` and ``view-budgets``).
- There is no TT Liberty view. The specification asks for SS and FF.
- The clock-to-output arcs of each view are exact for its own check, and its other check needs the wider cell-delay derate that the view's comment gives (see Port timing).
- The block keeps +10.3 ps of hold at FF on run R8's layout, timed on the block alone from its ``clk`` pin. Flat timing at the chip read hold 4 to 6 ps worse inside blocks of this kind, so the chip should still time the block flat for hold at FF.
