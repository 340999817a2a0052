Releases
========

Release 2.1
-----------

Release 2.1 repairs release 2.0 at both grades: a vector starts when the port accepts its first
beat and takes its descriptor there, a matrix that follows another keeps one weight beat a cycle,
the stream ports close from the third edge of ``rst_n`` and ``apb_pready`` from the third edge of
``presetn``, and the clock-gate simulation model holds its enable in a latch (*Interface of the nqg
engine*, sections Register writes and vectors and Resets). Ports, outline, pins and LEF are
release 1.0's. Both grades were laid out again from the repaired RTL in a clean checkout: ``make
final`` and a sign-off run of its parasitics, slack and power checks at commit 1460e6c, ``make eco
views`` at commit 370fb7c, and the four whole runs with ``--record`` at commit 9f02802, which added
only the generated frozen tables and the committed views (run 24, *24 Release 2.1: the RTL repairs
laid out again at both grades*). The final DEFs are 68625cc9... (block) and bea126f5... (ECO) at
1.1 GHz, and 88b79faa... and 47dd3354... at 1200. Neither ECO resized a cell, so each ECO database
is its block with Vt swaps alone.

Release 2.1 is signed off at commit 9f02802: the whole runs of ``nqg``, ``nqg_1200``,
``nqg-eco`` and ``nqg_1200-eco`` in that checkout ended in SIGNOFF PASS, and ``signoff/pending``
is empty. Their power goals pass (20.15 mW against 22.8 mW, 22.31 mW against 24.9 mW). The mutant
check passes there with the testbench's clock gate rules as an extra bench (26 of 30 and 1 more
equivalent, 15 of 20 in control logic), which a release does not count. ``signoff run --release``
on both ECO configurations, on the same build at commit d0bf0c3 (which added the run's record and
pictures), ended in SIGNOFF FAIL on the mutant score alone, 30 checks passed each: 22 of 30 caught
by the testbench alone, 2 more proved equivalent, against 26. Release 2.1 therefore passes every
release bar but the mutant score, as release 2.0 did.

Views
~~~~~

``make views`` (with ``GRADE=1200`` for the grade) builds every view from the ECO database into
``build/views/`` or ``build/views_1200/``. The LEF, both Liberty models and the SDC are committed in
``views/`` and ``views/1200/``, where they replace release 2.0's. Sizes and sums were read with
``stat -c %s`` and ``sha256sum`` in the build of run 24.

============== ============ ========== ================================================================ =========
file           grade             bytes SHA-256                                                          committed
============== ============ ========== ================================================================ =========
``nqg.gds``    1.1 GHz      71,993,352 e2295159fe882405a624861152fcce961cf0bde3906a7df7166a6280fb252f69 no
``nqg.gds``    1200         73,869,472 d2a2e1dc44e35b883e4b22f4163cd3a02cf79d7d96da71e7a76ae1d8d95eb157 no
``nqg.lef``    1.1 GHz          80,235 28e094b29e9f7aefdf5faec6df86845b6b661faf359fdd0dfd429e4c66b02c69 yes
``nqg.lef``    1200             80,235 28e094b29e9f7aefdf5faec6df86845b6b661faf359fdd0dfd429e4c66b02c69 yes
``nqg_ss.lib`` 1.1 GHz       1,407,940 5c97f510e3adc1e2c31bb36d262651e4f613a545b19b67fe02961a155319e5e5 yes
``nqg_ss.lib`` 1200          1,415,109 004ae78a4960db38a7b9fc9078d5281ab879bff8619b102dfa4b177a55a3b1cc yes
``nqg_ff.lib`` 1.1 GHz       1,394,530 0541844ac33ccbd862384992ad4b63ba3296feeb330bac98e160511e92636f4b yes
``nqg_ff.lib`` 1200          1,392,505 bb2282ef9d2b1524372e43f0329d578ca57daab6cffd2df53f56b034179716e9 yes
``nqg.v``      1.1 GHz       7,655,436 0b27a399a933f7cc62dbc93e41ea2f83dd016e829afb48e2ec8c432bc84bd526 no
``nqg.v``      1200          7,834,646 d4f0d6c331de7ed592772565cff7dd4efbd4a377276f28b0c32eed373a0de96a no
``nqg.spef``   1.1 GHz      86,978,232 8e9e7bbfbc70c1829a67c834ad961acd664c6d54bed0d712dcb05d2005dd3bc1 no
``nqg.spef``   1200         89,149,021 caf62a72f60fa40abbb992065c36ad74f598040485c65f77b6679b2e164368a9 no
``nqg.sdc``    1.1 GHz         270,986 dd80db70787654c35f43bd9c128366dc41a0c9a8e43281b4bcd9fe2458b5cfa7 yes
``nqg.sdc``    1200            264,393 5f274113ad35364754ac15058b5bc4a7fc095767fbaf4374e56b35005044939e yes
============== ============ ========== ================================================================ =========

