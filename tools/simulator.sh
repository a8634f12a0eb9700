#!/bin/sh
# Four-state simulation of a bench: simulator.sh TOP FILE_LIST [PLUSARGS...]
top=$1
list=$2
shift 2
exec poppy sim -f "$list" --timescale 1ns/1ps --top "$top" --seed 1 "$@"
