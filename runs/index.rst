Runs
====

Each row is a run of the flow that decided something; its record is the file named in the
first column. Slack is in ps at the slow corner (setup) and the fast corner (hold), area in
um2 of standard cells. A commit marked * is the one in which the scripts of a run landed; the
run itself was made on the working tree before that commit.

================================ ========= ========= ========= ========= ======== ========= === =====
run                              commit    stage     setup WNS setup TNS hold WNS overflow  DRC area
================================ ========= ========= ========= ========= ======== ========= === =====
01_size (ROWS = 32)              9a282f8   placement +7.2      0         -10      1 edge    n/a 8,523
01_size (ROWS = 16)              54afcb9   synthesis n/a       n/a       n/a      n/a       n/a 7,192
02_rows16_place                  b1fbfe4 * placement -8.1      -8.1      -9.9     1 edge    n/a 8,311
03_first_route                   b1fbfe4 * sign-off  +22.8     0         +9.9     1, then 0 178 8,639
04_grid_scan_ports               b1fbfe4 * sign-off  +21.6     0         +9.1     0         0   8,614
05_port_buffers (RTL fix)        b1fbfe4 * sign-off  +30.4     0         +6.4     0         0   8,619
05_port_buffers (buffers)        b1fbfe4 * final     +20.5     0         +7.9     0         n/a 8,614
06_signoff                       c04271d   sign-off  +20.5     0         +7.9     0         0   8,614
07_closure (clean build)         f614394   sign-off  +20.5     0         +7.9     0         0   8,614
08_eco (Vt recovery)             7707cbd   sign-off  +9.4      0         +7.9     0         0   8,614
09_grade_1200_plan               697c5cd * slack     -55.5     -12,870   +7.9     n/a       n/a 8,614
10_grade_1200_block              506af12   sign-off  +21.6     0         +8.4     0         0   8,622
11_grade_1200_eco                506af12   slack     +5.9      0         +8.4     n/a       n/a 8,622
13_release_1_1 (nqg)             9c241fd   sign-off  +20.5     0         +7.9     0         0   8,614
13_release_1_1 (nqg-eco)         9c241fd   sign-off  +9.4      0         +7.9     0         0   8,614
13_release_1_1 (1200)            9c241fd   sign-off  +21.6     0         +8.4     0         0   8,622
13_release_1_1 (1200 ECO)        9c241fd   sign-off  +5.9      0         +8.4     0         0   8,622
14_nonfinite_eco (1.1)           fcbfe29 * slack     +4.8      0         +8.2     n/a       n/a 8,643
14_nonfinite_eco (1200)          fcbfe29 * slack     +5.7      0         +8.9     n/a       n/a 8,650
15_release_1_2 (1.1)             f3617f3   sign-off  +4.8      0         +8.2     0         0   8,643
15_release_1_2 (1200)            f3617f3   sign-off  +5.7      0         +8.9     0         0   8,650
16_clock_latency (1, 1.1)        f140e74 * slack     +6.9      0         +7.9     n/a       n/a n/a
16_clock_latency (1, 1200)       f140e74 * slack     +5.7      0         +8.7     n/a       n/a n/a
16_clock_latency (3, 1.1)        f140e74 * slack     +7.2      0         +7.9     n/a       n/a 8,644
16_clock_latency (3, 1200)       f140e74 * slack     +4.8      0         +8.7     n/a       n/a 8,650
17_grafted_eco (1.1)             805ff37   sign-off  +7.2      0         +7.9     0         0   8,644
17_grafted_eco (1200)            805ff37   sign-off  +4.8      0         +8.7     0         0   8,650
19_revision2 (1.1)               3667c9f * sign-off  +19.2     0         +6.2     0         0   n/a
19_revision2 (1200)              3667c9f * sign-off  +7.4      0         +9.6     0         0   n/a
21_release_2_0 (1.1)             a99bb26   sign-off  +6.8      0         +8.4     0         0   8,790
21_release_2_0 (1200)            a99bb26   sign-off  +5.6      0         +8.1     0         0   8,836
22_mutant_benches (nqg)          d808d7d   sign-off  +23.8     0         +8.4     0         0   8,790
22_mutant_benches (nqg_1200)     d808d7d   sign-off  +25.7     0         +8.6     0         0   8,855
22_mutant_benches (1.1 ECO)      4cad103   sign-off  +6.8      0         +8.4     0         0   8,790
22_mutant_benches (1200 ECO)     4cad103   sign-off  +5.6      0         +8.1     0         0   8,836
23_signoff_parasitics (1.1 ECO)  48cd784   sign-off  +6.8      0         +8.4     0         0   8,790
23_signoff_parasitics (1200 ECO) 48cd784   sign-off  +5.6      0         +8.1     0         0   8,836
23_signoff_parasitics (nqg)      bd0856c   sign-off  +23.8     0         +8.4     0         0   8,790
23_signoff_parasitics (nqg_1200) bd0856c   sign-off  +25.7     0         +8.6     0         0   8,855
24_release_2_1 (nqg)             9f02802   sign-off  +28.8     0         +8.1     0         0   8,793
24_release_2_1 (nqg_1200)        9f02802   sign-off  +17.1     0         +9.5     0         0   8,895
24_release_2_1 (1.1 ECO)         9f02802   sign-off  +5.5      0         +8.1     0         0   8,793
24_release_2_1 (1200 ECO)        9f02802   sign-off  +5.5      0         +9.5     0         0   8,895
================================ ========= ========= ========= ========= ======== ========= === =====

Rows 14 and 15 are the functional ECO of release 1.2 (``nqg-nonfinite`` and
``nqg_1200-nonfinite``): run 14 its stage on the working tree with a sign-off timing run, and run
15 its whole sign-off from a clean checkout, in which the four released configurations were run
again with the figures of run 13. Rows 16 are attempts 1 and 3 of run 16 on the working tree, timed
by sign-off's timing checks alone (attempt 2 had no sign-off run), and rows 17 the whole sign-off
of the grafted ECO from a clean checkout. Run 09 is the 1.1 GHz block's layout timed at 833 ps by
sign-off's slack check, and run 11 the grade's ECO with a sign-off run stopped after its slack,
frozen and view checks. Run 12 (*12 Cycle counts from pclk time at 909 ps and 833 ps*) measured the
testbench and has no row here, and run 18 (*18 Power of release 1.2 at full load*) read run 17's
power checks as the baseline of revision 2. Rows 19 are revision 2's first layouts, whose whole
runs were stopped after the power check; their setup figure is the flow's final report and their
hold the sign-off's at FF. Run 20 (*20 Release 1.2 rebuilt from its commit*) rebuilt release 1.2
and has no row here. Rows 21 are the whole runs of release 2.0's ECO configurations from a clean
checkout. Rows 22 are the four whole runs of release 2.0 that end in SIGNOFF PASS, in the same
checkout moved to the commits named (*22 Mutant benches, models and the blocks' whole runs*). Rows
23 are the four whole runs again in that checkout, after the views' parasitics and models were
made as sign-off extracts the layout (*23 Hand-off parasitics from sign-off's extraction*); the
layout did not change.
Rows 24 are the four whole runs of release 2.1, the RTL repairs laid out again at both grades, in
one clean checkout (*24 Release 2.1: the RTL repairs laid out again at both grades*).
