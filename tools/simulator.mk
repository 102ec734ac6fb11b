# Four-state simulator (poppy) for the reset simulation
#
# The kit's cell models carry specify blocks and UDPs, so timing is switched
# off and the RTL files, which set no timescale, get the testbench's.

FOUR_STATE_EXE ?= poppy
FOUR_STATE_SIM = $(FOUR_STATE_EXE) sim -f files.f -I . --top reset_x_tb -DFUNCTIONAL -nospecify \
                 --timescale 1ns/1ps --threads 1 --build-threads 2 --seed 1
