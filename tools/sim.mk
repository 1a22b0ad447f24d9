# SIMULATOR
SIM_RUN = poppy sim
SIM_LIB = -v
SIM_TOP = --top
SIM_SEED = --seed
SIM_TIMESCALE = --timescale 1ns/1ps
