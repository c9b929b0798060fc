# scan shift through the final netlist, with the kit's cell models and without their specify blocks
SCAN_SHIFT_SIMULATE = $(SIMULATE) -nospecify --threads 4 --top scan_shift_tb

# four-state runs from unknown registers through each reset, of the RTL and of the final netlist
RESET_STATE_SIMULATE = $(SIMULATE) --top reset_state_tb --seed 1
RESET_STATE_NETLIST_SIMULATE = $(SIMULATE) -nospecify --top reset_state_tb --seed 1

# memory BIST with a stuck read data bit, four-state, on the RTL and on the final netlist
MBIST_FAULT_SIMULATE = $(SIMULATE) --threads 4 --timescale 1ns/1ps --seed 1
MBIST_FAULT_NETLIST_SIMULATE = $(SIMULATE) -nospecify --threads 4 --timescale 1ns/1ps --seed 1 -DNETLIST
OVERRUN_NETLIST_SIMULATE = $(SIMULATE) -nospecify --threads 2 --build-threads 2 --timescale 1ns/1ps --seed 1
