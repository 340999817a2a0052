Own sign-off checks
===================

The nqg engine is signed off by the sign-off command and by short checks of the project's own.
These measure the targets that the command does not: the scan chains of the laid-out netlist,
the state of the control outputs after reset from an unknown start, the Vt mix, the utilization
and clock trees of the core, idle against full-load power, leakage before and after the
leakage recovery, the clock gates' open rate against their banks' loads, the hand-off timing
models against flat timing, and the hand-off parasitics against sign-off's extraction. Each check is a
script under ``scripts/``, has a make target of its own, prints its progress, and ends with one
line that starts with ``PASS`` or ``FAIL`` and gives its figures. A check that cannot run, or
whose input is missing, fails.

Running the checks
------------------

``make signoff`` runs them all with ``make own-checks`` after both whole sign-off runs, or you
run one of them by its target. They read the ECO's results in ``build/eco/results/`` and write
their own files to ``build/own/``. ``OWN_RESULTS=build/flow/results`` points them at the block as
the flow closed it, and ``OWN_STAGE=3_place`` with it at the placed design while the layout is
still being built. With ``GRADE=1200`` every check reads grade 1200's results and sign-off
folders, writes to ``build/own_1200/`` and works at its period: the reset check and the power
runs take 833 ps from the grade's design description, and the clock check reads the period from
the constraints.

Each check also has a target that ends in ``-fails``. It feeds the check a wrong input and
passes only when the check refuses it, so that you can see that the check still judges
something. ``make own-checks-fails`` runs all of them.

==================== =========================================== ========================================================================
target               reads                                       limit
==================== =========================================== ========================================================================
``scan-shift``       final netlist, ``scan_chains.txt``          every chain's length, parity and pattern
``reset-x``          RTL, synthesized and final netlists         no control output unknown after reset and no assertion failed
``vt-mix``           ECO netlist, cell LEFs                      SLVT at most 35%, RVT at least 30% of cells
``vt-mix-block``     the block's final netlist, cell LEFs        SLVT at most 35% of cells
``core-clocks``      ECO DEF, the ECO's whole run                utilization 70%, skew 10% and insertion delay 40% of each clock's period
``power-idle``       the ECO's whole run and an idle power run   idle at most 15% of full load
``power-idle-block`` the block's whole run and an idle power run idle at most 15% of full load
``leakage``          both whole runs and an SS power run of each no more standard-cell leakage after the recovery
``check-models``     views, flat netlist and SPEF                see *Hand-off views*
``gate-activity``    activity and netlist of the ECO's whole run each gate opens at most 4 times as often as its bank's busiest flop changes
``views-spef``       views' SPEF, the ECO's whole run            equal to sign-off's extraction but for the header's date and divider
==================== =========================================== ========================================================================

Scan shift
----------

The scan stitching writes each chain to ``scan_chains.txt`` in the order of its flops, one line
a chain: its number, its clock, its length and the flop names. The check simulates the final
netlist in shift mode with Verilator, with cell models made from the slow-corner Liberty files
of the kit and the testbench's models of the clock gate and the SRAMs. Both clocks run at 10 ns,
``scan_en`` is high, both resets are held and the functional inputs are still. Every flop starts
from a random value.

Each clock gate opens at a falling edge of its own input clock, so a flop behind two gates first
moves on the second rising edge of the shift. The testbench therefore shifts four cycles before
its pattern. A different pseudo-random pattern is then shifted into each of the 16 chains for
the length of the longest chain plus 512 cycles, and each ``scan_out`` is sampled before every
rising edge. The testbench (``tests/scan/scan_shift_tb.sv``) then looks for the lag and polarity
under which the output repeats the input for every bit after the flush. The check passes when
each chain has such a lag, and the lag equals the recorded length. Every SDFH flop has only QN,
so a chain inverts once at each flop, and a chain of odd length must come out inverted.

``make scan-shift-fails`` moves one flop from chain 0 to chain 1 in a copy of the record. The
check must then fail on both chains.

Reset from an unknown start
---------------------------

