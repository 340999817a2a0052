01 Size: rows per strip
=======================

The plan asks for ``ROWS`` to be set after the first synthesis to the value, 16 or 32, whose
cell count comes nearest 50,000. Both were synthesized from the same RTL with every register
kept, with the slow-corner libraries of all three Vts.

====== ======= ========= ================================
ROWS   cells   registers standard-cell area (um2)
====== ======= ========= ================================
32     58,830  13,004    8,523 (11,683 with the SRAMs)
16     49,931  n/a       7,192 (10,352 with the SRAMs)
====== ======= ========= ================================

``ROWS`` = 16 is the nearer, and the package now sets it. The lanes (about 650 cells each)
and the block-sum bank account for most of the difference. The weight beat then carries two
columns of 16 rows, so lane i takes bytes i and i+16; the north pin order interleaves those
two bytes above each lane.

At ``ROWS`` = 32 the design was taken through placement on the planned floorplan (core
163.0 x 135.5 um, 53.2% at the start, 59% after placement). Setup WNS at SS was +7.2 ps with
ideal clocks, 5% derates and the uncertainties; the worst paths ran inside the norm unit's
FP32 adder (22 levels, one AND4 driving 33 loads). Hold at FF was -10 ps before any repair.
Global routing estimated one gcell edge over by one track. These figures are a baseline for
the ``ROWS`` = 16 layout, not a result.
