#!/usr/bin/env bash
# Simulation of one testbench
# simulate.sh FILE_LIST TOP SEED [gate]
set -euo pipefail
list=$1
top=$2
seed=$3
options=(--timescale 1ns/1ps)

# time the netlist's cells as zero-delay models
if [ "${4:-}" = gate ]; then
  options+=(-nospecify)
fi
exec "${SIM_TOOL:-poppy}" sim -f "$list" --top "$top" --seed "$seed" "${options[@]}"
