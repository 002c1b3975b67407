#!/bin/bash
# usage: tests/analysis/clock_skew/run.sh SCRIPT BUILD_DIR LOG [VAR=value ...]
script=$(realpath $1); build=$(realpath $2); log=$(realpath $3); shift 3
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd $root
env "$@" LANES=1 BUILD_DIR=$build FLOW_DIR=$root/flow DESIGN_DIR=$root/flow/leman_fpu \
    CONSTRAINTS_DIR=$root/constraints FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} LIB_DIR=$root/build/flow/lib \
    openroad -exit -no_init -no_splash -threads 4 $script > $log 2>&1