Both LEFs are byte for byte release 1.0's. No ECO script or patch was left unused by the new
layouts: the leakage-recovery ECO runs on them as on release 2.0's.

Release 2.0
-----------

Release 2.0 is revision 2 of both grades: the same ports, outline, pins and LEF as release 1.0,
with release 1.2's non-finite flags in the RTL, the open-matrix count three bits wide, and 26 leaf
clock gates that bring the standard cells' power at full load from 26.9 to 20.3 mW at 1.1 GHz and
from 29.4 to 22.1 mW at 1200 (the specification's section Power). Both grades were built by ``make
final``, ``make signoff-block``, ``make eco views`` and ``make signoff-eco`` in a clean checkout
of commit f081105, moved to commit a99bb26 before the ECO's whole runs; that move added only the
ECO configurations' generated frozen tables and the committed views (run 21, *21 Release 2.0:
whole runs from a clean checkout*). The final DEFs are e8d04a14... (block) and 1adca7a5... (ECO)
at 1.1 GHz, and 5bf4dbaa... and 612b5b61... at 1200.

Release 2.0 is signed off at commit 4cad103: in run 22 (*22 Mutant benches, models and the
blocks' whole runs*) the same checkout, moved to that commit, ended the whole runs of
``nqg-eco`` and ``nqg_1200-eco``, and of the blocks ``nqg`` and ``nqg_1200``, in SIGNOFF PASS.
Their power goals pass (20.26 mW against 22.8 mW, 22.09 mW against 24.9 mW). The mutant check
passes there with the testbench's clock gate rules as an extra bench, which a release does not
count. ``signoff run --release`` on run 21's build (commit a99bb26) ended in SIGNOFF FAIL on both
ECO configurations, 30 checks passed and the mutant score failed (23 of 30 by the testbench
alone); the release runs at commit 4cad103 ended the same way (run 22). Release 2.0 therefore passes
every release bar but the mutant score, 23 of 30 by the testbench alone against 26.

Run 23 (*23 Hand-off parasitics from sign-off's extraction*) wrote the Liberty models again from
the parasitics that sign-off extracts, on the same layout, at commit 48cd784. In the same checkout,
the whole runs of ``nqg-eco`` and ``nqg_1200-eco`` at that commit ended in SIGNOFF PASS with the
figures of run 22, and the release runs at commit eabeb2a ended in SIGNOFF FAIL on the mutant score
alone, 30 checks passed each. The blocks' whole runs, repeated there at commit bd0856c, ended in
SIGNOFF PASS with the figures of run 22.

Views
~~~~~

``make views`` (with ``GRADE=1200`` for the grade) builds every view from the ECO database into
``build/views/`` or ``build/views_1200/``. Release 2.0's LEF, both Liberty models and the SDC were
committed in ``views/`` and ``views/1200/``, where they replaced release 1.2's, and each ECO
configuration held them equal to fresh builds. Sizes and sums were read with ``stat -c %s`` and ``sha256sum``
in the build of run 21, and those of the Liberty models and the SPEF again in run 23. Run 22 wrote
the models with the delay of the full adder's carry-to-sum arc that the model writer leaves out,
since run 21's were 8.8 ps optimistic at grade 1200 (*Hand-off views*, section Timing models).
Run 23 extracted the SPEF as sign-off does and wrote the models from it (*23 Hand-off parasitics
from sign-off's extraction*), since run 22's SPEF came from the router's own extraction and put
the models' ``minimum_period`` of ``clk`` above the period. Both earlier sets of models are
replaced; the layout, GDS, LEF, netlist and SDC did not change.

============== ============ ========== ================================================================ =========
file           grade             bytes SHA-256                                                          committed
============== ============ ========== ================================================================ =========
``nqg.gds``    1.1 GHz      71,985,546 a9652aa960bcb95004316241453b17dcc618864a01a8d37bc96fa8e7966f76fa no
``nqg.gds``    1200         73,505,956 3df964a2400a2460a60d3189008cfd02daa8ef49067e69883825d776469bce8b no
``nqg.lef``    1.1 GHz          80,235 28e094b29e9f7aefdf5faec6df86845b6b661faf359fdd0dfd429e4c66b02c69 yes
``nqg.lef``    1200             80,235 28e094b29e9f7aefdf5faec6df86845b6b661faf359fdd0dfd429e4c66b02c69 yes
``nqg_ss.lib`` 1.1 GHz       1,394,425 1fb0d36d41f832a1fadbb6d24c620a9928c541b4960007de161630e97b39c3db yes
``nqg_ss.lib`` 1200          1,412,205 532fd2473b0b26449c322d92a922a3fdd8976fdedd3367ea3a34af1e27cf8bbe yes
``nqg_ff.lib`` 1.1 GHz       1,395,495 e1528e942acd55fb782a9ab611c2cf2a8e01e5fc6ad1ed6ca030a5d0d9f506fe yes
``nqg_ff.lib`` 1200          1,416,924 5604cf15f0786cc889f649ecf0717a92c2ef5db1a2955434d732caa488941a85 yes
``nqg.v``      1.1 GHz       7,656,070 a93edb42b54571698a01cb68cb18333674026d9bceae675f5bc28b8b620c8c9b no
``nqg.v``      1200          7,795,219 0180931bb53795677a781d1b2422cfa90a8436a7075a6032fd3c5617fd84d460 no
``nqg.spef``   1.1 GHz      86,789,149 4908a89cf8c6d0335f0b6d218fd2e9dff9a3cd9a2c6fb6c927aae7fad626e20e no
``nqg.spef``   1200         87,983,653 647816aafaa783d60f6c1e8aaed879ee0e69366e173f60fc9e7fcb1cdefc6416 no
``nqg.sdc``    1.1 GHz         276,315 7e122d54a7143f4d01656c70b7c32c07ed03b7bdea45d860ab0c2e7bf41afee8 yes
``nqg.sdc``    1200            266,717 3962adba78d833f7a698e720e2ceb5a6c87c942b61ff414df07028c1c8903639 yes
============== ============ ========== ================================================================ =========

Both LEFs are byte for byte release 1.0's.

Rebuilding a release
--------------------

Each release is rebuilt from a checkout of its own commit, with ``build/`` a link to an empty
folder, and compared with its release record by the SHA-256 sums of its final DEFs and views. A
release's sign-off lock is that of its time, so its lock check is not repeated beside a later
lock. Whole sign-off runs are not needed for a rebuild: each ECO reads the parasitics and timing
tables that sign-off's slack check writes, which ``--only slack`` gives alone.

======= ========== ===========================================================================
release commit     commands (``GRADE=1200`` on each for grade 1200)
======= ========== ===========================================================================
1.0     f614394    ``make final``; ``signoff run signoff/nqg.toml --only slack --out
                   build/flow/signoff``; ``make eco views``
1.1     9c241fd    as release 1.0, with ``GRADE=1200`` and the grade's configuration
                   ``signoff/nqg_1200.toml`` and folders ``build/flow_1200``
1.2     805ff37    as release 1.0 or 1.1, then ``signoff run signoff/nqg-eco.toml --only slack
                   --out build/eco/signoff`` (``nqg_1200-eco``, ``build/eco_1200/signoff``),
                   ``make nonfinite`` and ``make views NONFINITE=1``
2.0     4cad103    ``make signoff``, which also runs every whole sign-off and own check
2.1     9f02802    ``make signoff``
======= ========== ===========================================================================

Release 1.2 was rebuilt so from commit 805ff37 after revision 2's closure runs (*20 Release 1.2
rebuilt from its commit*). Its blocks, Vt-recovered databases and functional ECOs gave the final
DEFs of releases 1.0, 1.1 and 1.2 at both grades, and every view had the sum that its release
record gives below.

Release 1.2
-----------

Release 1.2 adds the non-finite flags of ``ERROR`` (*Interface of the nqg engine*, section
Non-finite flags) to both grades, as a functional ECO on each grade's Vt-recovered database of
release 1.0 and 1.1. Everything else at the ports, and every result, stays as released. Both
grades were rebuilt from a clean checkout in run 15: the released parts by ``make signoff`` of
commit f08f352, which rebuilt the 1.1 GHz block and grade 1200 to the final DEFs of releases 1.0
and 1.1 (27b4a888... and 621d7469...), and their Vt-recovered databases, from which the ECO
starts, to 14c469f8... and 46de18cf.... Releases 1.0 and 1.1 therefore stand unchanged inside
release 1.2. The functional ECOs of release 1.2 are those of run 17: the same checkout, moved to
commit 805ff37, whose ECO stage grafts each new flop onto its clock leaf and keeps the leaf's
released wire (run 16), rebuilt both, their views, whole runs and own checks. Their final DEFs are
4174c062... at 1.1 GHz and f60da41d... at 1200. Run 15's first build of the ECO, which moved
released clock sinks by up to 7.8 ps, is replaced.

Release 1.2 is not signed off. Both functional-ECO configurations end their whole runs of run 17
in SIGNOFF OPEN, and the one open item is the mutant score, 24 of 30 caught in the general draw
over the patched RTL against 26, as for releases 1.0 and 1.1. One own check fails as well:
released clock sinks moved by up to 2.7 ps at SS and 1.5 ps at FF after the ECO, against the
check's 2 ps, after three attempts (*16 Release 1.2: three attempts at the released sinks' clock
latency*). ``signoff run signoff/nqg-nonfinite.toml --release`` and ``signoff run
signoff/nqg_1200-nonfinite.toml --release`` were run side by side on the build of run 17 with its
record, and both ended in SIGNOFF FAIL on the mutant bar alone, with 30 checks passed each: the
record (24 of 24), the committed views (4 of 4) and the frozen layout (7 of 7) among them.

Runs
~~~~

=================================== ============= ==================================================
run                                 commit        verdict
=================================== ============= ==================================================
15, 1.1 GHz block (``nqg``)         f08f352       SIGNOFF OPEN, 29 passed, open: mutants
15, 1.1 GHz Vt ECO (``nqg-eco``)    f08f352       SIGNOFF OPEN, 30 passed, open: mutants
15, grade 1200 (``nqg_1200``)       f08f352       SIGNOFF OPEN, 30 passed, open: mutants
15, grade 1200 Vt ECO               f08f352       SIGNOFF OPEN, 30 passed, open: mutants
(``nqg_1200-eco``)
17, 1.1 GHz functional ECO          805ff37       SIGNOFF OPEN, 29 passed, open: mutants
(``nqg-nonfinite``)
17, grade 1200 functional ECO       805ff37       SIGNOFF OPEN, 29 passed, open: mutants
(``nqg_1200-nonfinite``)
=================================== ============= ==================================================

Views
~~~~~

``make views NONFINITE=1`` (with ``GRADE=1200`` for the grade) builds every view from the
functional ECO's database into ``build/views_nonfinite/`` or ``build/views_nonfinite_1200/``.
The LEF, both Liberty models and the SDC are committed in ``views/nonfinite/`` and
``views/1200/nonfinite/``, beside the released views, which stay, and each configuration holds
them equal to fresh builds. Sizes and sums were read with ``stat -c %s`` and ``sha256sum`` in the
build of run 17.

============== ============ ========== ================================================================ =========
file           grade             bytes SHA-256                                                          committed
============== ============ ========== ================================================================ =========
``nqg.gds``    1.1 GHz      70,307,216 743222ae490f7608eb3a3621a3d0a46178b4be53b8058d93fcc2873ec70b38f1 no
``nqg.gds``    1200         70,562,508 abe4a7ad08bda5efab432fe606534a693de0fbdec553d8e3000550d77fd8e010 no
``nqg.lef``    1.1 GHz          80,235 28e094b29e9f7aefdf5faec6df86845b6b661faf359fdd0dfd429e4c66b02c69 yes
``nqg.lef``    1200             80,235 28e094b29e9f7aefdf5faec6df86845b6b661faf359fdd0dfd429e4c66b02c69 yes
``nqg_ss.lib`` 1.1 GHz       1,407,757 64a40f52d71903b4de4118f1150e84cc67afc436f0c2763cbbf5522f43e98c70 yes
``nqg_ss.lib`` 1200          1,368,307 6ca7f8c244631957317b47654ba4a0025c70d10e6162b1da2eb60f46f7afd3ed yes
``nqg_ff.lib`` 1.1 GHz       1,406,104 c7271fe81c59aa164c4420a10da4e4aede32b892b8bf7964e827b8f1f79281ed yes
``nqg_ff.lib`` 1200          1,377,347 37c657b530e43f82ffc477d1f64c974176bd25341521210f8c9a0df5163b4780 yes
``nqg.v``      1.1 GHz       7,510,846 73d2c45a771c8d748cdaecbf347ca4403b39a6a0c108469a816d384ff9ce56f6 no
``nqg.v``      1200          7,570,226 af0bd3521e8d237559501f567f038a8dd753c04b6280e602fd020eea32cf6148 no
``nqg.spef``   1.1 GHz      53,745,962 b233f657586de8131a2497c758603125c7bdacb6396ce300b339aa36b662a289 no
``nqg.spef``   1200         54,075,322 4e0d6b28828ce8801e787229a574809f2fe90627d8ed700cb93b860c3631b1a4 no
``nqg.sdc``    1.1 GHz         265,223 2bd7d1d3f365b451adeffd564471c1acfa7c181c14ea858773a37f2c2ce45d56 yes
``nqg.sdc``    1200            254,212 0ae8b80e30cb23690240f672cc12f1ae38523a9d4bbec4af95a2c12f78001c07 yes
============== ============ ========== ================================================================ =========

Both LEFs are byte for byte release 1.0's. The library and cell names are those of releases 1.0
and 1.1.

Release 1.1
-----------

Release 1.1 adds grade 1200 of the nqg engine, the same RTL, outline and pins at 1.2 GHz
(``clk`` 833 ps), after its own leakage recovery. Both grades were built by ``make signoff``
from a clean checkout of commit 9c241fd in run 13, each grade's chain beside the other's. The
1.1 GHz block of that run rebuilt to the same final DEF as release 1.0 (SHA-256 27b4a888...), and
its views have the same sums as release 1.0's, apart from the GDS (see below). Release 1.0
therefore stands unchanged inside release 1.1.

Release 1.1 is not signed off. All four whole runs of run 13 end in SIGNOFF OPEN, and the one
open item is the mutant score, 24 of 30 caught in the general draw against the bar of 26. The
release bars allow no open item. ``signoff run signoff/nqg_1200.toml --release`` and ``signoff
run signoff/nqg_1200-eco.toml --release`` were run on the build of run 13 with its record, side
by side, and both ended in SIGNOFF FAIL on that bar alone, with 30 checks passed each. The grade's
run passed its planted faults (2 of 2) and its record (24 of 24), the ECO's run its record (24 of
24), the committed views (4 of 4) and the frozen layout (25 of 25).

