#!/bin/sh
# Four-state simulation of the SRAM wrapper clock test

# Run the simulator on a file list with a seed; its exit code is the result.
file_list=$1
seed=${2:-1}
exec poppy sim -f "$file_list" --top tb_sram_clock --seed "$seed" --threads 1 --build-threads 1 +seed="$seed"
