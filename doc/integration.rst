Integration of the nqg engine
=============================

The nqg engine is one hard block in ASAP7, closed at 1.1 GHz with about 56,000 placed cells and
five SRAMs. The accelerator's top level places it 128 times, one instance per HBM3E
pseudo-channel. The views that you place are described in *Hand-off views*, and the ports and
registers in *Interface of the nqg engine*. Section Release 2.1 gives what the current release
changes; the sections after it give the figures of the release that each names, release 1.0's
where none is named.

Each figure names the run it comes from. Run 08 is the whole sign-off of the database after leakage
recovery, which is the released block (its record is *08 Leakage recovery and its sign-off*), and
run 07 is the block's sign-off before the recovery (*07 Whole sign-off from a clean checkout*).
The recovery swapped Vt flavours in place, so the outline, pins, grid, clock tree and scan chains
are the same in both. The pin, strap and model figures come from the views written from the
run 08 database. Both runs end in SIGNOFF OPEN, with the testbench's mutant score as the only open
item, and the block is not signed off.

Speed grade 1200
----------------

The 1.2 GHz grade (``clk`` at 833 ps) is the same RTL laid out again on the same die and core,
with the same pins in the same places and order. Its LEF is byte for byte the LEF of release
1.0, so either grade drops into the same place of your floorplan. Everything else in this
document describes release 1.0 unless a figure names the grade. Where the grade differs, the
table gives both. The grade's figures come from runs 10 and 11 (*10 Speed grade 1200: first
closure attempt and its whole sign-off*, *11 Speed grade 1200: leakage recovery, views and
model check*) and from the whole runs of run 13.

========================================= ======================= =======================
figure                                    release 1.0, 909 ps     grade 1200, 833 ps
========================================= ======================= =======================
``clk`` insertion, largest underated      350.4 ps                253.7 ps
latency at SS (own check)
``clk`` mean arrival, SS / FF (sign-off)  333.5 / 182.9 ps        235.4 / 147.0 ps
clock buffers                             RVT                     SLVT
port budgets outside the block            364, 500, 455 ps,       the same
                                          4.5 ns
worst setup inside the block, SS          +9.4 ps                 +5.9 ps
worst hold inside the block, FF           +7.9 ps                 +8.4 ps
power at full load, TT                    51.6 mW                 55.4 mW
current at full load, 0.70 V, one engine  74 mA                   79 mA
current at full load, 128 engines         9.4 A                   10.1 A
static drop of the block, VDD / VSS       1.03% / 0.86%           1.09% / 0.92%
left for the top level, VDD / VSS         1.97% / 2.14%           1.91% / 2.08%
gate closes after the last beat or write  220 ``clk`` cycles      238 ``clk`` cycles
========================================= ======================= =======================

The grade's clock tree is about 98 ps shorter at SS, because its buffers are SLVT. Your tree
must therefore balance the engine's ``clk`` pin to the grade's own insertion, which its timing
models carry, and a top level built for release 1.0 cannot take the grade without a new balance
of the engines' clock pins. The grade's hold margin inside the block is no smaller than release
1.0's, so nothing more has to be added at the top for hold. The drop figures are estimates for
the same reasons as release 1.0's (see Power grid and IR drop).

Release 2.1: repairs of release 2.0
------------------------------------

Release 2.1 is release 2.0 with four repairs, laid out again at both grades from the repaired RTL.
The figures come from run 24 (*24 Release 2.1: the RTL repairs laid out again at both grades*),
the whole runs of ``nqg-eco`` and ``nqg_1200-eco`` and their own checks.

For the runtime:

- A vector starts when its first beat is accepted at the port, and it takes ``LENGTH``,
  ``ROWS_TOTAL``, ``EPSILON`` and ``TAG`` from the core's copy at that beat. A write or ``presetn``
  that reaches the core later applies from the next vector; ``ENABLE`` = 0 keeps the next vector's
  beats out of the port, and a vector already accepted completes with its matrix. In release 2.0
  the skid buffer took the next vector's first two beats early, and such a write could change or
  hang that vector.
- A vector sent straight after another now ends up to 13 cycles later than one beat a cycle gives
  (11 in release 2.0); every matrix still outlasts its vector.
- A matrix that follows another takes one weight beat a cycle, 32,832 cycles for 1024 x 1024; in
  release 2.0 each such matrix took two cycles more.
- ``STATUS`` shows ``VALID`` and ``CONFIGURED`` within 19 ``pclk`` periods and 22 ``clk`` cycles of
  the later release of ``presetn`` or both resets, one ``pclk`` period later than in release 2.0,
  because the APB registers leave reset a cycle after ``apb_pready`` may rise.

For the top-level owner:

- No beat transfers on ``a_*``, ``w_*`` or ``r_*`` at the fourth ``clk`` edge after ``rst_n``
  falls or later, and no APB access completes at the fourth ``pclk`` edge after ``presetn`` falls
  or later (section Resets).
