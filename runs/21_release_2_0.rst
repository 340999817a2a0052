21 Release 2.0: whole runs from a clean checkout
================================================

A clean clone of commit f081105 (revision 2 with the downsizing ECO) with an empty build folder
ran, for each grade side by side, ``make final``, ``make signoff-block SIGNOFF_FLAGS=--record``
and ``make eco views``. The chain was stopped once in its placement stage and started again to
add ``--record``; the stages are keyed on their inputs' contents, so it went on from where it
stopped. ``make frozen-table`` was run on the ECO's resize logs, and the generated tables and the
built views were committed (b46ad6e, a99bb26) and pulled into the clone, which changed no input of
any stage. ``make signoff-eco SIGNOFF_FLAGS=--record`` then ran the ECO configurations' whole
runs, followed by the own checks and ``--release`` runs below.

The machine ran out of memory once, with both grades' block runs in their planted faults, both
ECO runs and two ``--release`` runs at once (about 6.7 GB each, with their benches). The kernel
stopped both block runs in their planted faults, after every other check of theirs had passed
and before their record and report were written, and it stopped the first ECO run of grade 1200
in its first minutes. That ECO run was started again alone and the ``--release`` runs later, at
most two whole runs at a time.

Layout and ECO
--------------

====================================== ========================== ==========================
figure                                 1.1 GHz                    1200
====================================== ========================== ==========================
setup after the tree / global route    +13.8 / +13.4 ps           +13.7 / -6.8 ps
setup, flow's final report             +18.5 ps                   +18.0 ps
core utilization, flow's report        61%                        62%
Vt swaps                               8,552                      9,094
resizes (moved)                        0 (0)                      966 (79)
standard cells at TT, block / ECO      20.48 / 20.26 mW           22.39 / 22.09 mW
final DEF, block / ECO                 e8d04a14... / 1adca7a5...  5bf4dbaa... / 612b5b61...
====================================== ========================== ==========================

At 1.1 GHz the resizing took back its only round: 15 endpoints in the row finish's factor
multiplier (``u_gemv.u_finish.u_factor.product[24:30]``) and one lane accumulator lost slack
against its band with no resize found on or beside their paths, so the stage resized no cell. At
1200 it resized 966 cells and saved 0.035 mW by its own estimate; the Vt swaps saved 0.21 and 0.25
mW of the ECO's 0.21 and 0.30 mW.

Whole runs
----------

::

   SIGNOFF OPEN nqg-eco (not signed off): 29 passed; open: mutants; not applicable: antenna,
   levels, faults, record
   SIGNOFF OPEN nqg_1200-eco (not signed off): 29 passed; open: mutants; not applicable:
   antenna, levels, faults, record

``goals`` passed 3 of 3 on both, the standard-cell power among them (20.26 mW against 22.8 mW,
22.09 mW against 24.9 mW). ``frozen`` passed 12 of 12 at 1.1 GHz and 13 of 13 at 1200, with the
79 moved cells excepted as generated. ``rebuilt`` passed 4 of 4 on the views committed from this
build. The mutant draw over revision 2's RTL caught 23 of 30 with 2 more proved equivalent; the
analysis that would set the survivors aside again stopped every proof at 20 s of CPU.

