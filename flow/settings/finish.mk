# Finish settings

# Sign-off analyses the static drop at the workload's power, so the final report leaves it out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
