22 Mutant benches, models and the blocks' whole runs
====================================================

Run 21 left three items open: the mutant score (23 of 30 caught in the general draw, 26
needed), grade 1200's SS timing model 8.8 ps optimistic at the setup of ``a_tvalid``, and the
blocks' whole runs, which the machine's memory limit had stopped. This run mends the first two
and repeats the four whole runs in the clean checkout of run 21, moved to the new commits. It
also records the ``--release`` runs of run 21, which ended after that record was written.

Release runs of run 21
----------------------

``signoff run signoff/nqg-eco.toml --release`` and ``signoff run signoff/nqg_1200-eco.toml
--release`` on the build of run 21 (commit a99bb26) ended as follows:

::

   SIGNOFF FAIL nqg-eco (not signed off): 30 passed; failed: mutants; not applicable: antenna,
   levels, faults
   SIGNOFF FAIL nqg_1200-eco (not signed off): 30 passed; failed: mutants; not applicable:
   antenna, levels, faults

Both failed only the mutant check, 23 of 30 caught with 2 more proved equivalent, where 85% is
needed; ``record`` passed 25 of 25 and ``goals`` 3 of 3, with 20.264 and 22.087 mW in standard
cells at full load. The release bars leave no item open, so the pending row did not apply.

Mutant score: the gate rules as a second bench
----------------------------------------------

Three of run 21's survivors change no port: 1 holds the square sum's leaf gate open, 15 raises
the test pin of the root gate, and 6 lets slot 1's beat at position 0 also load slot 0's first
staging row after the quantizer has read it. The gate rules of ``tests/bench/gate_rules.sv`` are
checkers bound to every clock gate cell (``ICGx1_ASAP7_75t_R``), which the mutant check keeps as
instances in its flat netlist. Sign-off's design check refuses a bind among the testbench's files,
but accepts it in an ``[[extra_bench]]``, another bench of the same top that counts for the
coverage and mutant checks and not at a release. The rules gained one for the staging rows: once
the datapath's reset has ended, a staging row's gate passes an edge only to load a beat, so that
the rows loaded never outnumber the activation beats accepted at the port, counted since the
last core reset. The census also requires 16 staging-row gates.

``signoff/nqg.common.toml`` lists the testbench with the rules as an extra bench with the runs
``workload``, ``registers`` (``pclk_ns=0.6``), ``core_reset`` and ``random`` (seed 1). Mutant
checks alone (``--only mutants``) on ``nqg-eco`` gave:

====================================================== ================= ===================
bench                                                  general draw      control draw
====================================================== ================= ===================
testbench alone (run 21)                               23 of 30, 2 eq.   16 of 20
with the gate rules, without the staging-row rule      25 of 30, 1 eq.   16 of 20
with the gate rules and the staging-row rule           26 of 30, 1 eq.   16 of 20
====================================================== ================= ===================

The second and third rows were runs with the extra bench's runs ``workload`` and ``registers``
alone; the third passed the check (86.7%, at least 85%), and the command notes that the testbench
alone gives 73.3%, which is what binds at a release. In the third, mutants 1, 6 and 15 were
caught by the extra bench's ``registers`` run, and so was mutant 29 (the result FIFO's gate
closed in reset), which run 21 had proved equivalent at the ports: the proof leaves clock gates
aside, and the rule that every gate is open in reset catches it. The survivors are 3, 9 and 30
(values that the arithmetic never reaches) and 21 (a busy term that the open-matrix count already
holds).

``make gate-rules`` passed all 12 runs of the testbench's list on ``rtl/`` with the new rule, and
``make gate-rules-fails`` plants three faults, each of which must stop its run on a gate rule:

=========================================== ============ ====================================
planted fault                               run          rule that stopped it
=========================================== ============ ====================================
root gate's test enable inverted            registers    an edge passed with the enable low
square sum's settle count restarts          workload     an edge 65 edges after the last beat
slot 1's beat loads slot 0's first row      workload     row load 44 with 43 beats accepted
=========================================== ============ ====================================

Timing models: the adder's carry-to-sum arc
-------------------------------------------

The model writer leaves out every arc from one output pin of a cell to another. In the kit only
the full adder ``FAx1`` (R, L and SL) has one, from ``CON`` to ``SN``. Flat timing counts it. At
grade 1200 ``a_tvalid``'s worst setup path at SS falls through an AND, an inverter and the adder
``_092606_`` (``A`` to ``CON`` 34.3 ps, ``CON`` to ``SN`` 25.6 ps) to the skid buffer's
``in_ready`` flop, with 16.2 ps of slack. With the arc switched off on all 2,416 adders, flat
timing gave exactly the model's constraint values (11.25 ps fall and 5.87 ps rise at zero slews
at SS; -9.91 and -10.22 ps at FF). The suspect of run 21, the skid buffer's clock gates, was
ruled out: with the ``in_ready`` path cut, the gate's enable became the worst endpoint and the
model matched flat timing there. At 1.1 GHz ``a_tvalid``'s worst path enters the second adder at
``CI`` and no adder is crossed from ``CON`` to ``SN``.

``flow/scripts/write_timing_model.tcl`` now times every input with those arcs and without them
after writing the model, and adds the difference to the input's setup or hold tables. Only
``a_tvalid``'s tables moved:

===== ====== ======================================= =============================
grade corner tables shifted                          ``a_tvalid``, flat / model
===== ====== ======================================= =============================
1200  SS     setup +7.65 ps rise, +8.91 ps fall      setup 16.2 / 25.1 before, 16.2
                                                     / 16.1 after