============================================ ======================= =======================
figure (sign-off)                            1.1 GHz: 1.2, 2.0       1200: 1.2, 2.0
============================================ ======================= =======================
worst setup, func SS                         +7.2, +6.8 ps           +4.8, +5.6 ps
worst hold, func FF                          +7.9, +8.4 ps           +8.7, +8.1 ps
clock-gating setup, SS (square sum's gate)   n/a, +45.6 ps           n/a, +17.8 ps
clock-gating hold, FF (a skid buffer's gate) n/a, +72.1 ps           n/a, +68.5 ps
port registers from the mean                 8.4, 8.4 ps             8.1, 10.0 ps
clock-pin slew, TT                           41.0, 42.6 ps           43.4, 44.0 ps
mean ``clk`` arrival, SS                     334.4, 254.3 ps         235.5, 257.6 ps
power at full load, TT                       51.4, 44.7 mW           55.2, 47.9 mW
standard cells at full load, TT              26.94, 20.26 mW         29.38, 22.09 mW
leakage of the standard cells, TT            0.026, 0.036 mW         0.043, 0.041 mW
static drop, VDD                             1.03%, 1.02%            1.09%, 1.09%
synthesized cells                            49,767, 52,140          51,677, 53,668
DRC markers, router markers                  0, 0                    0, 0
============================================ ======================= =======================

The clock-gating figures are the worst slack at any clock gate's enable in sign-off's timing
tables, func mode (shift's are larger). By class at 1.1 GHz the standard cells split as 2.88 mW
in clock buffers and gates (4.55 in release 1.2), 9.15 mW in flops (14.03) and 8.23 mW in
combinational cells (8.35); at 1200 as 3.08 (4.91), 9.86 (15.34) and 9.14 mW (9.14). The leakage
recovery took the standard cells' leakage at TT from 0.054 to 0.036 mW at 1.1 GHz and from 0.062
to 0.041 mW at 1200 (instance lists of the block's and the ECO's power runs); revision 2 has more
cells and an SLVT tree, so it leaks more than release 1.2 at 1.1 GHz.

Own checks
----------

The own checks ran in the same checkout, with ``OWN_THREADS=4``, after the ECO's whole runs:

==================== ============================================ ============================================
check                1.1 GHz                                      1200
==================== ============================================ ============================================
``scan-shift``       PASS: 16 chains, 10,562 flops                PASS: 16 chains, 10,562 flops
``reset-x``          PASS on the RTL and both netlists, 49 gates' PASS on the RTL and both netlists, 49 gates'
                     banks, 1,545 flops with a reset all known    banks, 1,545 flops with a reset all known
``vt-mix``           PASS: SLVT 2.7%, RVT 92.1% of 57,911 cells   PASS: SLVT 3.1%, RVT 90.4% of 59,368 cells
``vt-mix-block``     PASS: SLVT 4.9%, RVT 78.1%                   PASS: SLVT 6.2%, RVT 76.0%
``core-clocks``      PASS: utilization 61.3%, ``clk`` insertion   PASS: utilization 61.5%, ``clk`` insertion
                     275.3 ps, skew 24.2 ps                       276.9 ps, skew 25.1 ps
``gate-activity``    PASS: 49 gates                               PASS: 49 gates
``power-idle``       PASS: idle 0.852 mW, 4.2% of 20.26 mW        PASS: idle 0.920 mW, 4.2% of 22.09 mW
``check-models``     PASS: within 5.0 ps optimistic and 18.0 ps   FAIL: setup at ``a_tvalid`` 8.8 ps optimistic
                     pessimistic at SS and FF                     at SS, 5.7 ps at FF
``power-idle-block`` not run: the block's whole run has no report not run: the block's whole run has no report
``leakage``          not run, as above; TT figures from the       not run, as above; TT figures from the
                     instance lists are in the table above        instance lists are in the table above
==================== ============================================ ============================================

Idle power is below release 1.2's 1.06 and 1.16 mW. The idle window leaves the leaf gates closed
behind the closed root gate, so the gates change little there; the lower figure comes from the
tree's fewer buffers and the port logic. At grade 1200 the timing model is 8.8 ps optimistic at
the setup of ``a_tvalid``, which keeps 16.2 ps of slack in flat timing at SS; the item stands in
``signoff/pending``. The cause was not found in this run: ``a_tvalid`` meets the skid buffer's
slot gates, whose enable gained the reset term in revision 2, and the models' clock-gating arcs
are one suspect.

Release runs
------------

``signoff run signoff/nqg-eco.toml --release`` and ``signoff run signoff/nqg_1200-eco.toml
--release`` were started on this build after the whole runs, the first at 19:12 beside the grade
1200 whole run and the second at 19:30, with four threads each. Neither had ended when this
record was written: the first had passed 23 checks (lock, rebuilt, frozen, slack, clocks, bench
among them) and the second 16, with coverage, mutants, power and DRC still running. The release
bars allow no open item, so the mutant score decides the outcome; it is not recorded here.
