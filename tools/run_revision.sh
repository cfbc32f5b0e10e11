#!/bin/sh
# Gate-level simulation of the revision read

# Run the simulator on a file list with the value REVISION must read; its exit code is the result.
file_list=$1
expected=$2
seed=${3:-1}
exec poppy sim -f "$file_list" --top revision_tb --seed "$seed" --threads 1 --build-threads 4 -nospecify +expected="$expected"
