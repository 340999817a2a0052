20 Release 1.2 rebuilt from its commit
======================================

After revision 2's first closure runs, a clean clone was checked out at commit 805ff37 (release
1.2) with an empty build folder, and each grade was rebuilt with the commands that the release
notes give for release 1.2: ``make final``, ``signoff run signoff/nqg.toml --only slack``,
``make eco``, ``signoff run signoff/nqg-eco.toml --only slack``, ``make nonfinite`` and ``make
views NONFINITE=1`` (with ``GRADE=1200`` and the grade's configurations for grade 1200), one
grade after the other, at a lower priority beside revision 2's runs. Sign-off was 1.6d, as in run
17. The checkout's lock is that of its time and was not checked against the current one.

Every final DEF and every view has the SHA-256 sum of its release record (the release notes at
805ff37, and run 17):

=============================== ============================= =============================
file                            1.1 GHz                       1200
=============================== ============================= =============================
block, ``6_final.def``          27b4a888... (release 1.0)     621d7469... (release 1.1)
Vt-recovered, ``6_final.def``   14c469f8... (release 1.0)     46de18cf... (release 1.1)
functional ECO, ``6_final.def`` 4174c062...                   f60da41d...
``nqg.gds``                     743222ae...                   abe4a7ad...
``nqg.lef``                     28e094b2...                   28e094b2...
``nqg_ss.lib``                  64a40f52...                   6ca7f8c2...
``nqg_ff.lib``                  c7271fe8...                   37c657b5...
``nqg.v``                       73d2c45a...                   af0bd352...
``nqg.spef``                    b233f657...                   4e0d6b28...
``nqg.sdc``                     2bd7d1d3...                   0ae8b80e...
=============================== ============================= =============================

Each grade took about 26 minutes: 3 for the flow, 7 to 10 for each slack run, 2 for the
leakage-recovery ECO, 5 to 7 for the functional ECO and half a minute for the views. Releases 1.0,
1.1 and 1.2 therefore stand as released on this machine, and the release notes' commands rebuild
them. No whole sign-off run of these builds was made.
