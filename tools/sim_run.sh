#!/bin/sh
# usage: tools/sim_run.sh TOP FILE_LIST [SEED]
# Runs a testbench in Poppy in four states, every register starting at X.
# Exit 0 means the run ended without $error or a failed assertion.
set -eu

exec poppy sim -f "$2" --top "$1" --seed "${3:-1}" -nospecify --threads 4
