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
02_rows16_place              n/a     placement    -8.1      -8.1       -9.9      1 edge     n/a    8,311
03_first_route               n/a     sign-off     +22.8     0          +9.9      1 then 0   178    8,639
04_grid_scan_ports           n/a     sign-off     +21.6     0          +9.1      0          0      8,614
05_port_buffers (RTL fix)    n/a     sign-off     +30.4     0          +6.4      0          0      8,619
05_port_buffers (buffers)    n/a     final        +17.2     0          +8.1      0          n/a    8,614
============================ ======= ============ ========= ========== ========= ========== ====== =========