- The LEF of each grade is byte for byte release 1.0's. The timing models and SDC are new
  (``views/`` and ``views/1200/``), since the layouts are: time your top level with release 2.1's
  models and balance the engine's clock pins on them. Compared with release 2.0's models table by
  table at the smallest slew and load (``scripts/compare_models.py``), the ``clk`` arcs at SS move
  by up to 73 ps in setup, 62 ps in hold (both ``a_tdata[56]``) and 34 ps in clock-to-output at
  1.1 GHz, and by up to 79, 74 (both ``scan_in[5]``) and 76 ps at 1200; the ``pclk`` arcs move by up
  to 282 ps at 1.1 GHz (setup of ``apb_paddr[3]``) and 217 ps at 1200. Hold at the ports rises by up
  to 62 ps at 1.1 GHz and 74 ps at 1200 at SS, and 21 and 36 ps at FF.
- The models' ``minimum_period`` of ``clk`` at SS is 903.5 ps at 1.1 GHz and 827.6 ps at 1200,
  below each grade's period.
- Clock latency: the mean ``clk`` arrival at the port registers at SS is 256.5 ps at 1.1 GHz and
  287.9 ps at 1200 (254.3 and 257.6 ps in release 2.0), so the two grades now arrive 31 ps apart.
  The clock-pin slew at TT is 43.5 and 44.9 ps, within 60 ps.
- Hold inside the block at FF is +8.1 ps at 1.1 GHz, 0.3 ps less than release 2.0's, and +9.5 ps
  at 1200, 1.4 ps more. At 1.1 GHz keep 0.3 ps more hold margin at the engine's ports than for
  release 2.0.
