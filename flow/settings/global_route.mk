# Global route settings

# Timing is judged and repaired on the global routes, with the estimated parasitics, and the router's
# congestion is reported at every fifth round.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
