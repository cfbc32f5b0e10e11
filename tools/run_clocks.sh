#!/bin/sh
# Clock arrivals of one routed level

# Run the clock report script in the router's timer, single-threaded, with its log.
log=$1
exec laypnr -exit -no_init -no_splash -threads 1 -log "$log" scripts/clock_arrivals.tcl
