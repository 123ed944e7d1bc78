#!/bin/bash
# ----------------------------------------------------------------------------
# simulate.sh
# Four-state simulation of a file list
# ----------------------------------------------------------------------------
# Usage: tools/simulate.sh FILE_LIST.f TOP SEED THREADS [+PLUSARG..]
# Poppy compiles and runs at once and exits 1 on $error, $fatal or a failed
# assertion.
set -euo pipefail

list=$1
top=$2
seed=$3
threads=$4
shift 4

exec poppy sim -f "$list" --top "$top" --seed "$seed" --threads "$threads" "$@"
