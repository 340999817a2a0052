24 Release 2.1: the RTL repairs laid out again at both grades
=============================================================

Release 2.0 had four faults: a vector started, was judged against ENABLE and took its descriptor
when its first beat left the activation skid buffer rather than when the port accepted it; a
matrix that followed another lost two weight cycles; each stream port still transferred a beat in
the first cycle in which the logic behind it was in reset; and the clock-gate simulation model
sampled its enable at the falling edge. The repairs (88ecf62, 1460e6c) change the RTL, so both
grades were laid out again from it, and the ECO, the views and the four whole runs followed in one
clean checkout.

Tests
-----

The directed tests of the repairs (ad819d1) and the unit benches of the APB reset and of the two
latencies (cce615c) were written from the specification and the interface.
``make directed-release-fails`` built the directed bench from release 2.0's RTL and clock-gate
model (commit 4cad103) and ran the eleven repair tests at 909 ps and 833 ps: all 22 runs failed,
with these first errors at 909 ps:

================================ =================================================================
test                             first error on release 2.0 at 909 ps
================================ =================================================================
``vector_keeps_epsilon``         vector c's first result beat is c222c3b5c3f6c2c2, where
                                 c246c3dec417c2ee is due
``vector_keeps_length``          traffic not finished after 5,000 cycles
``vector_survives_disable``      the engine counts no open matrix while one is open at the ports
``vector_survives_apb_reset``    as ``vector_survives_disable``
``disabled_vector_waits``        2 beats of vector q accepted with ENABLE = 0
``apb_reset_word_sweep``         offset 49 (54 at 833 ps): traffic not finished after 5,000 cycles
``back_to_back_weights``         matrix 2 took 1,028 cycles for its 1,026 weight beats
``back_to_back_large``           matrix 2 took 32,834 cycles for its 32,832 weight beats
``ports_shut_in_reset``          ``a_tready`` is 1 at edge 4 after ``rst_n`` fell, and the beat
                                 transfers
``late_port_inputs``             first result beat 8000800000008000 where 459344acc4a04390 is due
``reset_drops_valid``            assertion ``slot1_gate_exact`` of the weight skid buffer fails
================================ =================================================================

