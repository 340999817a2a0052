16 Release 1.2: three attempts at the released sinks' clock latency
====================================================================

Run 15 left the own ``clock-latency`` check failing: the functional ECO moved released ``clk``
sinks by up to +7.78 ps at SS and +4.58 ps at FF at 1.1 GHz (+7.01 and +4.21 ps at 1200), and
``pclk`` sinks by up to +2.63 ps, against the check's 2 ps. Three different changes of the ECO
stage were tried on the working tree, each on both grades from the same released Vt-recovered
databases (14c469f8... and 46de18cf...). The stage was run with ``make nonfinite`` (``GRADE=1200``
for the grade), and its result was timed by sign-off's timing checks alone (``signoff run ...
--only timing`` into a folder of its own, with a configuration that names the stage's result).
``scripts/clock_latency_change.py`` then compared each released sink's arrival in sign-off's
timing tables with the released database's, as the own check does. The stage's own figure, on
its own extraction, is given where no sign-off run was made. The scripts of attempt 3 landed in
commit f140e74.

Where the change came from
--------------------------

The run 15 database was read path by path against the released one with sign-off's parasitics:

- The leaf nets that gained a new flop had their whole wire rerouted, and several new flops sat
  far from their leaf: ``clknet_leaf_18__010814_`` grew from 22.8 to 30.0 fF and its sinks
  moved by up to +7.78 ps. The stage placed each new flop at the middle of its data pins and
  then hung it on a leaf, without regard to where the leaf's sinks were.
- At 1.1 GHz every ``clk`` sink moved by about +0.8 ps (median): new wires beside the root net
  ``clknet_0_clk`` added 0.1 to 0.3 fF to it, and that delay is common to every sink. The
  trunk's own wires were not rerouted.
- Seven leaves whose pins had not changed were rerouted too (listed in attempt 1).

Attempt 1: new flops near their leaf
------------------------------------

Each new flop is placed no further than ``NONFINITE_CLOCK_REACH`` = 1.5 um from the nearest
released sink of its leaf net, towards the middle of its data pins, before legalisation.

=================== ======================== ========================
sign-off timing     1.1 GHz                  1200
=================== ======================== ========================
clk, SS             +3.06 ps                 +2.41 ps
clk, FF             +2.21 ps                 +2.17 ps
pclk, SS and FF     +1.41, +1.46 ps          +0.98, +0.95 ps
worst setup, SS     +6.9 ps                  +5.7 ps
worst hold, FF      +7.902 ps                +8.728 ps
=================== ======================== ========================

At 1.1 GHz the hold slack at FF was 0.01 ps below the released +7.912 ps, which the ECO must
keep.

The largest changes left were on leaves that had gained a flop (+1 to +2 ps above the rest,
because the whole leaf was rerouted) and on seven leaves at 1.1 GHz
(``clknet_leaf_118``, ``120``, ``146``, ``22``, ``33``, ``3`` and ``4__010814_``) that the planner had
first chosen for a new flop. The leaf choice had moved those flops to other leaves, but the stage
still counted the first leaf as changed and destroyed its wire. That fault of the stage was
fixed for the next attempts. At 1.1 GHz the common +1.0 ps from the root net remained.

Attempt 2: hold the released wires
----------------------------------

While the global and the detailed router worked, each held net was made a special net whose
shapes were its wire's shapes, with its wire set aside, and got its wire back afterwards.

- Every net whose pins had not changed held: the router ended with 25 violations it could not
  remove (more nets than tracks, pins hemmed in) at five places around new cells. Not usable.
- Every clock net held (379 at 1.1 GHz, 458 at 1200): on the stage's own extraction the largest
  change at 1.1 GHz was +4.85 ps at SS and +2.62 ps at FF, and the median +1.36 ps, worse than
  attempt 1 (+2.44 ps and +0.16 ps on the same extraction, with the fault above fixed). A held net
  loses the non-default spacing of the tree's nets (twice the minimum) while it is held, so new
  wires came nearer the trunks. No sign-off run was made of it.

One trial of this attempt also showed a fault of the stage's compensation step: it took the
``clk`` port as the start of a data path and made 279 cells faster, clock buffers among them,
which moved the clock arrivals by -36 ps. Compensation now never changes a cell that drives a
clock net, and a clock port no longer starts a data path.

Attempt 3: graft each new flop onto its leaf
--------------------------------------------

With attempt 1's placement and the leaf fault fixed, each new flop joins its leaf by a stub net
from its clock pin to the leaf's nearest released sink. The leaf keeps its released wire: it is
held as above during both routers, the stub alone is routed, and its wire is then added to the
leaf's. Only the grafted leaves are held, so the trunks keep their spacing rules.

The first cut added the stub's wire to the leaf's while the leaf's wire was set aside, which
does not take; sign-off's ``lvs`` found the 22 new clock pins open. The stub's wire is now added
after the leaf has its wire back, and the stage fails unless the leaf's wire grows by the stub's
length. LVS then passed at both grades.

=================== ======================== ========================
sign-off timing     1.1 GHz                  1200
=================== ======================== ========================
clk, SS             +2.73 ps                 +2.65 ps
clk, FF             +1.38 ps                 +1.51 ps
pclk, SS and FF     +0.93, +0.46 ps          +0.63, +0.41 ps
median clk, SS      +0.85 ps                 -0.02 ps
worst setup, SS     +7.2 ps                  +4.8 ps
worst hold, FF      +7.934 ps                +8.704 ps
=================== ======================== ========================

The new flops sat 0.3 to 4.5 um (cell centre to cell centre) from the sinks that they were
grafted onto. The largest changes are now on the ungated leaves that the four new ungated flops
(``error_flags[5:4]``, status word bits 31:30) joined: each is driven by a BUFx4, and the whole
leaf moved by +2.0 to +2.7 ps at SS at 1.1 GHz (by +2.5 ps on
``clknet_leaf_11_clk`` at 1200), from the new pin and its stub on a weak driver, on top of the
common +0.85 ps at 1.1 GHz. Every ungated leaf near the engine control has a BUFx4 driver, and
the specification puts those flops on the ungated branch. Gated leaves that gained a flop moved
by +1.0 to +2.0 ps at 1.1 GHz and by at most +1.7 ps at 1200.

Outcome
-------

Attempt 3 is the stage of release 1.2 from commit f140e74: it is best at FF at both grades and
at SS at 1.1 GHz, and at 1200 SS it is 0.24 ps above attempt 1, which missed the released hold
figure at 1.1 GHz. The check still fails at SS on
both grades (+2.73 and +2.65 ps against 2 ps), and the item stays in ``signoff/pending`` with
these figures and their cause. Not tried: a wider keep-out round the root net, which would have
rerouted released signal nets beside it, and a leaf choice that measures each candidate's
change by timing.
