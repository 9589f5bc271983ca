#!/bin/sh
list=$1; top=$2; seed=$3; shift 3
exec poppy sim -f "$list" --top "$top" --seed "$seed" --timescale 1ns/1ps --threads 4 --build-threads 4 "$@"