Runs
~~~~

=============================== ============= ==================================================
run                             commit        verdict
=============================== ============= ==================================================
13, 1.1 GHz block (``nqg``)     9c241fd       SIGNOFF OPEN, 29 passed, open: mutants
13, 1.1 GHz ECO (``nqg-eco``)   9c241fd       SIGNOFF OPEN, 30 passed, open: mutants
13, grade 1200 (``nqg_1200``)   9c241fd       SIGNOFF OPEN, 29 passed, open: mutants
13, grade 1200 ECO              9c241fd       SIGNOFF OPEN, 29 passed, open: mutants
(``nqg_1200-eco``)
=============================== ============= ==================================================

Views of grade 1200
~~~~~~~~~~~~~~~~~~~

``make views GRADE=1200`` builds every view in ``build/views_1200/`` from the grade's ECO
database. The LEF, both Liberty models and the SDC are also committed in ``views/1200/``, and the
ECO's sign-off holds them equal to fresh builds. The sizes and sums below were read with ``stat
-c %s`` and ``sha256sum`` in the build of run 13; the build of run 11 gave the same files, the GDS
included.

============== ======================== ========== ================================================================ =========
file           content                       bytes SHA-256                                                          committed
============== ======================== ========== ================================================================ =========
``nqg.gds``    layout, top cell ``nqg`` 70,059,572 0a1bc37855b870952c8d1c71ecc7daa948f6fce9f47fbfaeddeee801367b4ac5 no
``nqg.lef``    abstract                     80,235 28e094b29e9f7aefdf5faec6df86845b6b661faf359fdd0dfd429e4c66b02c69 yes
``nqg_ss.lib`` timing model at SS        1,368,144 096a4770f676dd07b0c924d934a23e9a164fcb63b3ecf9e32902626a92156fa5 yes
``nqg_ff.lib`` timing model at FF        1,377,036 c2075d294eabe56655ae8b5c97ec07e9c16f58d3fc24aae8371e146002853e93 yes
``nqg.v``      netlist                   7,508,763 a83d4feb86b7693e70d7acd0c72904eb49beb958700b6ea157147435f380503b no
``nqg.spef``   parasitics               53,643,004 c1d3b404ede87c33ff7071bd1ec3bcd6380c64f71e38a15ae7018909eafa2641 no
``nqg.sdc``    functional constraints      254,212 0ae8b80e30cb23690240f672cc12f1ae38523a9d4bbec4af95a2c12f78001c07 yes
============== ======================== ========== ================================================================ =========

