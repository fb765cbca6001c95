#!/bin/sh
# ============================================================================
# simulate.sh : one testbench run in poppy
# ============================================================================

# simulate.sh TOP FILE_LIST LOG [PLUSARGS..]

set -eu

top=$1
file_list=$2
log=$3
shift 3

# The kit's models carry zero delays, so timing checks stay off.
poppy sim -f "$file_list" --top "$top" -nospecify --threads 4 "$@" > "$log" 2>&1
