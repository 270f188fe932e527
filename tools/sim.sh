#!/bin/sh
set -eu
files=$1
top=$2
shift 2
exec poppy sim -f "$files" --top "$top" -nospecify --threads 2 --build-threads 2 --seed 1 "$@"
