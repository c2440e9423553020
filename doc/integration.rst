Nilgiri-ITIC integration notes
==============================

Nilgiri-ITIC is delivered to the chip as one hard block, ``nilgiri_itic``, with a die of 254.880 x 170.640 um and the core 2.16 um inside it on every side. It has one clock, ``clk``, signal pins on the north, east and south edges, and its supply pins on M9. These notes describe release 1.3, the release that is handed off (README, release table), with the RTL of c775e8f. Every figure below comes from its layout: run R16, ``make signoff`` from a fresh clone of 05059ae on run R15's build, for the ECO, the leakage recovery, the final layout, the views and sign-off, and run R15, ``make signoff`` from a fresh clone of 72dbd74 on an empty build folder, for the stages up to detailed route, unless another run is named. The floorplan and power grid place the pins and straps on the outline frozen at RTL freeze, so they are those of every run since R5, and were read again on R15's power-grid database.

Release 1.3 is signed off: run R16's sign-off gave SIGNOFF PASS with 28 checks passed, and run V4, ``signoff run --release`` on R16's build at commit ca65fc9, gave SIGNOFF PASS with 29 checks passed.

Pins
----

All signal pins are placed on the die edge, 0.4 um deep and 24 nm wide. The ``rb_*`` and south pins are drawn on M5. The ``sd_*`` pins are drawn on M4 along the M4 tracks, because the router found no access point on the M4 stubs of the floorplan. Positions are pin centres, along x on the north and south edges and along y on the east edge. No pin is placed on the west edge.

.. list-table:: Signal pins, run R15 (the same since run R5)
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

.. list-table:: M8 and M9 straps, run R15 (the same since run R5)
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

Sign-off's static drop analysis of run R16 feeds each net at its 12 M9 pin shapes as ideal supplies. It found 1.05% (7.37 mV) on VDD at ``u_dec_b1`` and 0.99% (6.96 mV) on VSS at ``u_dec_a0``, against the limit of 3%. The drop of the chip's own grid up to the M9 pins comes on top. The power check of the same run gives 79.99 mW at TT on the workload run, of which 46.4 mW is in the nine macros. The macros' power is only what the fakeram Liberty views and the sign-off configuration state, and the configuration gives 3.0 mW for each sample memory (``fakeram_256x128``), 3.0 mW for the tap memory (``fakeram7_64x256``) and 1.5 mW for each decision memory (``fakeram7_256x34``). The power and the drop are therefore estimates.

Routing over the block
----------------------

The abstract obstructs M1 to M9 over the whole block from x = 2.16 um to the east edge, for the full height, so no chip wire can cross the block on any routing layer. The block's signals route on M2 to M7 and its supply reaches M9. The 2.16 um strip along the west edge is left open in the abstract, and ``make abstract-lef`` found no routed or supply shape of run R16's final layout in it. The placement blockages inside the core (the soft strips beside the macro pins) are the block's own and do not appear in the abstract.

Clock
-----

