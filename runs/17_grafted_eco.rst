17 Release 1.2: the grafted functional ECOs from a clean checkout
=================================================================

The checkout of run 15 (a clean clone whose build folder was empty when run 15 began) was moved
to commit 805ff37, which holds the ECO stage of run 16's third attempt, its frozen tables and
views, and changes no input of releases 1.0 and 1.1. Its build folder kept run 15's released
parts: the four released databases and their whole sign-off runs, whose inputs did not change.
For each grade, side by side, the chain ran ``make nonfinite``, ``make views NONFINITE=1``,
``make signoff-nonfinite SIGNOFF_FLAGS=--record NUM_CORES=8`` and ``make -j 3 own-checks
NONFINITE=1`` (``GRADE=1200`` for the grade), then ``make -k -j 3 own-checks NONFINITE=1``
again: the first own-check run stopped starting checks after ``clock-latency`` failed, so
``power-idle``, ``check-models`` and ``nonfinite-equivalence`` ran only in the second. The
Makefile's ``signoff`` target now runs the own checks with ``-k``.

Rebuild
-------

The stage gave the DEFs of run 16's working tree, with the SHA-256 sums

::

   4174c0620b743b665c4430f71d4bf75744410ae24b7560d63cbe0eec999fe2f3  build/nonfinite/results/6_final.def
   f60da41d928e1eb534a9457a23b596590cddfa60ee8f0b2949f2814256c3a11e  build/nonfinite_1200/results/6_final.def

and the views equal the committed ones (``rebuilt`` 4 of 4 on each configuration).

================================= ======================= =======================
stage (``Summary`` line)          1.1 GHz                 1200
================================= ======================= =======================
cells added (of them fillers)     968 (582)               846 (517)
cells removed (of them fillers)   502 (419)               424 (365)
cells resized                     9                       40
flops added                       22                      22
nets rerouted                     629                     592
new flops grafted onto leaves     22                      22
stage run time                    about 3 minutes         about 3 minutes
================================= ======================= =======================

Whole runs
----------

::

   SIGNOFF OPEN nqg-nonfinite (not signed off): 29 passed; open: mutants; not applicable: antenna,
   levels, faults, record
   SIGNOFF OPEN nqg_1200-nonfinite (not signed off): 29 passed; open: mutants; not applicable:
   antenna, levels, faults, record

``frozen`` passed 7 of 7 on both (83 placement changes and 22 clock-tree sinks excepted at 1.1
GHz, 59 and 22 at 1200, as generated). The mutant draw over the patched RTL caught 24 of 30, with
the same six survivors as before, and its analysis again stopped every proof of a survivor at
20 s of CPU. These runs, and a mutants-only run on the working tree before them, used version
1.6d of the command, so the ``tool:`` row was tried again; its figures did not change, and it
stands as it was.

================================= ======================= =======================
figure (sign-off)                 1.1 GHz: 1.0, 1.2       1200: 1.1, 1.2
================================= ======================= =======================
worst setup, func SS              +9.4, +7.2 ps           +5.9, +4.8 ps
worst hold, func FF               +7.9, +7.9 ps           +8.4, +8.7 ps
port registers from the mean      8.3, 8.4 ps             8.2, 8.1 ps
clock-pin slew, TT                41.0, 41.0 ps           42.1, 43.4 ps
mean ``clk`` arrival, SS          333.5, 334.4 ps         235.4, 235.5 ps
power at full load, TT            51.4, 51.4 mW           55.4, 55.2 mW
static drop, VDD                  1.03%, 1.03%            1.09%, 1.09%
DRC markers, router markers       0, 0                    0, 0
================================= ======================= =======================

Hold at FF is +7.934 ps at 1.1 GHz against the released +7.912 ps, and +8.704 ps at 1200
against +8.425 ps. Run 15's database had +4.8 and +5.7 ps of setup, +8.2 and +8.9 ps of hold,
and 50.0 and 51.7 ps of clock-pin slew.

Own checks
----------

==================== ============================================ ============================================
check                1.1 GHz                                      1200
==================== ============================================ ============================================
``scan-shift``       PASS: 16 chains, 10,557 flops                PASS: 16 chains, 10,557 flops
``reset-x``          PASS on the RTL and both netlists            PASS on the RTL and both netlists
``vt-mix``           PASS: SLVT 2.1%, RVT 92.5% of 56,643 cells   PASS: SLVT 3.6%, RVT 89.5% of 57,194 cells
``core-clocks``      PASS: 60.6%; clk 350.9 ps, skew 19.2 ps      PASS: 60.6%; clk 253.7 ps, skew 21.1 ps
``clock-latency``    FAIL: largest change +2.73 ps SS, +1.38     FAIL: largest change +2.65 ps SS, +1.51
                     ps FF on clk; +0.93 ps SS on pclk            ps FF on clk; +0.63 ps SS on pclk
``power-idle``       PASS: 3.9% (1.06 of 26.9 mW)                 PASS: 4.0% (1.16 of 29.4 mW)
``check-models``     PASS at SS and FF                            PASS at SS and FF
``nonfinite-``       PASS: ECO netlist equal to the patched RTL   PASS: ECO netlist equal to the patched RTL
``equivalence``
==================== ============================================ ============================================

``clock-latency`` fails on both grades, as listed in ``signoff/pending`` with the three attempts
of run 16; its largest changes are on the ungated leaves that the new ungated flops joined.
``make clock-latency-fails NONFINITE=1`` (and with ``GRADE=1200``) on the same build refused a
sink planted 10 ps late, as it must, at both grades.

Release runs
------------

Then ``signoff run signoff/nqg-nonfinite.toml --release`` and ``signoff run
signoff/nqg_1200-nonfinite.toml --release`` ran side by side on the same build, each into a folder
of its own, with the record just written:

::

   SIGNOFF FAIL nqg-nonfinite (not signed off): 30 passed; failed: mutants; not applicable: antenna,
   levels, faults
   SIGNOFF FAIL nqg_1200-nonfinite (not signed off): 30 passed; failed: mutants; not applicable:
   antenna, levels, faults

Both fail on the mutant bar alone, which allows nothing open; ``record`` passed 24 of 24,
``rebuilt`` 4 of 4 and ``frozen`` 7 of 7 on each.
