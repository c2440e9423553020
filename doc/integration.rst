Nilgiri-ITIC integration notes
==============================

Nilgiri-ITIC is delivered to the chip as one hard block, ``nilgiri_itic``, with a die of 254.880 x 170.640 um and the core 2.16 um inside it on every side. It has one clock, ``clk``, signal pins on the north, east and south edges, and its supply pins on M9. Every figure below comes from run R5 (commit 3df1fd5, RTL a033aa2) unless another run is named. The clock tree will be built again in a later run, and the insertion delay, the timing views, the parasitics and the reference register of the constraints will change with it.

The block is not signed off. Run R5's sign-off failed on clock-pin slew, as listed under open items below.

Pins
----

All signal pins are placed on the die edge, 0.4 um deep and 24 nm wide. The ``rb_*`` and south pins are drawn on M5. The ``sd_*`` pins are drawn on M4 along the M4 tracks, because the router found no access point on the M4 stubs of the floorplan. Positions are pin centres, along x on the north and south edges and along y on the east edge. No pin is placed on the west edge.

.. list-table:: Signal pins, run R5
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

.. list-table:: M8 and M9 straps, run R5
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

Sign-off's static drop analysis of run R5 feeds each net at its 12 M9 pin shapes as ideal supplies. It found 1.05% (7.37 mV) on VDD at ``u_dec_b1`` and 0.99% (6.93 mV) on VSS at ``u_dec_a0``, against the limit of 3%. The drop of the chip's own grid up to the M9 pins comes on top. The power check of the same run gives 81.3 mW at TT on the workload run, of which 46.4 mW is in the nine macros. The macros' power is only what the fakeram Liberty views and the sign-off configuration state, and the configuration gives 3.0 mW for each sample memory (``fakeram_256x128``), 3.0 mW for the tap memory (``fakeram7_64x256``) and 1.5 mW for each decision memory (``fakeram7_256x34``). The power and the drop are therefore estimates.

Routing over the block
----------------------

The abstract obstructs M1 to M9 over the whole block from x = 2.16 um to the east edge, for the full height, so no chip wire can cross the block on any routing layer. The block's signals route on M2 to M7 and its supply reaches M9. The 2.16 um strip along the west edge is left open in the abstract, and the final layout of run R5 has no routed or supply shape in it. The placement blockages inside the core (the soft strips beside the macro pins) are the block's own and do not appear in the abstract.

Clock
-----

``clk`` enters at the south edge and drives a tree of ``BUFx12`` buffers, mostly on M5, with every SRAM clocked from a free-running leaf. The pin load is 10.8 fF in the SS view and 11.3 fF in the FF view of run R5. The tree is balanced to the register and SRAM clock pins, and the port budgets count from the mean arrival at the registers, so the chip should treat that mean as the block's insertion delay.

.. list-table:: Clock insertion delay from the ``clk`` pin, ps, run R5
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - SS
     - TT
     - FF
   * - mean arrival over the register clock pins, final layout, extracted (sign-off)
     - 383.0
     - 281.5
     - 224.2
   * - earliest to latest arrival over register and SRAM clock pins, final layout, extracted (``make clock-skew``)
     - 356.6 to 441.5
     - 262.2 to 334.6
     - 206.9 to 273.0
   * - clock-tree path of the timing model, shortest and longest, rising edge
     - 320.7 to 421.0
     - no view
     - 192.7 to 267.6
   * - mean arrival after the tree, estimated parasitics (tree stage)
     - 409.6
     - 298.1
     - 235.8

In run R5 the registers on port paths lie within 26.3 ps of the mean at SS, 18.1 ps at TT and 21.0 ps at FF, against sign-off's limit of 50 ps. The spread of 84.9 ps at SS in the second row is over the skew limit and is an open item.

Port timing
-----------

The port budgets are those of the block specification, section "Clocks, reset and test" (table "Timing budgets"). Each is an input or output delay counted from the mean clock arrival at the block's registers, with the ``BUFx4`` driver and 10 fF load of that table. In the constraints the mean is represented by the register whose arrival is nearest it at every corner, which in run R5 is ``u_track_a.u_lane0.taps_q[58]``.

