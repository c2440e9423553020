Project checks
==============

Nilgiri-ITIC is signed off by the installed ``signoff`` command, which judges the testbench, equivalence, timing, the layout and the power grid. A few targets of the block lie outside what it measures: the scan chains, unknown values at the control outputs after reset, clock skew over every sink, the threshold-voltage mix, utilization, the outline, the setup slack of the two path groups and the timing views against the port budgets. The scripts in ``scripts/`` measure these, and ``scripts/checks.mk`` gives each a make target.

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

``make checks`` runs them all and ``make checks-bad`` runs every bad input. The scan shift takes about 5 minutes, most of it in Verilator, the clock skew about 3 minutes, and the others under a minute each. Every tool runs on ``CHECK_THREADS`` threads, 2 unless set.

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

Results
-------

The checks ran on run R6's final database and netlist at commit 77515bd, in a clone of their own, and again inside run R7's ``make signoff`` (commit 6b5435f), with the same figures, and each failing case failed with its expected line both times.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - result, runs R6 and R7
   * - ``scan-shift``, ``scan-shift-final``
     - pass, 16 chains of 929 to 930 flops, 14,871 in all, on the placed database and on the final netlist
   * - ``xcheck``
     - pass, control outputs known in every cycle from reset to cycle 200
   * - ``clock-skew``
     - pass, 47.6 ps at SS, 38.2 ps at TT, 34.9 ps at FF
   * - ``vt-share``
     - pass, SLVT 11.09% of 100,800 cells
   * - ``utilization``
     - pass, 54.18%
   * - ``group-slack``
     - pass, ``enable`` +45.3 ps over 2,009 endpoints, ``taps`` +705.1 ps over 603 endpoints
   * - ``outline``
     - pass, core 250.560 x 166.320 um (1.5065:1), pins north 98, east 99, south 35

``make view-budgets`` and its failing case ran on run R6's views at commit 6971cd4, and the check again on run R7's views with the same figures. Every port group passed at SS and FF (table in the integration notes, section "Port timing"), and the failing case failed with ``FAIL view_budgets ss rb_ready: setup slack -905.6 ps against the 650 ps output budget``. The check takes about 4 minutes, most of it in the two sessions that measure the mean clock arrival.

At commit 3689c5c the clock-skew, group-slack and view-budget checks took their library loading, extraction and input checks from one shared file, ``scripts/check_common.tcl``. The three checks and their failing cases ran again on run R7's final database and views in a clone of that commit, and each gave the same lines as before, the failing cases included. A missing ``FLOW_HOME``, an unknown platform folder, a missing constraints file and an empty ``DATABASE`` each made a check fail with its own line.

Scan-enable report
------------------

``make scan-en-report`` (``scripts/scan_en_report.tcl``) is a measurement without a verdict. On the final layout, with the views stage's SS extraction and the shift constraints, it follows ``scan_en`` from its port through buffers and hold buffers to every SE pin and clock-gate test enable, and prints the latest arrival after the port and the worst slew over the tree's pins at SS. Sign-off's slack check times these paths in the shift mode. The report stops with an error when an input is missing or a pin has no arrival, as it did when it was run without a database.

Port budgets of the timing views
--------------------------------

``make view-budgets`` (``scripts/view_budgets.tcl``) checks the SS and FF Liberty views of ``make views`` against the port budgets of the block specification, section "Clocks, reset and test". It is not part of ``make checks``, because it needs the views, and ``make view-budgets-bad`` is its failing case.

Each corner takes two sessions. The first reads the final database with that corner's libraries, the functional constraints and the views stage's SPEF, and takes the mean clock arrival over the registers from the constraints' own procedure. The second loads only the view of the corner and the library of the port driver, builds a top of one ``nilgiri_itic`` instance with the clock propagated, the 30 ps and 8 ps uncertainties, the ``BUFx4`` driver on every input and 10 fF on every output, and counts each budget from that mean. It prints the worst setup and hold slack of each port group at both corners and fails when a group misses its budget, when a port of a group has no timed path, or when a figure cannot be read.

The views carry no derate, because ``write_timing_model`` sets the constraints' derates aside, and none is added here. The flat sign-off counts an output budget from the reference register's late, derated arrival for setup and from its early arrival for hold, and applies 5% to every arc. On run R6 the two analyses gave 82.5 ps (flat) and 94.4 ps (view) of setup slack at ``rb_ready`` at SS; the integration notes, section "Port timing", break that difference down. The bad input is a copy of the SS view in which the clock-to-output arcs of ``rb_ready`` are 1 ns slower, and the check must fail at that port.
