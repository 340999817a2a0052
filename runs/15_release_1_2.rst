15 Release 1.2: both functional ECOs from a clean checkout
==========================================================

A fresh clone of commit f08f352 with an empty build folder ran ``make signoff GRADE=1100`` and,
ten minutes later, ``make signoff GRADE=1200`` side by side, 8 threads each. That commit changed
no input of releases 1.0 and 1.1. Each chain built its grade from the RTL to the GDS, ran the
block's whole sign-off, the leakage-recovery ECO, its views, its whole sign-off and the own
checks. The same checkout was then moved to commit f3617f3, which adds the functional ECO and
changes no released input, and for each grade ran ``make nonfinite``, ``make views
NONFINITE=1``, ``make signoff-nonfinite SIGNOFF_FLAGS=--record`` and ``make -j 3 own-checks
NONFINITE=1``, the two grades side by side. The grade 1200 chain's own checks were stopped once by
hand in the first part and run again complete with ``make -j 2 own-checks GRADE=1200``. The first
whole runs of the functional ECOs, on commit d5899a2, failed ``frozen`` and are described below;
they were stopped after that check.

Rebuilds
--------

All four released final DEFs came out as released: 27b4a888... (1.1 GHz block), 14c469f8...
(its Vt-recovered database, the ECO's start), 621d7469... (grade 1200) and 46de18cf... (its
Vt-recovered database). The functional ECO gave the DEFs of the working tree's runs,
ab016234... at 1.1 GHz and 0144dc06... at 1200, and the views the sums that the release notes
give.

Whole runs
----------