``clk`` enters at the south edge and drives a tree of ``BUFx12`` buffers, mostly on M5, with every SRAM clocked from a free-running leaf. The tree stage balances it to within 40 ps at SS on estimated parasitics, and the global-route stage balances it again on the global routes, because the leaf nets route on M2 and M3 with the signals (run R6's record on clock routing). The pin load is 11.75 fF in the SS view and 12.21 fF in the FF view. The port budgets count from the mean arrival at the registers, so the chip should treat that mean as the block's insertion delay.

.. list-table:: Clock insertion delay from the ``clk`` pin, ps, runs R15 and R16
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - SS
     - TT
     - FF
   * - mean arrival over the register clock pins, final layout, extracted (sign-off, R16)
     - 387.2
     - 284.0
     - 226.0
   * - earliest to latest arrival over register and SRAM clock pins, final layout, extracted (``make clock-skew``, R16)
     - 366.2 to 410.9
     - 269.1 to 302.8
     - 210.8 to 247.5
   * - mean arrival after the tree, estimated parasitics (tree stage, R15)
     - 411.0
     - 300.7
     - 239.0
   * - mean arrival after global route, global-route parasitics (global-route stage, R15, SS and FF only)
     - 422.1
     - not computed
     - 242.7

The spread in the second row is 44.7 ps at SS, 33.8 ps at TT and 36.7 ps at FF, within the skew limit of 80 ps. The global-route estimate of the insertion delay is about 35 ps above the extracted figure at SS, so the chip should take the extracted rows. The clock-tree path inside the timing views was not read out of run R16's views.

In run R16 the registers on port paths lie within 19.9 ps of the mean at SS, 18.8 ps at TT and 20.9 ps at FF, against sign-off's limit of 50 ps.

Port timing
-----------

The port budgets are those of the block specification, section "Clocks, reset and test" (table "Timing budgets"). Each is an input or output delay counted from the mean clock arrival at the block's registers, with the ``BUFx4`` driver and 10 fF load of that table. In the constraints the mean is represented by the register whose arrival is nearest it at every corner, which in run R16 is ``u_seq.entry[101]`` at SS and ``u_track_a.u_lms.total[104]`` at FF. The flat timing counts each budget from that register's late, derated arrival for setup and from its early one for hold.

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

On run R16's views the comments give an early derate of 0.902 for the SS view and a late derate of 1.101 for the FF view. With those, ``make view-budgets`` gave the figures below, the view's slack against the flat timing's (the difference in brackets where it is not zero). No view reads more slack than the flat timing, and every group meets its budget.

.. list-table:: Worst slack of the timing views against the port budgets, ps, run R16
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
     - 14.6
     - 80.9
     - 178.0
     - 32.7
   * - ``rb_ready``
     - 650 out
     - 24.6
     - 243.6 (-7.7)
     - 150.7 (-5.3)
     - 132.5
   * - ``sd_ready``
     - 400 in
     - 17.8
     - 103.3
     - 247.4
     - 33.0
   * - ``sd_valid``, ``sd_data``, ``sd_abort``
     - 450 out
     - 184.9
     - 146.6 (-2.0)
     - 350.3 (-5.9)
     - 74.4
   * - ``rst_n``
     - 500 in
     - 170.8
     - 76.3
     - 303.9
     - 38.8
   * - ``scan_in``
     - 500 in
     - 85.2
     - 81.6
     - 285.0
     - 24.1
   * - ``scan_out``
     - 500 out
     - 152.6
     - 125.8 (-2.5)
     - 314.4 (-3.7)
     - 52.0

The budgets are counted from the reference register's arrival, 366.5 ps early and 423.2 ps late at SS and 215.9 ps early and 247.3 ps late at FF, where the mean register arrival is 387.2 ps at SS and 226.0 ps at FF. The flat timing counts from the late, derated arrival for setup and the early one for hold.

The views have no arc for ``scan_en``, because the functional constraints hold it low.

Reset and ``sd_abort``
----------------------

``rst_n`` is a synchronous, active-low input and is timed like a data input, so the chip must deliver it synchronous to ``clk``. ``rst_n`` must be low from power-up for at least one edge with the clock running. Until the first edge at which it is sampled low, every output is undefined. The cycle-exact behaviour of ``rb_ready``, ``sd_valid`` and ``sd_abort`` around a reset is defined in the interface specification, section "Reset". In short, no beat transfers on either stream while the reset passes through the block, ``sd_abort`` is high at each edge at which ``rst_n`` was sampled low, and the first output beat after a reset is a header.

The soft detector must return its frame parser to idle at every rising edge at which it samples ``sd_abort`` high. Because any 96-bit value is a legal output beat, it cannot find a header by content, and a frame cut by a reset is not completed. The tap memory keeps its contents through a reset and is unknown after power-up, so the chip's software must write an entry before a window or a tap read uses it.

Scan
----

Every flop is a scan flop, in 16 chains from ``scan_in[i]`` to ``scan_out[i]``. The chains are stitched after placement and do not exist in the RTL, where ``scan_out`` is tied low. The flops are cut into 16 groups of equal count from west to east, and chain i takes the i-th group, so each chain starts and ends at the south edge below its own strip. Once the clock tree is built, each chain is stitched again in a new order: it keeps its flops and its ports, and the flops on one leaf clock net follow one another, with the order inside and between those groups chosen for short wire. The order of the flops in a chain is therefore that of the final netlist, and the test program must take it from there.

.. list-table:: Scan chains of the final netlist, run R16 (``make scan-chains``, x of the flops' centres)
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
     - 2.9 to 28.5
     - 8
     - 929
     - 142.6 to 152.7
   * - 1
     - 929
     - 28.6 to 45.3
     - 9
     - 930
     - 152.8 to 166.1
   * - 2
     - 930
     - 45.5 to 63.2
     - 10
     - 929
     - 166.1 to 181.8
   * - 3
     - 929
     - 63.2 to 77.0
     - 11
     - 930
     - 181.7 to 193.3
   * - 4
     - 930
     - 76.8 to 93.7
     - 12
     - 929
     - 193.3 to 211.7
   * - 5
     - 929
     - 93.7 to 106.4
     - 13
     - 930
     - 211.3 to 224.0
   * - 6
     - 930
     - 105.9 to 119.7
     - 14
     - 929
     - 224.0 to 231.8
   * - 7
     - 929
     - 119.7 to 142.6
     - 15
     - 930
     - 231.8 to 251.9

The 16 chains hold 14,871 flops. The scan flops store the inverse of their scan input, so a chain of odd length (929) returns its pattern inverted and a chain of even length (930) returns it unchanged.

The chains shift at a period of 10 ns with ``scan_en`` high, and every clock gate passes the clock while ``scan_en`` is high. On the final netlist of run R16, ``make scan-shift-final`` shifted an independent pattern through each chain for 1,924 cycles at 10 ns and found all 16 chains at the lengths above. Sign-off timed the shift mode on run R16's layout at +3,535.7 ps setup at SS (on a ``scan_en`` path to an SE pin) and +12.4 ps hold at FF.

``scan_en`` is timed in the shift mode against its port budget (input delay up to 4,000 ps after the mean clock arrival, at the 10 ns shift period). It reaches 14,871 SE pins and the 139 clock gates' test enables through its port buffer, hold buffers and a buffer tree that repair builds, 291 buffers in all. On run R16's final layout at SS, ``make scan-en-report`` gives:

.. code-block:: text

   scan_en: 15010 enable pins, 291 buffers; latest arrival 2279.4 ps after the port at SS, at u_pack.rb_data_q[34]$_DFF_P_/SE
   scan_en: worst slew 279.7 ps at SS over 15301 tree pins, at u_track_a.u_lane0.branch[67]$_SDFF_PN0_/SE

So the scan enable settles within 2.3 ns of its port at SS. The shift constraints give its input 4,000 ps after the mean clock arrival, and sign-off's shift-mode setup slack on its paths is the margin left within the 10 ns shift period. No mode times a change of ``scan_en`` against the 1 ns functional period.

Hand-off views
--------------

Every view is built from the final database of the finish stage, ``build/final/nilgiri_itic.odb``. The finish stage (``flow/finish.tcl``, ``make final``) writes the GDS and the netlists. The views stage (``flow/views.tcl``, ``make views``) runs one OpenROAD session per corner, selected by ``VIEW_CORNER``, because with several corners loaded the fast view takes the slow clock-to-output. Each session extracts the layout with the platform's one rule set, writes its SPEF and Liberty view and annotates the view with ``flow/annotate_view.tcl`` (see Port timing), and the SS session also writes the abstract and the SDC.

.. list-table:: Views of run R16
   :header-rows: 1
   :widths: 16 22 31 31

   * - view
     - file under ``build/``
     - made by
     - checked against
   * - GDS
     - ``final/nilgiri_itic.gds``
     - finish stage, KLayout streaming the finish stage's DEF with the cell layouts. The SRAMs stay empty cells.
     - sign-off ``drc`` (258 rules on 94 of the die's 468 windows, with the 46,024 markers of 16 rules that stock blocks also break not judged) and ``lvs`` (wires and cells against the database, metal traced to the cell pins, no device extraction because ASAP7 has no LVS deck)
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

The reference register of the port budgets is chosen by its clock arrival, which differs between the corners, so each corner has its own hand-off SDC. The chip must time SS with the SS file and FF with the FF file.

The shift constraints leave ``scan_en`` free and time it against its port budget at the 10 ns shift period, so the shift SDC carries its input delay. No TT Liberty view is written.

The fakeram views are typical only. No port arc of the Liberty views passes through an SRAM, since every input meets a register and every output comes from one. The internal slack behind the arcs (+15.0 ps setup and +12.4 ps hold in sign-off's timing of run R16's layout), the SRAMs' minimum-period checks, the power and the IR drop all rest on the typical-only views and are estimates. The GDS carries no SRAM layout, so the chip's GDS must supply the macros' own.

Open items
----------

- The abstract, the Liberty views, the SPEF and the hand-off SDCs are not read by sign-off. The project's checks compare them with the final layout (``make abstract-lef``, ``spef-nets``, ``handoff-sdc`` and ``view-budgets``).
- There is no TT Liberty view. The specification asks for SS and FF.
- The clock-to-output arcs of each view are exact for its own check, and its other check needs the wider cell-delay derate that the view's comment gives (see Port timing).
- The block keeps +12.4 ps of hold at FF on run R16's layout, timed on the block alone from its ``clk`` pin. Flat timing at the chip read hold 4 to 6 ps worse inside blocks of this kind, so the chip should still time the block flat for hold at FF.
