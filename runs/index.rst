Runs
====

Each row is a run of the flow that decided something; its record is the file named in the
first column. Slack is in ps at the slow corner (setup) and the fast corner (hold), area in
um2 of standard cells.

============================ ======= ============ ========= ========== ========= ========== ====== =========
run                          commit  stage        setup WNS setup TNS  hold WNS  overflow   DRC    area
============================ ======= ============ ========= ========== ========= ========== ====== =========
01_size (ROWS = 32)          9a282f8 placement    +7.2      0          -10       1 edge     n/a    8,523
01_size (ROWS = 16)          n/a     synthesis    n/a       n/a        n/a       n/a        n/a    7,192
============================ ======= ============ ========= ========== ========= ========== ====== =========
