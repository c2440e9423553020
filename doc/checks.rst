Project checks
==============

Nilgiri-ITIC is signed off by the installed ``signoff`` command, which judges the testbench, equivalence, timing, the layout and the power grid. A few targets of the block lie outside what it measures: the scan chains, unknown values at the control outputs after reset, clock skew over every sink, the threshold-voltage mix, utilization, the outline, the setup slack of the two path groups, the timing views against the port budgets and the flat timing, and the abstract, SPEF and hand-off SDCs against the final layout. The scripts in ``scripts/`` measure these, and ``scripts/checks.mk`` gives each a make target.

Every check prints one ``PASS name: ...`` or ``FAIL name: ...`` line with its figure and exits non-zero on a failure. A missing tool, input file or library, a line of tool output that the check cannot read, and a figure beyond its limit all fail. Every check also has a target ``NAME-bad``, which builds a damaged input under ``build/checks/bad`` and passes only when the check fails on it with the expected line. Logs and intermediate files go to ``build/checks``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 16 18

   * - target
     - measures
     - limit
     - input
     - bad input
   * - ``scan-shift``, ``scan-shift-final``
     - a shift of 16 independent random patterns through the 16 chains, at 10 ns with ``scan_en`` high
     - every chain returns its own pattern, and the chain lengths add up to the netlist's scan flops
     - placed database, final netlist
     - the first flops of chains 3 and 4 swap their scan inputs
   * - ``xcheck``
     - four-state RTL simulation of reset, a configuration packet, a tap write and a tap read
     - ``rb_ready``, ``sd_valid``, ``sd_abort`` and, while ``sd_valid`` is high, ``sd_data`` never unknown
     - ``rtl/*.v``
     - the reset of ``in_count`` in ``itic_pack`` is removed
   * - ``clock-skew``
     - latest minus earliest clock arrival over every register and SRAM clock pin, at SS, TT and FF
     - 80 ps at each corner
     - final database
     - the placed database, which has no tree
   * - ``vt-share``
     - SLVT cells as a share of the standard cells
     - 28%
     - final database
     - 20,000 RVT cells swapped to SLVT
   * - ``utilization``
     - standard cells of the netlist that enters placement, scan flops included, and the nine macros, over the core area
     - 54% plus or minus 1 point
     - floorplan database
     - 3,000 scan flops added to the netlist
   * - ``outline``
     - core width over height, and the edge of every pin
     - 1.5 within 1%, north edge long, ``rb_*`` north, ``sd_*`` east, the rest south
     - placed database
     - core a fifth lower, ``rb_valid`` on the east edge
   * - ``group-slack``
     - worst setup slack of the path groups ``enable`` and ``taps`` at SS, on the routed layout
     - above 0 in both groups, and both groups must hold paths
     - final database
     - the period halved and the group ``taps`` left out of the constraints
   * - ``view-budgets``
     - the SS and FF Liberty views in a top of one instance, against the port budgets and against the flat timing of the final layout
     - every port group meets its budget, and no view reads more than 1 ps of slack over the flat timing
     - views, final database
     - ``rb_ready`` 1 ns slower in the SS view, 50 ps faster in the FF view, and ``rb_valid`` without its maximum transition
   * - ``abstract-lef``
     - the abstract's size, pins and obstructions against the final DEF
     - equal, to the database unit
     - views, final DEF
     - ``rb_valid`` moved one pin pitch east
   * - ``spef-nets``
     - the nets of each corner's SPEF against the final netlist
     - every net of two or more pins annotated, no other net
     - views, final netlist
     - the net ``rst_n`` removed from the SS SPEF
   * - ``handoff-sdc``
     - each hand-off SDC on the final netlist with the corner's SPEF
     - no unmatched object, no unconstrained endpoint, worst setup and hold within 1 ps of the layout's own timing
     - views, final database and netlist
     - the port ``rb_valid`` misspelt in the SS functional SDC

``make checks`` runs them all and ``make checks-bad`` runs every bad input. The scan shift takes about 5 minutes, most of it in Verilator, the hand-off SDC check about 9 minutes, the view budgets and the clock skew about 3 minutes each, and the others under a minute each. The last four need ``make views`` first. Every tool runs on ``CHECK_THREADS`` threads, 2 unless set.

.. list-table:: Make variables
   :header-rows: 1
   :widths: 25 40 35

   * - variable
     - default
     - used by
   * - ``FLOORPLAN_STAGE_DB``
     - ``$(BUILD)/floorplan/nilgiri_itic.odb``
     - ``utilization``, ``outline`` and their bad inputs
   * - ``PLACED_DB``
     - ``$(BUILD)/place/nilgiri_itic.odb``
     - ``scan-shift``, ``utilization``, ``outline`` and the bad inputs of every check but ``group-slack``, and in the Makefile ``check-floorplan``, ``check-floorplan-bad`` and ``signoff-early``, which ``make ci`` points at ``$(BUILD)/place_ci/nilgiri_itic.odb``
   * - ``SCAN_FINAL``
     - ``$(BUILD)/final/nilgiri_itic.v``
     - ``scan-shift-final``, which also takes a database (``.odb``)
   * - ``FINAL_DB``
     - ``$(BUILD)/final/nilgiri_itic.odb``
     - default of the three below
   * - ``SKEW_DB``, ``GROUP_DB``, ``VT_DB``
     - ``$(FINAL_DB)``
     - ``clock-skew``, ``group-slack`` (and its bad input), ``vt-share``
   * - ``SPEF``
     - empty
     - ``clock-skew`` and ``group-slack``, which extract a routed database themselves when it is empty

The targets do not build their inputs, so a check that runs before its database exists fails on the missing file.

Scan shift
----------

``scripts/scan_shift.sh`` takes a database, from which it writes the netlist without taps, fill and decap, or a netlist. Yosys turns the Liberty functions of the typical cell views into behavioural models. The integrated clock gate, which Yosys cannot read, takes the project's model in ``tb/models`` under each gate name that the netlist uses, and the macros take their models from ``tb/models`` as well. Verilator builds the testbench ``scripts/scan_shift_tb.sv`` with the netlist.

The testbench holds ``scan_en`` high and the functional inputs quiet, and drives every ``scan_in[i]`` with its own pseudo-random sequence for 2 x ceil(F/16) + 64 cycles of 10 ns, where F is the number of scan flops in the netlist. ``scan_out[i]`` is sampled after every rising edge. The scan flops store the inverse of their scan input and drive ``QN`` from it, as the interface specification states in its section on scan, so a chain of L flops must give::

    out(k) = in(k - L) xor (L mod 2)

For each chain the testbench searches the length L for which this holds over all of the at least L + 32 samples from cycle L on, so that every flop has carried compared data. A chain fails when no length fits. The check then requires that the 16 lengths add up to F. Because each chain has its own pattern, a chain whose flops are fed from another chain fails even when its length is unchanged, and a flop that leaves its chain shows in the sum.

The check relies on these points:

- the chains contain no inverting cell other than the scan flops (buffers, and inverters only in pairs)
- chain i runs from ``scan_in[i]`` to ``scan_out[i]``
- the scan flops are the instances of ``SDFHx*`` in the netlist

The clock reaches the flops through the clock tree and the clock gates as modelled, so a gate that does not pass the clock in shift stops its flops and fails their chain, unless its functional enable happens to be high. Chain balance and the absence of non-scan flops are not judged here, since the floorplan check covers them.

Unknown outputs after reset
---------------------------

``scripts/xcheck.sh`` compiles the RTL with the macro and clock-gate models in Icarus (``-g2012``), which keeps four-state values. Icarus cannot assign the package variables with which the sample and decision memory models count accesses for the bench, so the check compiles run-time copies of those two models without their one counter line, and stops if a model has more than one. In the testbench ``scripts/xcheck_tb.sv`` every register starts unknown. ``rst_n`` is low for five cycles, then a configuration packet, a tap write of entry 45 and a tap read of the same entry are sent with gaps between packets, during which ``rb_data`` is unknown. ``sd_ready`` is low in one cycle of five. From the first rising edge at which ``rst_n`` is sampled low, the outputs are sampled in the middle of every cycle for 200 cycles, and any unknown value fails the check. The tap-read response must come back with the written data, so a stimulus that never reaches the output fails too.

In the first three cycles of reset the RTL's port assertions in ``nilgiri_itic`` see unknown memory enables, because the reset has not yet passed through the reset registers. The check counts these and prints their number, and any assertion that fails after the reset is released fails the check.

The simulation is of the RTL. An ``if`` on an unknown condition takes its ``else`` branch in simulation, so an unknown that a gate-level model would carry can be hidden here.

Clock skew
----------

``scripts/clock_skew.tcl`` loads the cell libraries of the SS, TT and FF corners, each with the typical fakeram views, and the functional constraints with the clock propagated. The sinks are every register clock pin and the clock pins of the nine SRAMs, and the clock gates are left out because they are internal nodes of the tree. The arrival at a sink is the mean of its early and late arrival of the rising clock edge, so the 5% derates of the constraints do not enter the figure. The skew of a corner is the latest arrival minus the earliest. Each corner's line also gives the spread from the earliest early arrival to the latest late one.

A given SPEF is read for every corner. Without one, a routed database is extracted with the platform's rules, and a placed database gets the placement estimate, with clock wires at the M5 values, because the clock routes on M4 to M7. The check fails when any sink is still on the net of the clock port, which means that no tree has been built.

Threshold-voltage mix
---------------------

``scripts/vt_share.tcl`` counts the instances of the database by the flavor suffix of their master (``_L``, ``_R``, ``_SL``). Taps, fill and decap (LEF classes ``CORE WELLTAP`` and ``CORE SPACER``) and the macros are not counted, so the share is that of the logic, clock and repair cells. A standard cell without a flavor suffix fails the check.

Utilization and outline
-----------------------

``scripts/check_floorplan.tcl``, the floorplan and scan check, already measures both, so these targets run it and judge only its lines for ``utilization``, ``outline`` and ``pins``. It takes utilization from the floorplan database, which holds the netlist that enters placement, and counts every flop at the area of its scan twin, since scan replaces the flops before placement. Taps are left out. It also requires the placed core to equal the floorplan's, and prints the figure that the netlist cells of the placed database give. The outline and the pin edges are read from the placed database.

Path-group slack
----------------

``scripts/group_slack.tcl`` requires a database with routed nets and loads only the SS cell libraries with the fakeram views. It reads the functional constraints with the clock propagated, then the parasitics, in that order because a load set after the SPEF is timed wrongly. Without a SPEF the routed database is extracted with the platform's rules. Both groups must exist and hold at least one path, and the worst setup slack of each must be above zero.

Abstract LEF
------------

``make abstract-lef`` (``scripts/abstract_lef.py``) compares the abstract of ``make views`` with the finish stage's DEF. The abstract's coordinates are converted to the database units of the DEF, with its origin at the die's lower left corner, and four items are judged.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - item
     - passes when
   * - ``size``
     - the macro's ``SIZE`` equals the die of the DEF
   * - ``pins``
     - the abstract and the DEF have the same pins, and each pin has the same direction, use and set of shapes (layer and rectangle, every port of the supply pins included), to the database unit
   * - ``obstructions``
     - the obstructions on each of M1 to M9 together cover the block from the edge of the west strip to the east edge over the full height, and none reaches into the strip
   * - ``west strip``
     - no pin shape, cell, routed wire or supply shape of the DEF lies in the west strip

The west strip is the 2.16 um along the west edge that the integration notes, section "Routing over the block", leave open in the abstract. Regular wires are judged by their centre lines and vias by their positions. Special wires add half their width on vertical segments and end flush at their points, as DEF defines them. A regular wire whose centre line lies less than half a width east of the strip is therefore not caught. Pin shapes given as polygons or vias, and any statement that the check cannot read, make it fail.

The failing case moves ``rb_valid`` one pin pitch (0.576 um) east in a copy of the abstract, and the check must fail with ``FAIL abstract_lef pins: rb_valid has ...``.

SPEF annotation
---------------

``make spef-nets`` (``scripts/spef_nets.py``) compares the SPEF of each corner from ``make views`` with the finish stage's logical netlist. Nets are compared by name at the bit level, after the SPEF's escape characters are removed, and nets that an ``assign`` joins count as one net. The pin count of a net is the number of instance pins on it, plus one if it is a port.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - item
     - passes when
   * - ``annotated``
     - every net with two or more pins has a ``*D_NET`` section
   * - ``extra``
     - every ``*D_NET`` names a net of the netlist
   * - ``pins``
     - the ``*CONN`` section of every annotated net lists as many pins as the netlist connects

A net with fewer than two pins has no wire between pins, so no SPEF entry is expected for it. Such nets are exempt, and the check counts them, names them in its log and states how many of them appear in the SPEF anyway. In the final netlist of the current flow they are the 12 read-data bits of the SRAMs that no logic reads, bit 33 of the four decision memories and bits 126 and 127 of the four sample memories. Each item is judged for SS and FF. The SPEF header must name the design and give the divider, delimiter and bus delimiter, and a line that the check cannot place in a section makes it fail.

The failing case removes the net ``rst_n`` from a copy of the SS SPEF, and the check must fail with ``FAIL spef_nets ss annotated: 1 of ... rst_n``.

Hand-off SDCs
-------------

``make handoff-sdc`` (``scripts/handoff_sdc.tcl``) times each hand-off SDC on the finish stage's logical netlist and compares it with the final layout's own timing of the same mode.

The own timing of a mode at a corner is taken in an openroad session of its own, with the parasitics in place before the constraints are read, as sign-off describes its timing. The session loads the final database with that corner's libraries, reads the views stage's SPEF of the corner, the mode's constraints from ``constraints/`` with ``::clock_tree_built`` set and the clock propagated, and the SPEF again, because a load that the constraints set is timed wrongly until it is read. The constraints therefore count the port budgets from the register nearest the mean extracted clock arrival at that corner. The hand-off SDC is timed by ``sta``, also in a session per mode and corner, with the corner's libraries, the logical netlist, the hand-off SDC and the corner's SPEF, in that order. The check therefore runs eight sessions, one after another, each of which loads the whole design.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item, per mode
     - passes when
   * - ``read``
     - ``read_sdc`` prints no warning or error at SS or FF, so every object of the SDC is found in the netlist
   * - ``unconstrained``
     - no endpoint is unconstrained at SS or FF
   * - ``ss setup``, ``ss hold``, ``ff setup``, ``ff hold``
     - the worst slack over all endpoints is within 1 ps of the own timing, which must hold paths
   * - the same with ``inputs`` and ``outputs``
     - the worst slack of the paths from the inputs and of those to the outputs is within 1 ps of the own timing

The port items show the resolved budgets, and the log names the register from which each side counts them. The constraints choose that register by its clock arrival, which differs between the corners, so the views stage writes a hand-off SDC of each mode for each corner (``nilgiri_itic.MODE.CORNER.sdc``), and each is timed at its own corner. A single SDC written at SS failed this check on the final layout of run R8, where the FF port paths differed from the own timing by 2.6 to 3.1 ps because FF counts from another register.

The failing case misspells the port ``rb_valid`` in a copy of the functional hand-off SDC of SS, times that mode alone (``HANDOFF_MODES=func``), and the check must fail with ``FAIL handoff_sdc func read: SS: ... rb_vaild ...``.

.. list-table:: Make variables of the hand-off view checks
   :header-rows: 1
   :widths: 25 40 35

   * - variable
     - default
     - used by
   * - ``ABSTRACT_LEF``
     - ``$(VIEWS_DIR)/nilgiri_itic.lef``
     - ``abstract-lef`` and its bad input
   * - ``FINAL_DEF``
     - ``$(BUILD)/final/nilgiri_itic.def``
     - ``abstract-lef`` and its bad input
   * - ``FINAL_NETLIST``
     - ``$(BUILD)/final/nilgiri_itic.v``
     - ``spef-nets``, ``handoff-sdc`` and their bad inputs
   * - ``VIEWS_DIR``
     - ``$(BUILD)/views``
     - SPEF and hand-off SDCs of ``spef-nets`` and ``handoff-sdc``
   * - ``FINAL_DB``
     - ``$(BUILD)/final/nilgiri_itic.odb``
     - ``handoff-sdc`` and its bad input
   * - ``PYTHON``
     - ``python3``
     - ``abstract-lef`` and ``spef-nets``, which use the standard library only

The scripts take the same inputs from the environment (``ABSTRACT_LEF``, ``FINAL_DEF``, ``FINAL_NETLIST``, ``VIEWS``, ``DATABASE``), with the paths under ``build/`` as defaults. They need ``make views`` first.

Results
-------

The checks ran inside run R8's closing ``make signoff`` (commit 510b867) on the final database, netlist and views of that run, and every check passed and every failing case failed with its expected line.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - result, run R8
   * - ``scan-shift``, ``scan-shift-final``
     - pass, 16 chains of 929 to 930 flops, 14,871 in all, on the placed database and on the final netlist
   * - ``xcheck``
     - pass, control outputs known in every cycle from reset to cycle 200
   * - ``clock-skew``
     - pass, 54.3 ps at SS, 43.6 ps at TT, 39.4 ps at FF
   * - ``vt-share``
     - pass, SLVT 10.25% of 108,984 cells
   * - ``utilization``
     - pass, 54.18%
   * - ``group-slack``
     - pass, ``enable`` +45.9 ps over 2,009 endpoints, ``taps`` +702.0 ps over 603 endpoints
   * - ``outline``
     - pass, core 250.560 x 166.320 um (1.5065:1), pins north 98, east 99, south 35
   * - ``view-budgets``
     - pass, every port group within its budget at SS and FF, and no view over the flat timing (integration notes, section "Port timing")
   * - ``abstract-lef``
     - pass, 234 pins, 2 of them supply pins with 24 shapes, obstructions M1 to M9 east of x = 2.16 um
   * - ``spef-nets``
     - pass, 109,993 nets annotated at SS and FF, 12 single-pin nets exempt
   * - ``handoff-sdc``
     - pass, every mode, corner and port group equal to the own timing to 0.1 ps (``func`` at FF: hold +10.3 ps, inputs hold +16.8 ps)

On run R7 (release 1.0) the checks that existed then gave 47.6, 38.2 and 34.9 ps of skew, 11.09% SLVT of 100,800 cells and ``enable`` +45.3 ps, ``taps`` +705.1 ps. The first run of ``handoff-sdc`` on R8's views, with one hand-off SDC written at SS, failed at FF by 2.6 to 3.1 ps on the port items, which led to an SDC for each corner (see Hand-off SDCs). After the release commit, the DEF and LEF statement readers of ``scripts/abstract_lef.py`` were merged, and ``abstract-lef`` and its failing case gave the same lines again.

At commit 3689c5c the clock-skew, group-slack and view-budget checks took their library loading, extraction and input checks from one shared file, ``scripts/check_common.tcl``. A missing ``FLOW_HOME``, an unknown platform folder, a missing constraints file and an empty ``DATABASE`` each made a check fail with its own line.

Scan-enable report
------------------

``make scan-en-report`` (``scripts/scan_en_report.tcl``) is a measurement without a verdict. On the final layout, with the views stage's SS extraction and the shift constraints, it follows ``scan_en`` from its port through buffers and hold buffers to every SE pin and clock-gate test enable, and prints the latest arrival after the port and the worst slew over the tree's pins at SS. Sign-off's slack check times these paths in the shift mode. The report stops with an error when an input is missing or a pin has no arrival, as it did when it was run without a database.

Port budgets of the timing views
--------------------------------

``make view-budgets`` (``scripts/view_budgets.tcl``) checks the SS and FF Liberty views of ``make views`` against the port budgets of the block specification, section "Clocks, reset and test", and against the flat timing of the final layout. ``make view-budgets-bad`` is its failing case.

For each corner, one session reads the final database with that corner's libraries, the views stage's SPEF and the functional constraints with their 5% derates, and gives the flat worst setup and hold slack of every port group and the reference register's early and late clock arrival. A second session loads only the view and the library of the port driver, builds a top of one ``nilgiri_itic`` instance with the clock propagated, the 30 ps and 8 ps uncertainties, the ``BUFx4`` driver on every input and 10 fF on every output, and applies the cell-delay derates that the view's comment states, as the chip must (integration notes, section "Port timing"). Each budget is counted from the reference register's late arrival for setup and its early arrival for hold, as in the flat timing. The check prints the view's and the flat slack of each group at both corners and their difference. It fails when a group misses its budget, when a view reads more than 1 ps of slack over the flat timing, when an input pin lacks its capacitance or maximum transition or an output its maximum capacitance, when the view's comment does not name its annotation, and when a figure cannot be read.

The bad input is a copy of the SS view with the clock-to-output arcs of ``rb_ready`` 1 ns slower and a copy of the FF view with them 50 ps faster and the maximum transition of ``rb_valid`` removed. The check must fail on the budget at SS, on the view's excess over the flat timing at FF and on the missing limit.
