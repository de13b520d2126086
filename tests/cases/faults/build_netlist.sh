#!/bin/sh
# ----------------------------------------------------------------------------
# build_netlist.sh
# Synthesizes a faulty copy and links it as database
# ----------------------------------------------------------------------------

# Run from the root of the copy that holds the patch
set -e

make synth
openroad -no_init -no_splash -exit tests/cases/faults/link_synth.tcl
