Release 1.0
===========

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
----

============================== ============= =========================================
run                            commit        verdict
============================== ============= =========================================
07, block (``nqg``)            f614394       SIGNOFF OPEN, 28 passed, open: mutants
08, ECO (``nqg-eco``)          7707cbd       SIGNOFF OPEN, 29 passed, open: mutants
============================== ============= =========================================

Views
-----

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

The SRAMs in the GDS are empty stubs, and their timing views are typical only, so figures that
touch them are estimates (*Integration of the nqg engine*, section SRAM views).