The SS and FF Liberty views give every input a setup and hold arc and every output a clock-to-output table, all counted from the ``clk`` pin with the insertion delay included, together with the clock-tree path of the table above. The views must be timed with the clock propagated. With an ideal clock, OpenSTA subtracts the model's clock-tree path from the setup requirement of the inputs and reports about -262 ps at ``rb_data`` at SS, which is not a real miss.

The views were timed against the budgets in OpenSTA with a top netlist of one ``nilgiri_itic`` instance, the clock propagated, the 30 ps and 8 ps uncertainties, and each budget added to run R5's mean arrival of the corner from the table above (383.0 ps at SS, 224.2 ps at FF). Every port group meets its budget at both corners.

.. list-table:: Worst slack of the timing model against the port budgets, ps, run R5 views
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - ports
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``rb_valid``, ``rb_data``
     - 58.4
     - 153.7
     - 214.1
     - 52.8
   * - ``rb_ready``
     - 125.8
     - 177.7
     - 194.8
     - 110.7
   * - ``sd_ready``
     - 128.8
     - 139.7
     - 327.6
     - 53.1
   * - ``sd_valid``, ``sd_data``, ``sd_abort``
     - 287.7
     - 106.1
     - 390.5
     - 66.8
   * - ``rst_n``
     - 198.1
     - 143.5
     - 331.5
     - 67.3
   * - ``scan_in``
     - 216.7
     - 119.7
     - 349.3
     - 50.0
   * - ``scan_out``
     - 261.6
     - 78.4
     - 349.8
     - 44.3

Two port figures of run R5's flat sign-off can be set beside the model. The hold slack of ``scan_out[12]`` at FF is 47.7 ps flat and 44.3 ps in the model. The setup slack of ``rb_ready`` at SS is 91.6 ps flat and 125.8 ps in the model, so the model reads 34 ps more at that port. The cause of that difference is not traced. One known difference is that the flat analysis applies the early derate to the reference register's clock, while the check above counts from the mean arrival without derate.

The views have no arc for ``scan_en``, because the functional constraints hold it low, and no maximum capacitance or transition on their pins.

Reset and ``sd_abort``
----------------------

``rst_n`` is a synchronous, active-low input and is timed like a data input, so the chip must deliver it synchronous to ``clk``. The cycle-exact behaviour of ``rb_ready``, ``sd_valid`` and ``sd_abort`` around a reset is defined in the interface specification, section "Reset". In short, no beat transfers on either stream while the reset passes through the block, ``sd_abort`` is high at each edge at which ``rst_n`` was sampled low, and the first output beat after a reset is a header.

The soft detector must return its frame parser to idle at every rising edge at which it samples ``sd_abort`` high. Because any 96-bit value is a legal output beat, it cannot find a header by content, and a frame cut by a reset is not completed. The tap memory keeps its contents through a reset and is unknown after power-up, so the chip's software must write an entry before a window or a tap read uses it.

Scan
----

Every flop is a scan flop, in 16 chains from ``scan_in[i]`` to ``scan_out[i]``. The chains are stitched after placement and do not exist in the RTL, where ``scan_out`` is tied low. The flops are cut into 16 groups of equal count from west to east, and chain i takes the i-th group. Each chain runs north through the west half of its group and south through the east half, so it starts and ends at the south edge.

.. list-table:: Scan chains of the final netlist, run R5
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

The chains shift at a period of 10 ns with ``scan_en`` high, and every clock gate passes the clock while ``scan_en`` is high. On the final netlist of run R5, ``make scan-shift-final`` shifted an independent pattern through each chain for 1,924 cycles at 10 ns and found all 16 chains at the lengths above. Sign-off timed the shift mode at +5.49 ns setup at SS and +4.1 ps hold at FF.

The settling time of ``scan_en`` across the block is not yet measured. Both modes hold ``scan_en`` constant by case analysis, so no sign-off path covers its transition either.

Hand-off views
--------------

Every view is built from the final database of the finish stage, ``build/final/nilgiri_itic.odb``. The finish stage (``flow/finish.tcl``, ``make final``) writes the GDS and the netlists. The views stage (``flow/views.tcl``, ``make views``) runs one OpenROAD session per corner, selected by ``VIEW_CORNER``, because with several corners loaded the fast view takes the slow clock-to-output. Each session extracts the layout with the platform's one rule set and writes its SPEF and Liberty view, and the SS session also writes the abstract and the SDC.