On the repaired RTL ``make directed`` passed 34 of 34 (the five earlier tests, the eleven repair
tests and ``activation_rate``, each at both periods), the unit benches 22 of 22, and the testbench
(sign-off's ``bench``) 16 of 16, on the working tree and again in CI and the whole runs below. The register file's bench finds 12 writes completed and
lost at the third ``pclk`` edge after ``presetn`` falls on release 2.0's register file, and none on
the repaired one. ``activation_rate`` measured, on the repaired RTL, 256 beats in 257 cycles into an
idle engine, 16 beats in 30 cycles for two vectors at d = 32 and 269 cycles from the first vector's
last beat to the second's at d = 1024; release 2.0 gave 257, 28 and 267, because its skid buffer
took the next vector's first two beats early.

Layout and ECO
--------------

A clean clone of commit 1460e6c with an empty build folder ran ``make final`` for both grades side
by side (about 2 minutes each; the DEFs equal those of the working tree's build of the same RTL),
then ``signoff run`` of the parasitics, slack and power checks into each block's sign-off folder
(``--only parasitics,slack,power``, 10 minutes), which is what the ECO reads, and ``make eco
views``, which was run again after each of the two ECO commits below was pulled into the clone. At grade 1200 the downsizing stopped after three routes with one setup endpoint,
``u_gemv.lane[14].u_lane.product_magnitude[0][20]``, foretold at 3.4 ps against 65.7 ps at sign-off
before. The legalizer had moved four resized cells over 12 rows (one by 6 um), so d334bb8 takes
back a resize that legalization moves more than 2 um and returns a taken-back cell to its place;
with nine such resizes taken back the same endpoint still came to 3.4 to 3.9 ps, and taking back
the resizes on and beside its path did not move it. No net of the layout grew by more than 3 fF
between the stage's own extractions of the closed and the rerouted wires, and the cause was not
traced further. 370fb7c lets the stage keep the
Vt swaps alone where resizing cannot be routed within the margin, as the 1.1 GHz stage did, where
no resize kept every endpoint.

====================================== ========================== ==========================
figure                                 1.1 GHz                    1200
====================================== ========================== ==========================
setup, flow's final report             +22.5 ps                   +12.0 ps
setup / hold, block, sign-off          +28.8 / +8.1 ps            +17.1 / +9.5 ps
Vt swaps                               8,477                      7,628
resizes                                0 (none kept every         0 (1,277 could not be
                                       endpoint)                  routed within the margin)
standard cells at TT, stage's estimate 20.36 / 20.15 mW           22.48 / 22.31 mW
final DEF, block / ECO                 68625cc9... / bea126f5...  88b79faa... / 47dd3354...
====================================== ========================== ==========================

The moved and resized lists were empty, so ``make frozen-table`` wrote grade 1200's ``[frozen]``
table with no cell excepted, like the 1.1 GHz one, and ``make views-commit`` copied the new models
and SDC (9f02802). The LEF of each grade stayed byte for byte release 1.0's.

Whole runs
----------

In the same checkout at commit 9f02802, the four whole runs ran with ``--record``, three at a time
at ``-j 5`` and the fourth (``nqg_1200-eco``) when the first of them had ended, since four at once
had used 35 GB of the machine's 47 within their first minutes. A first start of all four was
stopped within five minutes for that reason and started again.

::

   SIGNOFF PASS nqg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS nqg_1200: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS nqg-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS nqg_1200-eco: 30 passed; not applicable: antenna, levels, faults, record

The runs took 66, 67, 53 and 47 minutes. ``goals`` passed on all four, the standard-cell power
among them (20.15 mW against 22.8 mW, 22.31 mW against 24.9 mW on the ECO configurations).
``rebuilt`` passed 4 of 4 on the views committed from this build, and ``frozen`` 12 of 12 with no
cell excepted. The mutant draw over the repaired RTL caught 26 of 30 with 1 more proved equivalent
in the general draw, and 15 of 20 in control logic, with the gate rules' bench counted; it is the
same in all four runs. Both blocks' planted faults (``gate_held_open``, ``gate_closes_early``) were
caught by the testbench.

============================================ ======================= =======================
figure (sign-off, ECO configurations)        1.1 GHz: 2.0, 2.1       1200: 2.0, 2.1
============================================ ======================= =======================
worst setup, func SS                         +6.8, +5.5 ps           +5.6, +5.5 ps
worst hold, func FF                          +8.4, +8.1 ps           +8.1, +9.5 ps
clock-gating setup, SS                       +45.6, +27.0 ps         +17.8, +10.2 ps
clock-gating hold, FF                        +72.1, +101.5 ps        +68.5, +78.9 ps
port registers from the mean                 8.4, 8.5 ps             10.0, 6.1 ps
clock-pin slew, TT                           42.6, 43.5 ps           44.0, 44.9 ps
mean ``clk`` arrival at port registers, SS   254.3, 256.5 ps         257.6, 287.9 ps
power at full load, TT                       44.7, 44.6 mW           47.9, 48.1 mW
standard cells at full load, TT              20.26, 20.15 mW         22.09, 22.31 mW
leakage of the standard cells, TT            0.036, 0.038 mW         0.041, 0.041 mW
static drop, VDD                             1.02%, 1.02%            1.09%, 1.09%
synthesized cells                            52,140, 52,059          53,668, 53,807
setup, block before the ECO, func SS         +23.8, +28.8 ps         +25.7, +17.1 ps
============================================ ======================= =======================

The clock-gating figures are the worst slack at any clock gate's enable in sign-off's timing
tables, func mode. At 1.1 GHz the worst setup is now at a slot gate of the activation skid buffer,
whose enable comes from ``a_tvalid``, which also feeds the port's new framing; at 1200 it is at the
quantizer's word gate. The hold figure at 1.1 GHz is at the new descriptor bank's gate.

Own checks and CI
-----------------

``make -k own-checks`` then ran for each grade in the same checkout, and every check passed:

=============================== ================================ ================================
own check                       1.1 GHz                          1200
=============================== ================================ ================================
``reset-x``                     RTL, synthesized and ECO         RTL, synthesized and ECO
                                netlists pass                    netlists pass
``vt-mix``                      SLVT 2.5%, RVT 92.2% of 57,852   SLVT 2.8%, RVT 90.5% of 59,602
                                cells (block: 4.6%, 78.3%)       cells (block: 4.5%, 78.4%)
``core-clocks``                 utilization 61.3%, insertion     utilization 61.8%, insertion
                                271.8 ps, skew 19.7 ps           302.1 ps, skew 13.5 ps
``scan-shift``                  16 chains, 10,605 flops, intact  16 chains, 10,605 flops, intact
``power-idle``                  0.884 mW, 4.4% of full load      1.094 mW, 4.9% of full load
``leakage``                     TT standard cells 0.0542 to      TT standard cells 0.0543 to
                                0.0378 mW (30.4% saved)          0.0407 mW (25.1% saved)
``check-models``                0.1 ps optimistic, 11.4 ps       0.1 ps optimistic, 10.4 ps
                                pessimistic at most              pessimistic at most
``gate-activity``               49 gates                         49 gates
``views-spef``                  equal at FF, SS and TT           equal at FF, SS and TT
=============================== ================================ ================================

Idle power rose from release 2.0's 0.852 and 0.920 mW, by 0.03 mW at 1.1 GHz and 0.17 mW at
1200, within both limits (1.06 and 1.16 mW); the share of the new ungated framing flops, the
descriptor bank's gate and the new clock trees in it was not broken down.

``make -k own-checks-fails`` then ran for each grade in the same checkout, and 12 of its 13
targets passed at each: every own check refused its planted fault, and the model step stopped on
its output fault. ``model-shift-fails`` failed at both grades, because its ``table`` fault renames
the first port whose tables the step shifts for the adder's arc, and release 2.1's models shift no
table, so the step stopped with ``No table is to be shifted, so the planted fault has no port to
rename`` and not with the count mismatch that the target waits for. That stop was last seen to fail
in run 23, on release 2.0's layout.

CI (``.ci/run``) from a clean clone of 9f02802 with an empty ``HOME`` passed 14 of 14 in 800 s,
beside grade 1200's ECO whole run and the 1.1 GHz own checks, and from one of 18629df, which adds
only the run's record, pictures and documents, in 755 s with the machine to itself.

What was not run
----------------

No release run (``--release``) was part of the sign-off above. After it, ``signoff run --release``
ran on both ECO configurations in the same checkout, moved to d0bf0c3 (the run's record and
pictures), at ``-j 4`` side by side, in about 48 minutes each:

::

   SIGNOFF FAIL nqg-eco (not signed off): 30 passed; failed: mutants; not applicable: antenna,
   levels, faults
   SIGNOFF FAIL nqg_1200-eco (not signed off): 30 passed; failed: mutants; not applicable:
   antenna, levels, faults

The testbench alone caught 22 of 30 in the general draw with 2 more proved equivalent (73.3%, 85%
needed; release 2.0: 23 and 2) and 15 of 20 in control logic; ``record`` passed 25 of 25. The copies of mutants
91, 93 and 101 that were run against the directed tests were made by hand and are stronger than the
mutants drawn (they change the whole core copy's load and one FIFO bit's load in every cycle), and
they ran at 909 ps only.
