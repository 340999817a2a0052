05 Row-scale index and port buffers
===================================

The RTL of the block-sum bank changed so that the row-scale write wraps at ``ROWS`` (at 16 rows a
strip the header index is one bit, and the old sum addressed past the array). The flow was run
again from synthesis (49,968 cells) and signed off in full.

::

   PASS  rtl          7 of 7 items passed
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: r_tready
   OPEN  mutants      80 % (at least 85), 24 of 30 caught
   SIGNOFF FAIL nqg (not signed off): 26 passed; failed: electrical; open: mutants

Cause and fix
-------------

The rtl check now passes, so its pending row was removed. The new netlist placed differently, and
timing-driven global placement took the port buffer of ``r_tready`` out again, so the input met
the result egress logic directly. The flow now checks every data port after global placement and
the scan stitch, and puts a buffer back on each port that lost its own or never had one: the
scan inputs and outputs, which are joined after the flow's port buffers, ``scan_en`` and
``r_tready`` (34 buffers). The scan stitch no longer buffers the scan outputs itself.

Figures
-------

================== ============ ============ ============
figure             placement    global route sign-off
================== ============ ============ ============
setup WNS (SS)     -7.3 ps      +12.4 ps     +30.4 ps
setup TNS          -9.9 ps      0            0
hold WNS (FF)      -9.3 ps      +10.1 ps     +6.4 ps
overflow                        0
DRC markers                                  0
cell area (um2)    8,293        8,684        8,619
================== ============ ============ ============

The run with the port buffers reached these figures before sign-off:

================== ============ ============ ============ ============ ============
figure             placement    clock tree   global route final        check
================== ============ ============ ============ ============ ============
setup WNS (SS)     -35.0 ps     +5.2 ps      +13.7 ps     +17.2 ps     +20.5 ps
setup TNS          -64.8 ps     0            0            0            0
hold WNS (FF)      +1.9 ps      +10.0 ps     +10.2 ps     +8.1 ps      +7.9 ps
overflow                                     0
router violations                                         0            0
cell area (um2)    8,294        8,524        8,678        8,614        8,614
================== ============ ============ ============ ============ ============

Its worst placed path is the engine control's count of finished matrices, 3.9% of the period
short with ideal clocks, inside the 5% that placement may miss by, and met after the tree.

What is left
------------

The layout with the port buffers was checked again for slack, electrical rules, clocks,
placement, routing, the grid, LVS, equivalence and structure, and all nine passed (the last
column above). Clock slew at TT was 41 ps, clock skew 15 ps and the port registers' skew 8 ps.
DRC, power, drop, crossings and the simulations were last run on the layout before it, which
differs by 34 buffers. The mutant score is the testbench's.