.. list-table:: Views of run R5
   :header-rows: 1
   :widths: 16 22 31 31

   * - view
     - file under ``build/``
     - made by
     - checked against
   * - GDS
     - ``final/nilgiri_itic.gds``
     - finish stage, KLayout streaming the finish stage's DEF with the cell layouts. The SRAMs stay empty cells.
     - sign-off ``drc`` (258 rules on 94 of the die's 468 windows, with the markers of 17 rules that stock blocks also break not judged) and ``lvs`` (wires and cells against the database, metal traced to the cell pins, no device extraction because ASAP7 has no LVS deck)
   * - abstract LEF
     - ``views/nilgiri_itic.lef``
     - views stage, SS session, ``write_abstract_lef -bloat_occupied_layers``
     - not read by sign-off. Its 234 pin shapes were compared with the final database for these notes and agree.
   * - SS Liberty
     - ``views/nilgiri_itic_ss.lib``
     - views stage, SS session, ``write_timing_model`` on the session's own extraction, from a copy of the functional constraints without ``set_driving_cell``
     - not read by sign-off. Timed against the port budgets for these notes (see Port timing).
   * - FF Liberty
     - ``views/nilgiri_itic_ff.lib``
     - views stage, FF session, as the SS view
     - as the SS view
   * - routed netlist
     - ``final/nilgiri_itic.v``, and ``final/nilgiri_itic.pwr.v`` with supply pins, taps and fill
     - finish stage, ``write_verilog``
     - ``make scan-shift-final`` reads ``nilgiri_itic.v``. Sign-off's ``equiv`` and ``gatesim`` read the final database and write their own netlist from it, so the hand-off file itself is not compared by sign-off.
   * - SPEF
     - ``views/nilgiri_itic.ss.spef``, ``views/nilgiri_itic.ff.spef``
     - views stage, one extraction per session. The two files differ only in their date line.
     - not read by sign-off or the project's checks, which extract their own
   * - SDC, functional mode
     - ``views/nilgiri_itic.sdc``
     - views stage, SS session, ``write_sdc`` after the functional constraints are read again on the final layout, with the budgets resolved against ``u_track_a.u_lane0.taps_q[58]`` and the source latency unset
     - not read by sign-off, whose ``sdc`` and ``constrained`` checks read the committed functional constraints
   * - SDC, shift mode
     - not written
     - none
     - none

The shift mode has no hand-off SDC. Its constraints exist only as the committed ``constraints/nilgiri_itic.shift.sdc``, which resolves its budgets at run time through the sign-off command's ``sdc.tcl``. No TT Liberty view is written.

The fakeram views are typical only. No port arc of the Liberty views passes through an SRAM, since every input meets a register and every output comes from one. The internal slack behind the arcs (+10.4 ps setup and +4.1 ps hold at run R5's sign-off), the SRAMs' minimum-period checks, the power and the IR drop all rest on the typical-only views and are estimates. The GDS carries no SRAM layout, so the chip's GDS must supply the macros' own.

Open items
----------

- Clock-pin slew (``nilgiri_itic:clocks:slew/*`` in ``signoff/pending``). In run R5, four of 14,871 register clock pins are over the 60 ps limit at TT, worst 68.5 ps at ``u_track_a.u_lane0.magnitude_high[37]``, all on one detoured leaf net of track A's lane 0.
- Clock skew (``clock_skew`` in ``signoff/pending``). In run R5 the spread is 84.9 ps at SS on the final layout against 80 ps, from routed tree nets with 99 to 123 ps of slew.
- Both rows need the tree and both routes again, after which every figure above that depends on the clock must be taken from the new run.
- The abstract, the Liberty views, the SPEF and the hand-off SDC are not checked by sign-off.
- The shift mode has no hand-off SDC, and there is no TT Liberty view.
- The 34 ps (run R5) by which the model's setup slack at ``rb_ready`` exceeds the flat figure is not traced.
- The settling time of ``scan_en`` is not yet measured.
- The Liberty views carry no maximum capacitance or transition on their pins.
