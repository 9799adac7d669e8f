# ==========================================================================
# reset_check.mk : simulator command of the reset check
# ==========================================================================
SIM ?= poppy
RESET_CHECK_SIM ?= $(SIM) sim -nospecify --threads 1 --build-threads 4

.PHONY: reset-check reset-check-command

reset-check:
	SIM_CMD='$(RESET_CHECK_SIM)' tests/reset_check/run.sh

reset-check-command:
	@echo '$(RESET_CHECK_SIM)'
