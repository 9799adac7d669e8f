# ==========================================================================
# bank_check.mk : simulator command of the bank table check
# ==========================================================================
SIM ?= poppy
BANK_CHECK_SIM ?= $(SIM) sim --timescale 1ns/1ps --threads 1 --build-threads 4

.PHONY: bank-table-command

bank-table-command:
	@echo '$(BANK_CHECK_SIM)'
