# SIMULATOR
CHECKS_SIM := poppy sim --timescale 1ns/1ps -nospecify --threads 2 --build-threads 2
CHECKS_SIM_TOP := --top
CHECKS_SIM_LIBRARY := -v
CHECKS_SIM_INCLUDE := -I
CHECKS_SIM_SEED := --seed

# SYNTHESIS
# Used only for the small selftest block. Registers keep their polarity so that the
# stitched chains invert exactly once per flop.
CHECKS_SYNTH := gatesyn --threads 2 --same-polarity
CHECKS_SYNTH_TOP := --top
CHECKS_SYNTH_LIB := --lib
CHECKS_SYNTH_DONT_USE := --dont-use
CHECKS_SYNTH_OUTPUT := -o

export CHECKS_SIM CHECKS_SIM_TOP CHECKS_SIM_LIBRARY CHECKS_SIM_INCLUDE CHECKS_SIM_SEED

# LAYOUT DATABASE
# Writes a netlist from a layout database when the stitch stage leaves only its database.
CHECKS_LAYOUT := laypnr -exit -no_init -no_splash -threads 2
