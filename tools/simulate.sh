#!/bin/sh
# Simulator command line

# Usage: tools/simulate.sh FILE_LIST TOP SEED [gate]
set -e
files=$1
top=$2
seed=$3
mode=${4:-rtl}

# Leave out the cells' timing blocks, so that a netlist runs in zero delay from X
options=""
if [ "$mode" = gate ]; then
  options="-nospecify"
fi

exec ${POPPY:-poppy} sim -f "$files" --top "$top" --seed "$seed" --timescale 1ns/1ps $options
