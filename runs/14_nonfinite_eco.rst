14 Non-finite flags: the functional ECO on both grades
======================================================

The non-finite flags of release 1.2 were made as a functional ECO on each grade's released
Vt-recovered database, with the parasitics of that database's whole sign-off. The final DEFs
that the ECO starts from have the SHA-256 sums

::

   14c469f81a7684ffba2804156df57b6045ff33d38834b790e0dce1ccebf1a7de  build/eco/results/6_final.def
   46de18cf6dc2597f6854fced76a12959148a0c99909b2903cbd37febdb891db4  build/eco_1200/results/6_final.def

``rtl/`` and ``tb/`` stayed as released. The patched RTL was synthesized with the release
settings at each grade's period, and one stage script (``make nonfinite``, ``GRADE=1200`` for
the grade) was developed on the working tree before commit fcbfe29 and then run unchanged on
both grades.

Finding the change
------------------

The stage compares the patched netlist with the released database by simulating both with the
same random values on every register output, port and SRAM output, and compares every
register's next state. The released synthesis against the released database gave no
difference at any of the 10,535 registers. Random values alone missed the status holding
register: its load compare covers 32 bits, and two new bits almost never decide it. A register
now also counts as changed when its cone reaches a new register. With that, 35 registers
changed at 1.1 GHz (34 at 1200, where synthesis had taken the status compare out of
``status_pending``): ``clock_on``, the status request, status word bits 29:0 and
``apb_prdata[5:4]``'s read registers. 22 registers are new: the error flags 5:4, status word
bits 31:30, the per-buffer bits, both per-matrix stores with their counts, and in the register
file the clear mask, the status copy and configuration word bits 75:74.

A first cut that took a net as equal on a weak random signature reused a wrong net. The
equivalence checker found it, register by register against the patched synthesis, and the
stage now fails unless that proof passes. Proving the released database against the patched
RTL, to confirm the list of changed registers, was not decided after 13 minutes and was
dropped; the two proofs of the final netlist stand in for it.

Testbench and units
-------------------

The patched testbench was written from the specification and the interface pages of release 1.2.
Its model predicts both flags for every matrix, every ``ERROR`` read in every run is checked
against it, and seven new runs cover the cases of the change (they are listed with the review
findings in *Design review*). Built with Verilator as sign-off builds the bench, on a shared
machine, the new runs took 0.04 to 0.28 s each and ``nonfinite_all``, which runs all seven, 0.73 s,
against the bench's 40 s. ``nonfinite_all`` also passed with seeds 2 to 8 at 909 and 833 ps. The
design descriptions of release 1.2 keep every released run, with ``reset_sweep +step=1`` (every
offset) in place of its two seeds, since sign-off takes at most twelve runs.

=================================== =========================================================
bench and RTL                       outcome
=================================== =========================================================
released bench, patched RTL         11 of 12 pass; ``specials`` fails: ``ERROR`` reads 0x30
                                    where the released bench expects 0, because its NaN,
                                    infinity, all-zero x and negative epsilon cases now raise
                                    bits 5:4
patched bench, released RTL         every new run fails on flags that read 0 (``nonfinite``
                                    150 errors, ``nonfinite_all`` 399); ``specials`` fails with
                                    41; the eleven other released runs and ``reset_sweep
                                    +step=1`` pass
patched bench, patched RTL          all runs pass, at 909 and 833 ps; sign-off's bench 16 of 16
=================================== =========================================================

These runs were made by hand with Verilator, as sign-off builds the bench, and are not scripted
in the repository. The unit benches, patched for the new widths and flags, pass 14 of 14 on the
patched RTL, and CI runs them and the patched testbench on every landing. Twenty mutants planted
by hand in the new logic were all caught by the unit benches but one that changed nothing.

Timing
------

The matrix's last-beat acceptance (``matrix_done``) is taken from its released net, so
``r_tready`` keeps its loads (6 at 1.1 GHz, 4 at 1200). In the patched synthesis ``matrix_done``
sat six levels deep in the new flags' cones, and copying that cone missed setup by about 300 ps
in the stage's own timer. The planner now reuses the released net, splits new logic so that
``matrix_done`` drives only its last gate, feeds tight released nets through a buffer of their
own, and gives the endpoints that miss in a trial pass the earliest nets.

At 833 ps the per-matrix result stores (``u_gemv.u_egress.matrix_nonfinite``) missed by 20 to
30 ps, because their input tests the exponent of the BF16 rounding's output. Choosing a later
leaf of the same gated branch and faster Vt for the new cells closed them. A released path that
a new load had slowed below zero got a faster Vt of the same footprint on its cells, in place:
3 cells at 1.1 GHz and 37 at 1200, listed as resized in the ``[frozen]`` table. Two new flops on
one leaf had pulled the released hold at FF at 1200 below +8.4 ps, so each leaf now takes one new
flop and leaves near the hold floor are refused. One flop of each pair of new bits shares its
sibling's leaf and the other takes a neighbouring leaf of the same branch.

A revision of the RTL patch that tests lane 3 of a result beat on the FP32 value before the
rounding (proved equal for all 2^32 values) was written and passes the unit benches, but was
not taken: the stage met timing without it.

Results
-------

=================================== ================ ================
figure                              1.1 GHz          grade 1200
=================================== ================ ================
registers changed / new             35 / 22          34 / 22
cells added (fillers among them)    994 (609)        823 (493)
cells removed (fillers among them)  495 (412)        424 (365)
released cells resized (Vt)         3                37
new cells RVT / LVT / SLVT          357 / 3 / 25     270 / 10 / 50
nets rerouted                       657              625
stage time, 4 threads               151 to 163 s     162 to 192 s
setup, func SS (sign-off timing)    +4.8 ps          +5.7 ps
hold, FF (sign-off timing)          +8.19 ps         +8.86 ps
final DEF SHA-256                   ab016234...      0144dc06...
=================================== ================ ================

The final DEFs are, in full::

   ab01623427c1fec6380d4357c307f0ec7588e43c88bfa849b01a7b1c448b8b35  build/nonfinite/results/6_final.def
   0144dc066f3f882dacf0aaee6dd4f94ebcdaf71044dc59d277f03374cd6c5eae  build/nonfinite_1200/results/6_final.def

The sign-off figures come from ``signoff run --only timing`` on a scratch configuration without
the ``[frozen]`` table, which did not exist yet. No released cell moved at any of the three
placements, the detailed route ended with no violation and no antenna fault, the final netlist
is equal to the patched RTL and, register by register, to the patched synthesis, the scan
shift passed on all 16 chains, and a second run from the same inputs gave the same DEF. Setup
keeps under 6 ps at both grades, and hold at FF is within 0.3 to 0.5 ps of the released figure.
The whole sign-off of both configurations is run 15.
