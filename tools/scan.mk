# -----------------------------------------------------------------------------
# scan.mk  Simulator binding of the scan flush
# -----------------------------------------------------------------------------

POPPY ?= poppy

# Zero delay in four states, from the file list that scan_flush.py writes;
# the log goes beside it for the judge step
scan_simulate = $(POPPY) sim -f $(1)/files.f --top scan_flush_tb \
                  --timescale 1ns/1ps -nospecify \
                  --threads $(THREADS) --cache $(SCAN_OUT)/simulator_cache \
                  > $(1)/simulation.log 2>&1
