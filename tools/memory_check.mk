# ==========================================================================
# memory_check.mk : simulator command of the memory access check
# ==========================================================================
SIM ?= poppy
MEMORY_CHECK_SIM ?= $(SIM) sim --timescale 1ns/1ps --threads 1 --build-threads 4

.PHONY: memory-access-command

memory-access-command:
	@echo '$(MEMORY_CHECK_SIM)'
