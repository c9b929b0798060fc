# bench runs with the index assertions bound in, four-state, one simulation thread a run
INDEX_CHECK_SIMULATE = $(SIMULATE) --threads 1 --build-threads 1 --timescale 1ns/1ps --seed 1

# the resets run starts the block from the simulator's random two-state state, as the bench describes
INDEX_CHECK_RANDOM_START = --two-state=random:7 --two-state-module hawkfish_dsc
