# ==========================================================================
# own_checks.mk : tool commands of the flat, clock and scan checks
# ==========================================================================
# Included after tools/tools.mk

CHECK_PNR ?= $(PNR) -exit -no_init -threads $(TOOL_THREADS)

# The kit's cell models simulate only with their specify blocks off
SCAN_SHIFT_SIM ?= $(SIM) sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads $(TOOL_THREADS)
