# four-state simulation of the testbench (make bench-fourstate)
FOURSTATE_SIM = poppy sim
FOURSTATE_FLAGS = --seed 1
