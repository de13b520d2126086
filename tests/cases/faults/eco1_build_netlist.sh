#!/bin/sh
# ----------------------------------------------------------------------------
# eco1_build_netlist.sh
# Synthesizes a faulty ECO copy and links it as the ECO database
# ----------------------------------------------------------------------------

# Run from the root of the copy that holds the patch
set -e

scripts/eco_sources.sh eco/eco1 build/eco1/src
make synth BUILD_DIR=build/eco1/fault STACK_DIR=build/platform SEQ_LIB_DIR=build/libs \
  RTL_FILES="$(ls build/eco1/src/rtl/*.sv | tr '\n' ' ')"
NETLIST=build/eco1/fault/synth/stallion_eq.v DB=build/eco1/final/stallion_eq.odb \
  openroad -no_init -no_splash -exit tests/cases/faults/link_netlist.tcl