The simulator runs ``tests/reset/reset_x_tb.sv`` in four states, on the RTL, the synthesized
netlist and the final netlist, with every register, latch and clock gate starting unknown. The
netlists use the same cell models as the scan shift, and a clock gate model of the test's own
(``tests/reset/icg_x_model.sv``) whose latch starts unknown. Both resets are asserted from time
zero and held for 64 ``clk`` cycles after the root gate has opened (three cycles for the
synchronizer and the gate's enable register), which is longer than the 4 ``pclk`` cycles of the
minimum. Each is released on a falling edge of its own clock. The check passes when
``w_tready``, ``a_tready``, ``r_tvalid``, ``r_tlast``, ``apb_pready`` and ``apb_pslverr`` are
known at every edge of their clock from the end of the reset to 200 ``clk`` cycles after it,
across two APB reads (one of them to an unmapped address).

The check also fails when the simulator exits with an error, and on every assertion of the RTL
that fails. None is excused, because both resets are asserted from time zero. The synchronized
reset is unknown for the first ``clk`` cycles, and ``disable iff`` takes an unknown reset
as deasserted, so each assertion must hold through those cycles itself. It either waits for its
reset to be known low (``disable iff (rst !== 1'b0)``) or is an implication whose unknown
antecedent does not match. The script prints each failing assertion with its time and the
release time of each reset. The simulator's command stands in ``tools/sim.mk``, which the
script runs through make.

On each netlist the check also shows that every clock gate's bank takes its reset. It traces
each gate's output, and each clock port, through the tree's buffers and inverters to the flops
that it clocks, up to the next gate, and maps each flop to its RTL register by name. A flop
counts as having a reset when its register is known at the end of the reset in the RTL run and
the flop is known in a second netlist run in which every gate passes every edge and every data
input is unknown (``tests/reset/icg_open_model.sv``). The RTL run alone is not enough, because
an ``if`` on an unknown condition can leave a register without a reset known there. The state is
sampled once, at the end of the reset, and every flop with a reset must be known in the run
with the real gates. The script prints each gate's bank, its flops, those with a reset and those
known, and fails on a flop with a reset left unknown, on a gate that clocks no flop and on a flop
that no clock port reaches. In revision 2 only the root gate, the norm unit's gate and the square
sum's gate clock flops with a reset (1,545 of 10,562 flops), so for the other 46 gates the check
shows only that their banks are found.

``make reset-x-gates-fails`` ties the square sum's gate enable to 0 in a copy of the final
netlist (``tests/reset/tie_gate_enable.py``), and the check must fail on that gate's bank.
``make reset-x-fails`` runs the same simulation with neither reset asserted, and the check must
fail because the outputs stay unknown. ``make reset-x-assert-fails`` simulates a copy of
``rtl/engine_control.sv`` in place of the original, with an assertion added that fails at every
``clk`` edge once the core reset is low (``tests/reset/plant_assertion.py``). The check must
fail and name that assertion.

Vt mix
------

The check counts the standard cells of a netlist by their Vt suffix and sums their areas from
the kit's cell LEF files. Taps, fill and decap cells and the SRAM macros are left out. It fails
when SLVT is over 35% of the cells. RVT must reach 30% after the leakage recovery, so
``vt-mix`` holds the ECO's netlist to that floor as well. ``vt-mix-block`` reports the block as
the flow closed it, for the record, and judges SLVT alone.

``make vt-mix-fails`` renames every RVT and LVT cell of a copy of the netlist to SLVT.

Utilization and clock trees
---------------------------

The script reads the final DEF in OpenROAD with the kit's LEF and slow-corner Liberty files,
then the functional constraints with their clock drivers and derates, and propagates the clocks.
A routed layout is timed with the SS parasitics of its own whole sign-off run (``CHECK_SIGNOFF``,
by default ``build/eco/signoff``, or the block's run when ``OWN_RESULTS`` names the block). A
placed design gets the flow's estimate from placement and fails, because sign-off has no
parasitics for it.

Utilization is the area of the standard cells, taps and macros over the core area, with fill and
decap left out. It must stay at or under 70%. The floorplan starts at 53%, and scan, timing
repair and the clock tree may add the rest. A larger growth means that the core must be sized
again.

For each clock the script first compares its arrivals with sign-off's, with the derates that the
constraints set: the arrival midway between early and late at every register that sign-off
lists, and the early or late arrival at every register clock pin in sign-off's setup and hold
reports. It then removes the derates and reads the late arrival of the active edge at every
register and SRAM clock pin. The insertion delay is the largest of these latencies, and the skew
is the largest less the smallest. The largest difference from sign-off is added to both.

- The insertion delay must stay within 40% of the clock's period (364 ps on ``clk``). With 5%
  derate on both clock paths, up to a tenth of the insertion delay is lost to slack where the
  launch and capture branches part, and the specification (Clocks and resets) leaves about
  36 ps of the timing budget for that.
- The skew must stay within 10% of the period (91 ps on ``clk``), since it comes straight out
  of the 700 ps that the same budget leaves for logic.

The period comes from the clock as the constraints create it. ``UTILIZATION_MAX``,
``SKEW_MAX_PCT`` and ``INSERTION_MAX_PCT`` change the limits, and ``CHECK_PERIOD`` judges the
``clk`` tree against another period in ps. ``make core-clocks-fails`` runs the check on the placed
design, whose clocks have no tree yet, and on the block's final layout against 600 ps. The check
must fail on skew in the first case and on insertion delay in the second.

Slew at the clock pins is not measured by this project. The constraints set no
``set_max_transition -clock_path``, so no limit on it stands beyond the one that the sign-off
command applies to every clock pin. A check of its own is needed if such a limit is added.

Idle and full-load power
------------------------

The testbench's workload run prints four figures that bound its two stretches: ``idle_start_ns``
and ``idle_end_ns`` for 400 cycles with the clocks running and the streams empty, and
``load_start_ns`` and ``load_end_ns`` for the 1024 x 1024 matrix at full rate. The sign-off
configuration takes its power window from two entries of ``[vars]``, ``power_from`` and
``power_to``, which name the full-load figures.

``make power-idle`` takes the full load from the ECO's whole sign-off run
(``build/eco/signoff/report.json``) and runs the sign-off command's power check once more
(about ten minutes) with those entries set to the idle figures, into ``build/own/``.
``power-idle-block`` does the same for the block as closed. ``scripts/idle_power.py`` then reads
both ``report.json`` files and takes the standard-cell power of each as the total less the macro
and pad power. Idle must be at most 15% of full load. The script fails when either power check
did not pass, or both reports count the same window.

``make power-idle-fails`` gives the script the two reports the wrong way round, so that idle
reads as more than full load.

Leakage before and after recovery
---------------------------------

The requirement's figure is the leakage at TT, which the sign-off power check of each whole run
reports. That figure includes the leakage that the SRAM views state (about 0.64 mW for the five),
which no Vt swap changes, so the check splits it by the instance table of the power run and
compares the standard cells alone. ``make leakage`` also runs the power check at SS for the
block and for the ECO (``-D power_corner=SS``), because leakage there is about eight times
higher. ``scripts/leakage.py`` reads the four reports in pairs and fails when a report is
missing, names no corner, or shows more standard-cell leakage after the recovery than before.
``make leakage-fails`` gives it the block and the ECO the wrong way round.

Clock gates against their banks
-------------------------------

A clock gate that opens in cycles where its bank does not load costs power and changes no
output, so no bench sees it. ``scripts/gate_activity.py`` reads the activity that the ECO's
whole sign-off run gave its power check (``activity/activity.tcl``, toggles of every pin on the
workload window) and the run's netlist. For each clock gate it follows the gated clock through
the tree's buffers and inverters to the flops that it clocks, up to the next gate, and compares
the share of cycles in which the gate passes an edge with the changes per cycle of the bank's
busiest flop output. A gate fails when it opens in more than 5% of cycles and more than four
times as often as that flop changes. The factor allows for loads that leave a bit as it was,
since a data bit changes on about half of its loads. ``make gate-activity-fails`` plants the
first closed leaf gate held open in a copy of the activity, and passes only when the check
names that gate and fails.

Hand-off parasitics against sign-off's
--------------------------------------

The views' SPEF is extracted as sign-off extracts the block (*Hand-off views*, section Netlist,
parasitics and constraints), so that the timing models are written from the parasitics that the
block was signed off with. The model check cannot see a difference there, because it times flat
on the views' own SPEF. ``scripts/views_spef.py`` compares the views' SPEF line by line with each
corner's SPEF of the ECO's whole run (``parasitics/*.spef``) and fails on the first line that
differs, except the header's ``*DATE`` and ``*DIVIDER``, on a file that ends early, on a missing
or empty file and on a file without a header or net section. ``make views-spef-fails`` multiplies
the first capacitance of a copy of the views' SPEF by 1.1, and passes only when the check names
the line and fails.