::

   SIGNOFF OPEN nqg (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna,
   rebuilt, levels
   SIGNOFF OPEN nqg-eco (not signed off): 30 passed; open: mutants; not applicable: antenna,
   levels, faults
   SIGNOFF OPEN nqg_1200 (not signed off): 30 passed; open: mutants; not applicable: antenna,
   rebuilt, levels
   SIGNOFF OPEN nqg_1200-eco (not signed off): 30 passed; open: mutants; not applicable: antenna,
   levels, faults
   SIGNOFF OPEN nqg-nonfinite (not signed off): 29 passed; open: mutants; not applicable: antenna,
   levels, faults, record
   SIGNOFF OPEN nqg_1200-nonfinite (not signed off): 29 passed; open: mutants; not applicable:
   antenna, levels, faults, record

The only open item of every run is the mutant score, 24 of 30 caught against 26 needed, drawn
over the patched RTL in the two new runs with the same figure and the same six survivors as
before, none of them in the new logic; its row in
``signoff/pending`` starts with ``tool:`` and was tried again. The new runs recorded their
figures (``record`` not applicable). ``frozen`` held ports, pins, pin order, outline, placement
and clock tree against each grade's released Vt-recovered DEF (7 of 7), with the removed cells
and new flops excepted (83 and 22 at 1.1 GHz, 59 and 22 at 1200). ``equiv`` proved the final
netlist equal to the patched synthesis and ``rtl`` to the patched RTL (the project's own
equivalence checker proved the same netlists equal to the patched RTL after the run, with
``make nonfinite-equivalence`` on a build with the same final DEFs, and now runs among the own
checks), the patched testbench
passed its 12 runs on the RTL and on the netlist (``gatesim``), and the committed views equal
fresh builds (4 of 4).

The first whole runs listed every cell that the stage had written out under ``except``. frozen
refused 1,387 of the names as matching no change: placement counts only released cells that
moved or are gone and the clock tree only new sinks, so added logic, fill under new cells and
Vt swaps in place are no change to it. The table was cut to the removed cells that are not fill
and the new flops (commit f3617f3), and frozen passed.

============================== ===================== =====================
figure                         ``nqg-nonfinite``     ``nqg_1200-nonfinite``
                               (released)            (released)
============================== ===================== =====================
setup, func SS                 +4.8 ps (+9.4)        +5.7 ps (+5.9)
setup, shift SS                +532.1 ps (+654.9)    +496.0 ps
hold, FF                       +8.2 ps (+7.9)        +8.9 ps (+8.4)
hold, func SS                  +18.4 ps (+18.4)      +19.0 ps
port registers from the mean   10.1 ps (8.3)         8.3 ps (8.2)
clock-pin slew, TT             50.0 ps (41.0)        51.7 ps (42.1)
``clk`` mean arrival, SS       334.4 ps (333.5)      235.7 ps (235.4)
static IR drop                 1.03%                 1.09%
power at full load, TT         51.43 mW (51.37)      55.23 mW
leakage, TT                    0.670 mW (0.670)      0.688 mW (0.687)
utilization                    60.55% (60.40%)       60.58% (60.4%)
synthesized cells              49,767 (49,963)       51,677 (51,047)
placed cells                   56,642 (56,340)       57,195 (56,924)
cells added, removed, resized  385, 83, 3            330, 59, 37
cells moved                    0                     0
nets rerouted                  772                   711
registers                      10,557 (10,535)       10,557 (10,535)
DRC, LVS                       0 judged, clean       0 judged, clean
============================== ===================== =====================

Own checks
----------

=================== ========================================== ==========================================
check               1.1 GHz                                    grade 1200
=================== ========================================== ==========================================
``scan-shift``      16 chains, 10,557 flops intact             16 chains, 10,557 flops intact
``reset-x``         RTL, synthesis and final netlist pass      RTL, synthesis and final netlist pass
``vt-mix``          SLVT 2.1%, RVT 92.5% of 56,642 cells       SLVT 3.6%, RVT 89.5% of 57,195 cells
``core-clocks``     utilization 60.6%, insertion 355.0 ps,     utilization 60.6%, insertion 253.8 ps,
                    skew 24.1 ps (limits 363.6, 90.9 ps)       skew 20.9 ps (limits 333.2, 83.3 ps)
``clock-latency``   FAIL: largest change +7.78 ps SS, +4.58    FAIL: largest change +7.01 ps SS, +4.21
                    ps FF on clk; +2.63 ps SS on pclk          ps FF on clk; +1.30 ps SS on pclk
``power-idle``      3.9% (1.059 / 26.952 mW)                   4.0% (1.166 / 29.399 mW)
``check-models``    PASS at SS and FF                          PASS at SS and FF
=================== ========================================== ==========================================

The clock check compares 10,535 released sinks. Their median change is +0.80 ps at SS on ``clk``
at 1.1 GHz and +0.11 ps at 1200, and 99% of them move by less than 4.3 ps, but a few leaves near
the new flops moved by up to 7.8 ps at SS. The router rerouted clock wires there, which
``[frozen]`` does not hold. The check's limit of 2 ps is not met at either grade; the item stands
in ``signoff/pending``. Sign-off's hold, port-register window and clock-pin slew checks pass,
and the new timing models carry the new latencies. ``clock-latency-fails`` refused a sink
planted 10 ps late at both grades. At 1.1 GHz its first run failed nevertheless, because its log
match looked for a change of +10 ps and the planted pin had already moved by +2.08 ps, so it read
+12.08 ps. The match now looks for the planted pin by name, and both grades passed with it. It also printed each new flop's branch: the error flags and
status word bits on ungated ``clk``, the per-buffer and per-matrix stores behind the root gate,
and the register file's six flops on ``pclk``.

Release runs
------------

``signoff run --release`` of both new configurations ran side by side on the build of this run,
with the figures that it had recorded, 6 threads each:

::

   SIGNOFF FAIL nqg-nonfinite (not signed off): 30 passed; failed: mutants; not applicable:
   antenna, levels, faults
   SIGNOFF FAIL nqg_1200-nonfinite (not signed off): 30 passed; failed: mutants; not applicable:
   antenna, levels, faults

The release bars allow nothing open, so the mutant score fails them; record (24 of 24), rebuilt
(4 of 4), frozen (7 of 7), bench (16 of 16) and gatesim (24 of 24) passed in both.