The LEF is byte for byte release 1.0's. The library and cell names are those of release 1.0,
so that either grade's views drop into the same place.

Release 1.0
-----------

Release 1.0 of the nqg engine is the database after leakage recovery. It was built by ``make
signoff`` from a clean checkout of commit f614394, and the ECO's whole sign-off was made again at
commit 7707cbd (same RTL and flow) once the pending row covered that configuration. The figures
and their runs are in *08 Leakage recovery and its sign-off* and *07 Whole sign-off from a clean
checkout*.

The release is not signed off. Both whole runs end in SIGNOFF OPEN, and the one open item is the
mutant score of the testbench, 24 of 30 caught in the general draw against the bar of 26. The
release bars allow no open item. ``signoff run signoff/nqg-eco.toml --release`` was run on the
build of run 08 at commit 0929827 and ended in SIGNOFF FAIL on that bar alone: 30 checks passed,
among them the record (24 of 24 figures within their margins) and the committed views (4 of 4),
and the mutant score failed at 24 of 30. ``signoff run signoff/nqg.toml --release`` on the
block's build of run 07 ended the same way: 29 checks passed, among them the planted faults (2 of
2) and the record (24 of 24), and only the mutant score failed. Every other check passed in both
runs.

Runs
~~~~

============================== ============= =========================================
run                            commit        verdict
============================== ============= =========================================
07, block (``nqg``)            f614394       SIGNOFF OPEN, 28 passed, open: mutants
08, ECO (``nqg-eco``)          7707cbd       SIGNOFF OPEN, 29 passed, open: mutants
============================== ============= =========================================

