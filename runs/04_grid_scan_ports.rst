04 Grid vias and scan output buffers
====================================

Run 03 left DRC markers in the supply grid and 16 scan outputs without a port buffer. Both were
mended in the flow, and the whole flow and sign-off were run again from the floorplan.

Cause and fix
-------------

The grid fed the M8 straps from M5 by via stacks. Each stack drew M6 and M7 landing pads as tall
as the 1.6 um M8 strap, which broke the 640 nm limit on M6 (153 markers) and the enclosure of V7
by M7 (25 markers). The grid now has M7 straps of 0.544 um under the M9 straps, and joins M6 to
M7, M7 to M8 and M8 to M9 where they cross, with V6 and V7 cuts 78 nm apart and V8 cuts 114 nm
apart. No pad is then wider than the straps it joins.

The flow puts a buffer on every port before global placement, but the scan chains are stitched
after it, so each ``scan_out`` was driven straight by the QN of the chain's last flop. The stitch
now puts a buffer of its own (``scan_out_buffer_N``) between that flop and the port.

The two low APB address bits are ignored by the interface, so they are listed as unread inputs in
the sign-off configuration with that reason.

::

   PASS  structure    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   FAIL  rtl          fail registers: 256 of 10537 registers' next states differ from the RTL: u_gemv.u_bank.gain[0][0] ...
   OPEN  mutants      76.667 % (at least 85), 23 of 30 caught
   SIGNOFF FAIL nqg (not signed off): 26 passed; failed: rtl; open: mutants

Figures
-------

================== ========== ============ ============= ========== =========
figure             placement  clock tree   global route  final      sign-off
================== ========== ============ ============= ========== =========
setup WNS (SS)     +10.4 ps   +12.2 ps     +20.8 ps      +19.2 ps   +21.6 ps
setup TNS          0          0            0             0          0
hold WNS (FF)      -9.9 ps    +10.0 ps     +11.3 ps      +8.6 ps    +9.1 ps
overflow                                   0
router violations                                        0
DRC markers                                                         0
cell area (um2)    8,313      8,537        8,678         8,614      8,614
================== ========== ============ ============= ========== =========

=================== ========= =========
sign-off figure     run 03    run 04
=================== ========= =========
DRC markers         178       0
ports unbuffered    16        0
clock slew (TT)     37 ps     40 ps
clock skew          17 ps     15 ps
port register skew  10 ps     6 ps
static drop         0.82%     1.03%
power               51.8 mW   51.6 mW
=================== ========= =========

The final stage's own figures come from one extraction at a single corner; the sign-off column
extracts every corner afresh. The drop rose with the longer path through M7, and stays well under
the 3% limit. Of the cells, 77% are RVT and 4.9% SLVT.

What is left
------------

The rtl check still fails on the row-scale registers, whose RTL writes past the end of the array
at ``ROWS`` = 16. It stands in the pending list until the RTL indexes them by row alone. The mutant
score is the testbench's. The drop and power rest on the SRAMs' stated figures, and paths into the
SRAMs on their typical-only views, so both are estimates. The DRC deck ran on 45 of the 224
windows of the die.
