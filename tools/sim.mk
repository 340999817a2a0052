# Four-state simulation

SIM_EXE := poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1

# Runs SIM_TOP from the file list SIM_FILES in four states, every variable starting unknown, with
# the plusargs SIM_ARGS; the log goes to SIM_LOG. The simulator exits 1 on $error or a failed
# assertion. A VCD file that the bench writes with $dumpvars holds unpacked arrays as well
# (+vcd_arrays), one variable for each element.
.PHONY: four-state-sim
four-state-sim:
	$(SIM_EXE) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  --build-threads $(SIM_THREADS) +vcd_arrays $(SIM_ARGS) > $(SIM_LOG) 2>&1