Views
~~~~~

``make views`` builds every view in ``build/views/`` from the ECO database. The LEF, both
Liberty models and the SDC are also committed in ``views/``, and the ECO's sign-off holds them
equal to fresh builds. The GDS, netlist and SPEF are build results only. The sizes and sums below
were read with ``stat -c %s`` and ``sha256sum`` in the build of run 08.

============== ========================== ========== ================================================================ =========
file           content                         bytes SHA-256                                                          committed
============== ========================== ========== ================================================================ =========
``nqg.gds``    layout, top cell ``nqg``   69,816,866 0d3eea519c1fa47ee11bac3d6e197d18fce64ae01727bdd6ee18adf5e73c2d5a no
``nqg.lef``    abstract                       80,235 28e094b29e9f7aefdf5faec6df86845b6b661faf359fdd0dfd429e4c66b02c69 yes
``nqg_ss.lib`` timing model at SS          1,406,976 558b3e4089fcb89da1347281c21305a13c419dd886e6e49d55d3ccc48e7f6c60 yes
``nqg_ff.lib`` timing model at FF          1,405,455 c243671f2cfac969339c095289242b8460f5fbe8764685234fb55e110cc52cac yes
``nqg.v``      netlist                     7,441,919 6132ebc815b6e8ff31e13e40157d4879871e9f8ac894d515b42a3973d8aaa004 no
``nqg.spef``   parasitics                 53,318,095 b3971d390d25bc581b8ba47ef273159ee8794a93e7e1f77789470132a3499d3e no
``nqg.sdc``    functional constraints        265,223 2bd7d1d3f365b451adeffd564471c1acfa7c181c14ea858773a37f2c2ce45d56 yes
============== ========================== ========== ================================================================ =========

The GDS sum above holds for the build of run 08 alone. The GDS carries its build time in every
library and structure header, and a clean rebuild of release 1.0 gave the same LEF, Liberty,
netlist, SPEF and SDC sums but another GDS sum. From release 1.1 on, ``make views`` writes the
GDS with a fixed time (1 January 2000), and the release 1.0 database rebuilt in run 13 then gives
``nqg.gds`` of 69,816,866 bytes with SHA-256
53f2e6c7c7f08db1de0edce0a9e7b0f7a87d0642067287ad12aa4ea3d78b08e1, which repeats from build to
build.

The SRAMs in the GDS are empty stubs, and their timing views are typical only, so figures that
touch them are estimates (*Integration of the nqg engine*, section SRAM views).
