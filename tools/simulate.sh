#!/bin/bash
set -u
top=$1
seed=$2
start=$3
shift 3

# START: unknown (every register, memory and variable starts unknown) or
# random:MODULE (MODULE and below start from a random two-state value)
# SIM_THREADS caps the simulator's threads, for runs side by side.
options=(sim --timescale 1ns/1ps --top "$top" --seed "$seed")
if [ -n "${SIM_THREADS:-}" ]; then
  options+=(--threads "$SIM_THREADS" --build-threads "$SIM_THREADS")
fi
case $start in
  unknown)
    ;;
  random:*)
    options+=(--two-state=random:"$seed" --two-state-module "${start#random:}")
    ;;
  *)
    echo "simulate.sh: unknown start '$start'"
    exit 2
    ;;
esac

exec timeout 600 "${POPPY:-poppy}" "${options[@]}" "$@"