- The scan chains were stitched again: 691 to 693 flops on ``clk`` and 229 on ``pclk`` (10,605 in
  all, 43 more than release 2.0's for the vector framing and the wider descriptor), so the longest
  load is 693 shifts. Which chains come out inverted differs between the grades; section Scan
  gives each chain.
- Power at full load is 44.6 mW at 1.1 GHz and 48.1 mW at 1200 (44.7 and 47.9 mW in release 2.0),
  so one engine draws about 64 and 69 mA at 0.70 V, and 128 engines about 8.2 and 8.8 A. The static
  drop of the block is 1.02% and 1.09% on VDD, as before. Idle power of the standard cells rises
  to 0.88 and 1.09 mW (0.85 and 0.92 mW), within each grade's limit.
- Port budgets, the power grid and the SRAM views are those of release 2.0.

========================================= ======================= =======================
figure                                    1.1 GHz: 2.0, 2.1       1200: 2.0, 2.1
========================================= ======================= =======================
worst setup inside the block, SS          +6.8, +5.5 ps           +5.6, +5.5 ps
worst hold inside the block, FF           +8.4, +8.1 ps           +8.1, +9.5 ps
``clk`` port registers from the mean, SS  8.4, 8.5 ps             10.0, 6.1 ps
power at full load, TT                    44.7, 44.6 mW           47.9, 48.1 mW
standard cells at full load, TT           20.3, 20.2 mW           22.1, 22.3 mW
static drop of the block, VDD             1.02%, 1.02%            1.09%, 1.09%
idle power, standard cells, TT            0.85, 0.88 mW           0.92, 1.09 mW
idle against full load                    4.2%, 4.4%              4.2%, 4.9%
========================================= ======================= =======================

Release 2.0: revision 2
-----------------------

Release 2.0 is revision 2 of both grades, laid out again from its own RTL: release 1.2's
function, the open-matrix count mended, and 26 leaf clock gates that bring the standard cells'
power at full load about a quarter below release 1.2's. Results, throughput (32,832 cycles) and
first-beat latency (15 cycles) are those of release 1.2. The figures come from run 21 (*21
Release 2.0: whole runs from a clean checkout*), the whole sign-off of ``nqg-eco`` and
``nqg_1200-eco`` and their own checks.

For the runtime nothing changes: registers, flags and their rules are release 1.2's.

For the top-level owner:

- The LEF of each grade is byte for byte release 1.0's: same outline, pins, pin order,
  blockages and supply straps.
- The timing models are new (``views/`` and ``views/1200/``) and have the same 1,808 arcs. The
  clock tree is new and, at 1.1 GHz, about 80 ps shorter at SS, so the arcs move far more than
  in release 1.2. Compared entry by entry at the smallest load and slew at SS, the ``clk`` arcs
  at 1.1 GHz move by up to 111 ps in setup (``scan_en``), 112 ps in hold (``a_tdata[35]``) and
  106 ps in clock-to-output (``w_tready``, earlier), and at 1200 by up to 80, 78 and 57 ps; the
  ``pclk`` arcs move by up to 167 ps at 1.1 GHz and 150 ps at 1200. Time your top level with
  release 2.0's models and balance the engine's clock pins on them.
- The models now carry the delay of the full adder's carry-to-sum arc, which the model writer
  leaves out (run 22, *22 Mutant benches, models and the blocks' whole runs*). Only ``a_tvalid``'s
  tables moved: at grade 1200 its setup at SS by +7.65 ps (rise) and +8.91 ps (fall) and at FF by
  +0.30 and +5.71 ps; at 1.1 GHz its hold by up to +1.27 ps. The model check now finds every
  sampled arc within 0.1 ps optimistic of flat timing at both grades and corners. The models of run
  23 below keep this shift.
- The models were written a third time in run 23 (*23 Hand-off parasitics from sign-off's
  extraction*), from the parasitics that sign-off extracts, where run 22's came from the router's
  own extraction of the same layout. Take the models committed with run 23. Compared table by table
  at the smallest slew and load (``scripts/compare_models.py``), the port arcs move by at most 15.5
  ps: setup at SS falls by up to 9.7 ps on ``clk`` (``scan_en``) and 15.5 ps on ``pclk``
  (``apb_paddr[5]`` at 1200), hold rises by up to 8.6 ps at SS (``w_tvalid`` at 1.1 GHz) and 4.8 ps
  at FF, and clock-to-output delays and transitions move by at most 8.2 ps. So the ports ask up to
  8.6 ps more hold of the top level than run 22's models said; the flat figures inside the block
  are sign-off's and did not change.
- The models' ``minimum_period`` of ``clk`` at SS is now 902.5 ps at 1.1 GHz and 827.7 ps at 1200,
  below each grade's period; run 22's models gave 920.4 and 842.4 ps, above it, because the
  router's extraction made the worst internal path 15 to 18 ps slower than sign-off's. The
  attribute is the worst register-to-register path with the block's uncertainty, so it tracks
  sign-off's setup slack within 0.3 ps.
- Clock latency: the mean ``clk`` arrival at SS moves from 334.4 to 254.3 ps at 1.1 GHz and from
  235.5 to 257.6 ps at 1200. Both grades' trees are now built from SLVT buffers, so the two
  grades arrive within 4 ps of each other. The clock-pin slew at TT is 42.6 and 44.0 ps, within
  60 ps.
- Hold inside the block at FF is +8.4 ps at 1.1 GHz, more than release 1.2's +7.9 ps, and +8.1
  ps at 1200, 0.6 ps less than release 1.2's +8.7 ps. At grade 1200 keep 0.6 ps more hold margin
  at the engine's ports than for release 1.2.
- The scan chains were stitched again: 688, 689, 690, 689, 689, 691 and nine of 689 flops on
  ``clk`` (chains 0 to 14) and 225 on ``pclk`` at both grades. The longest load is 691 shifts,
  one more than before. Every chain but 0 and 2 has an odd length, so its ``scan_out`` comes out
  inverted.
- Power at full load falls from 51.4 to 44.7 mW at 1.1 GHz and from 55.2 to 47.9 mW at 1200,
  so one engine draws about 64 and 68 mA at 0.70 V, and 128 engines about 8.2 and 8.8 A (9.4 and
  10.1 A before). The static drop of the block is 1.02% and 1.09% on VDD, as before, so the share
  left to the top level is unchanged. Idle power is in the table below.
- Port budgets, the power grid and the SRAM views are those of the released grades.

========================================= ======================= =======================
figure                                    1.1 GHz: 1.2, 2.0       1200: 1.2, 2.0
========================================= ======================= =======================
worst setup inside the block, SS          +7.2, +6.8 ps           +4.8, +5.6 ps
worst hold inside the block, FF           +7.9, +8.4 ps           +8.7, +8.1 ps
``clk`` port registers from the mean, SS  8.4, 8.4 ps             8.1, 10.0 ps
power at full load, TT                    51.4, 44.7 mW           55.2, 47.9 mW
standard cells at full load, TT           26.9, 20.3 mW           29.4, 22.1 mW
static drop of the block, VDD             1.03%, 1.02%            1.09%, 1.09%
idle power, standard cells, TT            1.06, 0.85 mW           1.16, 0.92 mW
idle against full load                    3.9%, 4.2%              4.0%, 4.2%
========================================= ======================= =======================

Release 1.2: non-finite flags
-----------------------------

Release 1.2 adds two sticky flags to ``ERROR``, ``X_NONFINITE`` (bit 4) and ``R_NONFINITE`` (bit
5), which tell the runtime that a matrix's vector or its results went non-finite (*Interface of
the nqg engine*, section Non-finite flags). It was made as a functional ECO on each grade's
released database after leakage recovery: the cells of the new and changed registers' cones
were added, the gates that the change left without loads were swept, and every other cell kept
its place. Results, throughput (32,832 cycles) and first-beat latency (15 cycles) are those of
releases 1.0 and 1.1. The figures come from run 17 (*17 Release 1.2: the grafted functional ECOs
from a clean checkout*), the whole sign-off of ``nqg-nonfinite`` and ``nqg_1200-nonfinite``.

For the runtime, bits 5:4 of ``ERROR`` now rise, and software for releases 1.0 and 1.1 that
takes any nonzero ``ERROR`` as a framing error must mask them. Read ``ERROR`` before ``COUNTS``
and clear the flags only where no other matrix can finish before the clear arrives, as the
interface describes.

For the top-level owner:

- The LEF of each grade is byte for byte release 1.0's, so the block drops into the same place
  with the same pins, pin order, blockages and supply straps.
- The timing models are new (``views/nonfinite/`` and ``views/1200/nonfinite/``) and have the
  same arcs as before. Compared entry by entry at the smallest load and slew, an arc moves by at
  most 15.1 ps at SS and 5.9 ps at FF at 1.1 GHz (the setup of ``apb_paddr[3]``; clock-to-output
  arcs by at most 5.1 ps, ``apb_prdata[5]``), and by at most 12.1 and 5.4 ps at 1200 (the setup of
  ``apb_pwdata[5]``; clock-to-output by at most 5.4 ps). Time your top level with the release 1.2
  models.
- Clock latency: the mean ``clk`` arrival at SS moves from 333.5 to 334.4 ps at 1.1 GHz and from
  235.4 to 235.5 ps at 1200, and the largest underated latency (own check) from 350.4 to 350.9 ps
  and stays at 253.7 ps. Each new flop is grafted onto a clock leaf whose released wire is kept,
  and the largest change at a released sink is +2.7 ps at SS and +1.5 ps at FF on ``clk`` and
  +0.9 ps on ``pclk``, on the ungated leaves that the new ungated flops joined; that is more than
  the project's own limit of 2 ps (an open item). The clock-pin slew at TT is 41.0 ps at 1.1 GHz
  (as released) and 43.4 ps at 1200 (42.1 ps released), within 60 ps. The models carry the new
  latencies, so balance the engine's clock pins on them.
- The scan chains gain the 22 new flops in pairs, so every chain keeps its inversion and the
  longest chain stays at 690 flops. The new lengths are below.
- Port budgets, the power grid and the SRAM views are those of the released grades.

============ ======================================= =======================================
chain        1.1 GHz: released, release 1.2          grade 1200: released, release 1.2
============ ======================================= =======================================
0            687, 687                                687, 689
1            688, 690                                689, 689
2            687, 689                                687, 689
3            688, 690                                688, 690
4            688, 690                                687, 689
5            690, 690                                690, 690
6            687, 689                                687, 689
7            688, 690                                688, 690
8            687, 689                                687, 689
9            688, 690                                688, 690
10 to 14     687, 688, 687, 688, 688 (unchanged)     687, 688, 687, 688, 688 (unchanged)
15 (pclk)    219, 225                                219, 225
============ ======================================= =======================================

========================================= ======================= =======================
figure                                    1.1 GHz: released, 1.2  1200: released, 1.2
========================================= ======================= =======================
worst setup inside the block, SS          +9.4, +7.2 ps           +5.9, +4.8 ps
worst hold inside the block, FF           +7.9, +7.9 ps           +8.4, +8.7 ps
``clk`` port registers from the mean, SS  8.3, 8.4 ps             8.2, 8.1 ps
power at full load, TT                    51.4, 51.4 mW           55.4, 55.2 mW
static drop of the block, VDD             1.03%, 1.03%            1.09%, 1.09%
idle against full load                    3.9%, 3.9%              3.9%, 4.0%
========================================= ======================= =======================

The hold margin inside the block is no smaller than the released one at either grade, so nothing
more has to be added at the top for hold. The share of the IR-drop limit left to the top level is
the released one.

Outline and pins
----------------

=============================== ============================ ======
figure                          value                        run
=============================== ============================ ======
die (LEF ``SIZE``)              157.562 x 131.963 um         08
die area                        20,792 um2                   08
core                            153.468 x 127.710 um         08
core area                       19,599 um2                   08
standard cells, placed          56,340 cells, 8,614 um2      08
SRAMs                           five, 3,160 um2              08
utilization of the core         60.4%                        08
128 outlines                    2.66 mm2                     08
=============================== ============================ ======

The core stands about 2 um inside the outline on each side. Each signal pin is a shape of 0.024
by 0.084 um that touches the outline, with the following sides and layers. Positions are in the
block's coordinates, with the origin at its south-west corner.

========================== ====== ===== ====== ===================== ===============
ports                      edge   layer pins   span along the edge   pin spacing
========================== ====== ===== ====== ===================== ===============
``w_*``                    north  M5    259    x 2.36 to 155.24 um   0.58 to 0.62 um
``a_*``                    south  M5    67     x 2.22 to 27.04 um    0.34 to 0.38 um
``r_*``                    south  M5    67     x 130.52 to 155.34 um 0.34 to 0.38 um
APB, clocks, resets, scan  west   M4    118    y 2.70 to 129.32 um   1.06 to 1.10 um
``VDD``, ``VSS``           core   M9    2      29 straps             5.4 um
========================== ====== ===== ====== ===================== ===============

The weight pins follow the lanes from west to east, each lane's bytes side by side, with
``w_tvalid``, ``w_tlast`` and ``w_tready`` at mid-bus (x 78.2 to 79.4 um). On the west edge
``rst_n`` (y 2.70 um) and ``clk`` (y 3.80 um) are at the south end, ``pclk`` (y 123.90 um) and
``presetn`` (y 127.16 um) near the north end. The pins of scan chain i sit level with the band of
flops that the chain stitches.

The block's M4 and M5 tracks start 0.012 um from its origin at a pitch of 0.048 um, and each
signal pin lies on one of them. If your tracks follow the same rule, an instance origin on a
multiple of 0.048 um in x and y keeps the pins on your tracks.

Orientation
~~~~~~~~~~~

The block has been laid out, timed and checked in R0 (N) only, and its LEF carries no ``SYMMETRY``
statement. You must not turn it by 90 degrees, because its north and south pins (M5) and its
supply straps (M9) are on vertical layers of the kit and its west pins on a horizontal one (M4).

A mirrored placement keeps each layer in its direction, and the timing models, netlist and SPEF
apply to it unchanged. It moves the pin edges as shown below. Because the outline is not a whole
number of track pitches, the mirrored pins fall off the 0.048 um grid of the last paragraph, and
you must offset the origin to bring them back. No mirrored placement has been through DRC or pin
access.

=========== =========== ============================ ============================
orientation weights     activations and results      APB, clocks, resets, scan
=========== =========== ============================ ============================
R0 (N)      north       south, activations at the    west
                        west end
MY (FN)     north       south, activations at the    east
                        east end
MX (FS)     south       north, activations at the    west
                        west end
R180 (S)    south       north, activations at the    east
                        east end
=========== =========== ============================ ============================

The floorplan of the specification (weights on the north edge, streams on the south) assumes R0.

Halo and abutment
~~~~~~~~~~~~~~~~~

The abstract has one obstruction over the whole outline on each layer from M1 to M9 and on the Vt
implant layers. Your router therefore takes no wire across the block on M1 to M9, and signals must
go around the 128 instances. The Pad layer above M9 is not obstructed.

The block itself needs no halo, since its cells and SRAMs lie in the core. Size the halo for the
router of the top level. The north and south edges carry pins at about 0.6 um and 0.35 um spacing,
and the west edge at about 1.1 um. The east edge carries no pins. Two engines can therefore stand
back to back on their east edges, one of them mirrored (MY). No such pair has been through DRC.

Power grid and IR drop
----------------------

The supply pins are vertical straps on M9 that run from y 2.151 to 129.879 um. Below them the
block has M8 straps of the same width and pitch, M7 straps under the M9 straps, M5 and M6 straps
at 5.4 um and the M1 and M2 rails.

=============== ======== ========= ======== ===================================
net             straps   width     pitch    strap centres
=============== ======== ========= ======== ===================================
``VDD``         14       1.6 um    10.8 um  x = 9.452 + 10.8 k um, k = 0 to 13
``VSS``         15       1.6 um    10.8 um  x = 4.052 + 10.8 k um, k = 0 to 14
=============== ======== ========= ======== ===================================

VDD and VSS straps alternate 5.4 um apart. The static IR analysis of sign-off takes ideal supplies
at five points along each strap, at y = 14.924, 40.469, 66.015, 91.561 and 117.106 um (25.5 um
apart, 70 points on VDD and 75 on VSS). A horizontal strap on the layer above M9 across each
engine at each of these heights, with vias onto each M9 strap that it crosses, feeds the block as
that analysis assumed. A sparser feed raises the block's drop. If your grid meets the straps
elsewhere, give its points to the power sources of the block's sign-off configuration and run the
drop again.

==================================== ============================= ======
figure                               value                         run
==================================== ============================= ======
supply                               0.70 V (TT)                   08
power in the analysis                51.4 mW, full load            08
worst static drop, VDD               1.03% (7.18 mV), estimate     08
worst static drop, VSS               0.86% (6.05 mV), estimate     08
place of the worst drop              scale SRAM, (33.99, 23.33) um 08
==================================== ============================= ======

The limit of the specification, a static drop of at most 3% per rail, holds for the sum of the
block's drop and the top level's, because the two add. The drop in the top level's grid, from its
supply to the feed points above, must therefore stay within what the block leaves at full load.

=========== ============== ============== ============================
rail        limit          block (run 08) left for the top level
=========== ============== ============== ============================
``VDD``     3% (21 mV)     1.03%          1.97% (13.8 mV), estimate
``VSS``     3% (21 mV)     0.86%          2.14% (14.9 mV), estimate
=========== ============== ============== ============================

At full load one engine draws about 74 mA at 0.70 V, and 128 engines about 9.4 A (run 08,
estimate). The gated clock of an idle engine restarts on the second edge after a beat at its ports
(see Clocks). Its current can then step from the idle to the full-load figure within a few cycles,
and many engines can wake together. Dynamic drop has been analysed at neither level.

Clocks
------

``clk`` (909 ps) and ``pclk`` (10 ns) are asynchronous to each other. Each has a tree in the
block, built and closed with the clock pin driven by ``BUFx2_ASAP7_75t_R``.

=========================================== ============== ======== ============== ======
figure                                      SS             TT       FF             run
=========================================== ============== ======== ============== ======
``clk`` mean arrival at the port registers  333.5 ps       237.2 ps 182.9 ps       08
``pclk`` mean arrival at the port registers 141.8 ps       100.6 ps 77.2 ps        08
``clk`` port registers, furthest from mean  8.3 ps         4.5 ps   6.0 ps         08
``clk`` skew (sign-off figure)              15.5 ps                                08
``clk`` transition at the pin, as closed    17 to 19 ps             8.5 to 9.4 ps  08
=========================================== ============== ======== ============== ======

The timing models carry the insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on ``clk`` and ``pclk``. For a sharp input edge they give 302 to 336 ps on ``clk`` at SS and
161 to 186 ps at FF, and 128 to 138 ps and 70 to 76 ps on ``pclk``. The arcs grow with the input
transition (on ``clk`` at SS, the largest rises from 336 ps at 0 ps to 395 ps at 319 ps). A slow
edge at the pin therefore costs insertion and hold margin.

The project's check of the core and clocks times the release database at SS with sign-off's
parasitics and with the clock pins driven by ``BUFx2_ASAP7_75t_R``. Without derates, the late
``clk`` latency over all register and SRAM clock pins runs from 330.9 to 350.3 ps, and the
``pclk`` latency from 143.3 to 146.7 ps. With the constraints' derates its arrivals agree with
sign-off's to within 0.05 ps at all 10,535 register clock pins that sign-off lists, and the check
adds that difference to its figures. It gives 350.4 ps of insertion and 19.4 ps of skew on
``clk``, against limits of 363.6 ps and 90.9 ps (``make core-clocks`` on the database of run 08,
with the parasitics of a sign-off timing run on it). Sign-off's mean arrival of 333.5 ps is taken
midway between the early and the late arrival, each with its derate, and is therefore smaller than
the largest late latency. Allow for 350.4 ps where you need the block's largest insertion.

Your tree must balance the engine's clock pin against the registers of the top level that talk to
it, allowing for the block's insertion at each corner. That insertion shrinks from 333.5 ps at SS
to 182.9 ps at FF. A branch balanced at one corner is then off at the other by the difference in
how your buffers scale. Whatever is left comes out of the port budgets, and you must check it at
SS and FF. Give the model arcs to your clock-tree tool as the insertion delay of the ``clk`` and
``pclk`` pins, and propagate the clocks as *Hand-off views* describes. Drive each clock pin with
an edge no slower than the one the block was closed with.

Root clock gate
~~~~~~~~~~~~~~~

``clk`` reaches the root clock gate (``u_root_gate``) behind two buffers, about 0.12 ns into the
tree at SS and 0.06 ns at FF (run 08 timing reports), and the gate drives the whole datapath. The
stream skid buffers, the reset synchronizer, the core halves of the crossings, the core copy of
the configuration and the gate's enable register stay on the ungated branch, and from release 2.1
the bank that takes a vector's descriptor when its first beat is accepted, behind a leaf gate of
its own.

The gate closes by itself (*Specification of the nqg engine*, section Clocks and resets). It
passes one more edge after the last cycle in which a busy condition holds. With the streams empty
and no APB write in flight, the gated clock stops within 18 ``pclk`` periods and 22 ``clk`` cycles
of the last beat on any stream port or the last APB write (see *APB crossing* for the counts at
each grade), and ``STATUS.BUSY`` then reads 0. A beat at an idle port reaches the gated logic on
the second edge after it is accepted. ``scan_en`` holds all clock gates open.

Keep ``clk`` running to an idle engine, since the idle figure of the specification assumes it and
the gate already stops the datapath. A register write reaches the core only while ``clk`` runs.

Port budgets
------------

The stream and APB budgets are the specification's targets, and the scan budgets were set for the
layout. The constraints of the two modes hold them all. Each budget counts from the mean arrival
of the block's clock at its port registers, that is from the edge at the clock pin plus the
block's insertion delay. An input budget is the time after that edge by which your signal must be
stable at the pin. An output budget is the time that the block leaves to you after the pin, for
your wire, logic and setup. The minimum delays are 0. An input must therefore not change before
that edge, and your capture of an output must need no hold beyond it.

=========================== ========================================= ====== ========= =========
interface                   ports                                     clock  input     output
=========================== ========================================= ====== ========= =========
weight stream               ``w_tdata``, ``w_tvalid``, ``w_tlast``;   clk    364 ps    364 ps
                            ``w_tready``
activation stream           ``a_tdata``, ``a_tvalid``, ``a_tlast``;   clk    500 ps    500 ps
                            ``a_tready``
result stream               ``r_tready``; ``r_tdata``, ``r_tvalid``,  clk    455 ps    455 ps
                            ``r_tlast``
APB                         ``apb_*``                                 pclk   4.5 ns    4.5 ns
scan chains 0 to 14, func   ``scan_in``, ``scan_out`` [0] to [14]     clk    454 ps    454 ps
scan chain 15, func         ``scan_in[15]``, ``scan_out[15]``         pclk   5 ns      5 ns
scan chains, shift          all ``scan_in``, ``scan_out``             chain  4 ns      4 ns
=========================== ========================================= ====== ========= =========

The block was closed with ``BUFx2_ASAP7_75t_R`` driving each input and a load of 4 fF on each
output. The clock uncertainty (27 ps setup, 8 ps hold) and the 5% derate apply on your side of the
pin as well, and the uncertainty is not in the models. ``rst_n`` and ``presetn`` have no budget.
Only the wire from each pin to its synchronizer is bounded, to 909 ps, with no hold check.

========================================= ============================================ ======
figure at the ports, SS                   value                                        run
========================================= ============================================ ======
worst input path                          +9.7 ps, ``r_tready`` into the count of      08
                                          finished matrices (+20.5 ps in run 07)      
worst output path                         +176.3 ps, ``a_tready``                      08
========================================= ============================================ ======

The ``r_tready`` path is within 0.3 ps of the worst setup path of the whole block (+9.4 ps, inside
the accumulator). Its 455 ps budget leaves no room for a late arrival.

Hold inside the block
~~~~~~~~~~~~~~~~~~~~~

================================== ====================== ======
figure                             value                  run
================================== ====================== ======
worst hold, func and shift, FF     +7.9 ps                08
worst hold, func and shift, TT     +13.5 ps               08
worst hold, func and shift, SS     +18.4 ps               08
================================== ====================== ======

The worst ``clk`` hold paths at FF are scan connections, from a flop's ``QN`` to the ``SI`` of the
next flop in its chain. The worst ``pclk`` paths end on APB registers, at 10 to 12 ps. Flat timing
at a top level usually reads hold inside a hard block a few ps worse than the block's sign-off,
because the clock driver, derates and pessimism removal differ. The worst path above takes 12 ps
of credit from clock reconvergence pessimism removal, for example, and reads negative without it.

You must time hold inside each instance flat at FF (netlist and SPEF, with removal of clock
reconvergence pessimism), with the top level's clock driver at the pin. Inside the block, hold was
closed with 8 ps of uncertainty. Each ps that your flat timing adds to paths inside the block
comes out of the 7.9 ps. A hold path inside the block that fails at the top level must be mended
in the block by an ECO, not in the top level. The core has room for hold buffers (60.4% used
against a limit of 70%, run 08).

Resets
------

Both resets are asynchronous at the pins. Each enters a two-flop synchronizer, and the registers
behind it reset synchronously. You can therefore assert and release them at any time, but each
must stay low for its minimum length with both clocks running.

============ ========================================= ==================================
reset        minimum length                            clears
============ ========================================= ==================================
``rst_n``    64 ``clk`` cycles and 4 ``pclk`` cycles   the core
``presetn``  4 ``pclk`` cycles and 64 ``clk`` cycles   the APB registers
============ ========================================= ==================================

From the third rising edge of ``clk`` after ``rst_n`` falls, ``a_tready``, ``w_tready`` and
``r_tvalid`` are low, so no beat transfers at the fourth edge or later, and beats that transfer
before it are lost. After the reset, the core keeps ``a_tready`` and ``w_tready`` low until a
configuration word has arrived from the APB side. From the third rising edge of ``pclk`` after
``presetn`` falls, ``apb_pready`` is low, and a write that completes before it is undone by the
reset. What a reset of one domain alone does is given in
*Interface of the nqg engine*, section Resets.

APB crossing
------------

``pclk`` runs at 100 MHz, asynchronous to ``clk``. The configuration crosses to the core as one
word by a four-phase request and acknowledge handshake with held data, and the status word crosses
back the same way. One transfer takes at most 6 ``pclk`` periods and 6 ``clk`` cycles. The APB
slave inserts no wait state, and a write therefore completes on APB before it reaches the core. A
vector takes the settings that have reached the core by its first beat (*Interface of the nqg
engine*, section Register writes and vectors).

With ``pclk`` at 100 MHz these times come to the following counts, which grow at the faster grade.

================================================== ================ ================
``clk`` cycles                                     1.1 GHz block    1.2 GHz grade
                                                   (``clk`` 909 ps) (``clk`` 833 ps)
================================================== ================ ================
one transfer                                       72               78
gated clock stops after the last beat or APB write 220              238
================================================== ================ ================

Probe runs of the testbench at 909 ps and 833 ps, recorded in *12 Cycle counts from pclk time at 909 ps and 833 ps*, saw
transfers of at most 68 and 75 cycles and the gated clock stop at most 168 and 195 cycles after
the last beat or write.

At the top level, treat ``clk`` and ``pclk`` as asynchronous. Inside the block, the paths between
them are bounded to 909 ps with no hold check. These bounds are in the block's constraints and
must be applied to each instance when you time it flat, because the timing models leave out path
exceptions that end with ``-to``.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 shift on
``clk`` and chain 15 on ``pclk``. ``scan_en`` selects the scan path of the flops and holds all
clock gates open. In functional use it must be 0.

========= ======== ================================= =================================
grade     clock    chains and flops                  ``scan_out``
========= ======== ================================= =================================
1.1 GHz   clk      1, 6, 7, 9, 11, 13, 14: 692       as shifted in
1.1 GHz   clk      0, 2, 4, 8, 10, 12: 691;          inverted
                   3, 5: 693
1.1 GHz   pclk     15: 229                           inverted
1200      clk      1 to 4, 7, 9, 11, 13, 14: 692     as shifted in
1200      clk      0, 6, 8, 10, 12: 691; 5: 693      inverted
1200      pclk     15: 229                           inverted
========= ======== ================================= =================================

The chains hold 10,605 flops at each grade (release 2.1, run 24, ``scan_chains.txt`` of the final
layout). The scan flops have only ``QN``, and a chain of odd length therefore comes out inverted.

Shift runs with both ``clk`` and ``pclk`` at 10 ns (100 MHz) from the tester, and ``scan_en`` held
high. The longest chain needs 693 cycles a load, 6.9 us. Each clock gate opens on a falling edge
of its input clock. A flop behind two gates therefore first moves on the second rising edge after
``scan_en`` rises. The project's scan check shifts four cycles before its pattern, with both
resets asserted and the functional inputs still, and found all 16 chains intact at their recorded
lengths (run 08).

In shift the scan ports have 4 ns in and 4 ns out of the 10 ns period. All shift paths met at the
three corners in run 08 (worst setup +654.9 ps at SS, worst hold +7.9 ps at FF). The constraints
have no capture mode. ``scan_en`` had no external delay and the whole ``clk`` period for its tree
in the layout. Switch it with the clocks slow or stopped. Its arcs are in the timing models.

Power
-----

The power check of sign-off runs the testbench's workload at TT in the functional mode. Full load
is the 1024 x 1024 matrix at full rate (1,139 to 30,983 ns), and idle is 400 cycles with the
clocks running and the streams empty (774 to 1,137 ns). The activity comes from a run without cell
delays and leaves out glitch power. The SRAM figures rest on the stated 2 mW per 256x64 and 1 mW
for the 256x32 and on typical-only views. They are estimates, as are the totals.

======================================= =========== =========== ======
figure                                  one engine  128 engines run
======================================= =========== =========== ======
full load, total (estimate)             51.4 mW     6.58 W      08
full load, SRAMs (estimate)             24.5 mW     3.13 W      08
full load, standard cells               26.9 mW     3.44 W      08
idle, total (estimate)                  10.7 mW     1.37 W      08
idle, SRAMs (estimate)                  9.6 mW      1.23 W      08
idle, standard cells                    1.05 mW     0.134 W     08
======================================= =========== =========== ======

Leakage at TT is 0.670 mW a block, of which 0.645 mW is what the SRAM views state and 0.025 mW
the standard cells (run 08; 0.041 mW before the recovery, run 07). At SS the standard cells leak
0.218 mW. Idle standard-cell power is 3.9% of full load, against the limit of 15%. The totals for 128
engines assume that all of them are in the same state.

SRAM views
----------

The five SRAMs are the kit's ``fakeram_256x64`` and ``fakeram7_256x32``. Their limits carry into
the figures that touch them.

- Their timing views are typical only and serve all corners. Paths into and out of the SRAMs are
  therefore estimates, and the constraints give those cells 10% derate instead of 5%.
- Their power is the stated figure, which makes the power and the IR drop estimates.
- Their layout is an empty stub. In ``nqg.gds`` the SRAM cells have no shapes, sign-off took them
  as black boxes with their LEF pins, and DRC and LVS inside them have not been checked.

When real SRAMs replace them, the timing, power, drop, DRC and LVS of the block must be run again.

What you must still check
-------------------------

- Flat timing of each instance with ``nqg.v`` and ``nqg.spef``, at SS and FF, in the functional
  and shift modes, with the block's exceptions applied. The project's model check compared 31 ports of each model
  with flat timing of the block alone (data streams within 1 ps, APB arcs up to 16.4 ps
  pessimistic, *Hand-off views*), which is no substitute for flat timing at the top.
- The port budgets against your clock arrival at each engine, at SS and FF.
- Hold at the top level, inside the block and at its ports, at FF.
- The transition at each ``clk`` and ``pclk`` pin against the one the block was closed with.
- Static IR drop of the combined grid with all engines at full load, with the block's drop and
  yours within 3% per rail, and dynamic drop when many engines wake at once. Electromigration was
  reported in the block's analysis but not judged.
- DRC of the merged GDS over the whole of each instance. Sign-off ran the deck on 45 of the
  block's 224 windows, and did not judge 30,853 markers in 13 rules that stock blocks also break
  (run 08). Mirrored or abutting engines and the edges next to your cells have not been checked.
- LVS of the top level with the block. The kit has no LVS deck. The block's LVS traced its metal
  and vias to the cells' pins and extracted no device (run 08).
- Pin access of your router to the abstract, which has not been tried.
- Antennas, since the kit has no antenna rules and none were checked.