1200  FF     setup +0.30 ps rise, +5.71 ps fall      setup 143.9 / 149.6 before,
                                                     143.9 / 143.9 after
1.1   SS     hold +1.27 ps rise, +0.49 ps fall       hold 115.1 / 108.4 after
1.1   FF     hold +0.36 ps rise, +0.25 ps fall       hold 41.8 / 41.5 after
===== ====== ======================================= =============================

``make views`` and ``make check-models`` ran again in the checkout for both grades; only the
Liberty files changed, and they were committed (4cad103). ``check-models`` then passed at both
grades and corners, the worst optimism 0.1 ps. The model writer's session reads the worst
register-to-register setup slack as -11.4 ps (1.1 GHz) and -9.4 ps (1200) at SS, where sign-off
reads +6.8 and +5.6 ps; at 1200 that path ends at ``u_front_end.u_square_sum.reduced[0][16]``
with 32.7 ps of clock reconvergence pessimism removed. It sets the models' ``minimum_period`` of
``clk`` (920.4 and 842.4 ps). The cause of the difference was not found.

Whole runs
----------

The clean checkout of run 21 was reset to its commit and moved to d808d7d. The blocks' whole runs
(``make signoff-block SIGNOFF_FLAGS=--record``) started there at 22:54, side by side; the
checkout moved on to 4cad103, which changed only ``views/``, while they ran. The ECO
configurations' whole runs (``signoff run signoff/NAME.toml -j 8 --out build/ecoGRADE/signoff
--record``) started from 4cad103. ``make signoff-eco`` could not start them while the blocks'
runs were going, because a whole run empties its folder, and the ECO's key then misses the block's
activity and parasitics. A fourth run at once took the machine's free memory below 3.5 GB in its
first four minutes, and was stopped and started again once a block run had ended.

::

   SIGNOFF PASS nqg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS nqg_1200: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS nqg_1200-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS nqg-eco: 30 passed; not applicable: antenna, levels, faults, record

``record`` is not applicable under ``--record``, which writes the figures to
``runs/signoff.csv`` instead of comparing them. ``signoff/pending`` still held the mutant row
during these runs, and each run noted that nothing failed under it; the row was then removed
(b165a0b). Each run's mutant check caught 26 of 30 in the general draw (1 more proved
equivalent) and 16 of 20 in control logic, noting 73.3% and 80.0% by the testbench alone. The
blocks' planted faults passed 2 of 2 each, about 1,000 s with the project copied for each fault.

=============================================== ======================= =======================
figure (sign-off, run 22)                       1.1 GHz: block, ECO     1200: block, ECO
=============================================== ======================= =======================
worst setup, SS                                 +23.8, +6.8 ps          +25.7, +5.6 ps
worst hold, FF                                  +8.4, +8.4 ps           +8.6, +8.1 ps
power at full load, TT                          44.95, 44.74 mW         48.21, 47.91 mW
standard cells at full load, TT                 20.48, 20.26 mW         22.39, 22.09 mW
cell area                                       8,790, 8,790 um2        8,855, 8,836 um2
lines, branches covered                         99.8%, 99.3%            99.8%, 99.3%
=============================================== ======================= =======================

The ECO configurations' figures in ``runs/signoff.csv`` are the same as run 21's, as the
databases are; the blocks' rows replace release 1.x's. The ECO's key then showed that a block's
whole run had moved its inputs only by the ``*DATE`` line of sign-off's SPEF, which would have
made the next ``make`` redo the ECO with the same content; the keys now leave that line out
(6447065).

Own checks
----------

The own checks that need the blocks' whole runs ran in the same checkout after them; the others
read the ECO databases of run 21, which did not change, and keep run 21's results.

==================== =============================================== ===============================================
check                1.1 GHz                                         1200
==================== =============================================== ===============================================
``check-models``     PASS: 0.1 ps optimistic, 7.8 ps pessimistic     PASS: 0.1 ps optimistic, 10.2 ps pessimistic
                     at most                                         at most
``power-idle-block`` PASS: idle 0.875 mW, 4.3% of 20.476 mW          PASS: idle 0.948 mW, 4.2% of 22.385 mW
``leakage``          PASS: standard cells 0.0536 to 0.0363 mW at TT, PASS: standard cells 0.0621 to 0.0413 mW at TT,
                     0.4165 to 0.2940 mW at SS                       0.4687 to 0.3260 mW at SS
==================== =============================================== ===============================================

CI
--

``.ci/run`` in a clean clone of b165a0b, with an empty ``HOME``, passed 14 of 14 in 1,320 s,
beside three whole sign-off runs and the idle power runs.

Release runs of release 2.0
---------------------------

``signoff run signoff/nqg_1200-eco.toml --release`` and ``signoff run signoff/nqg-eco.toml
--release`` ran in the same checkout at 4cad103 after the whole runs, with four threads each:

::

   SIGNOFF FAIL nqg_1200-eco (not signed off): 30 passed; failed: mutants; not applicable:
   antenna, levels, faults
   SIGNOFF FAIL nqg-eco (not signed off): 30 passed; failed: mutants; not applicable: antenna,
   levels, faults

At a release only the testbench counts, and it caught 23 of 30 of the general draw with 2 more
proved equivalent (76.7%, 85% needed), as in run 21; survivors 1, 6 and 15, which the gate rules'
bench catches, survive there, and mutant 29 is proved equivalent at the ports again. Every other
check passed, the views' ``rebuilt`` check on the new models among them.
