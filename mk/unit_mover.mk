# ==============================================================================
# unit_mover.mk : relocation mover unit test
# ==============================================================================

MOVER_MK    := $(abspath $(lastword $(MAKEFILE_LIST)))
MOVER_ROOT  := $(abspath $(dir $(MOVER_MK))..)
MOVER_BUILD := $(MOVER_ROOT)/build/moverunit
MOVER_BENCH_DIR := $(MOVER_ROOT)/tests/unit/mover

MOVER_RTL   := $(addprefix $(MOVER_ROOT)/rtl/, common/raid_pkg.sv core/member_status_broadcast.sv \
  core/relocation_mover.sv)
MOVER_BENCH := $(MOVER_ROOT)/tests/unit/write_path/core_unit_pkg.sv $(MOVER_BENCH_DIR)/tb_mover.sv \
  $(MOVER_ROOT)/tests/unit/write_path/tb_exit.cpp

MOVER_VERILATOR := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style
MOVER_RUN     := +verilator+error+limit+1000000
MOVER_PASS    := '^[1-9][0-9]* passed, 0 failed$$'
MOVER_SUMMARY := '^[0-9]+ passed, [0-9]+ failed$$'
MOVER_FLIPPED := 'FAIL.*expected value flipped by \+flip_expected'
MOVER_BIN     := $(MOVER_BUILD)/tb_mover

QUEUE_RTL   := $(MOVER_ROOT)/rtl/common/raid_pkg.sv $(MOVER_ROOT)/rtl/core/commit_ram.sv \
  $(MOVER_ROOT)/rtl/core/commit_free_queue.sv
QUEUE_BENCH := $(MOVER_ROOT)/tests/unit/write_path/core_unit_pkg.sv $(MOVER_BENCH_DIR)/tb_free_queue.sv \
  $(MOVER_ROOT)/tests/unit/write_path/tb_exit.cpp
QUEUE_BIN   := $(MOVER_BUILD)/queue/tb_free_queue

.PHONY: unit-mover mover-run mover-bad-input queue-run

# The bad-input run goes first, so the last line printed is a real summary
unit-mover:
	@$(MAKE) --no-print-directory -f $(MOVER_MK) mover-bad-input
	@$(MAKE) --no-print-directory -f $(MOVER_MK) queue-run
	@$(MAKE) --no-print-directory -f $(MOVER_MK) mover-run

$(MOVER_BIN): $(MOVER_RTL) $(MOVER_BENCH)
	@mkdir -p $(MOVER_BUILD)
	verilator $(MOVER_VERILATOR) --top-module tb_mover -Mdir $(MOVER_BUILD) -o tb_mover $^ \
	  > $(MOVER_BUILD)/build.log 2>&1 || { tail -30 $(MOVER_BUILD)/build.log; exit 1; }

# A run passes with a zero exit status, a passing summary as its last line
# and no assertion message from the RTL.
mover-run: $(MOVER_BIN)
	@$< $(MOVER_RUN) > $(MOVER_BUILD)/run.log 2>&1; status=$$?; \
	grep -E '^INFO' $(MOVER_BUILD)/run.log; \
	grep -m 30 -E '^FAIL|%Error' $(MOVER_BUILD)/run.log; \
	errors=$$(grep -c '%Error' $(MOVER_BUILD)/run.log); \
	echo "mover-run: $$errors RTL assertion messages"; \
	tail -1 $(MOVER_BUILD)/run.log; \
	test $$status -eq 0 && test $$errors -eq 0 && tail -1 $(MOVER_BUILD)/run.log | grep -Eq $(MOVER_PASS)

# One expected word of a moved page is flipped, and the run must fail on it
mover-bad-input: $(MOVER_BIN)
	@if $< $(MOVER_RUN) +flip_expected > $(MOVER_BUILD)/bad_input.log 2>&1; then \
	  echo "mover-bad-input: a flipped expected bit was accepted"; exit 1; fi
	@tail -1 $(MOVER_BUILD)/bad_input.log | grep -Eq $(MOVER_SUMMARY) || \
	  { echo "mover-bad-input: the run ended without a summary"; exit 1; }
	@grep -Eq $(MOVER_FLIPPED) $(MOVER_BUILD)/bad_input.log || \
	  { echo "mover-bad-input: the flipped bit was not reported"; exit 1; }
	@echo "mover-bad-input: flipped expected bit reported as expected"

# The free queue of the commit engine, whose held heads are set aside so
# that moves held by the placer never hold the victims emptied after them
$(QUEUE_BIN): $(QUEUE_RTL) $(QUEUE_BENCH)
	@mkdir -p $(MOVER_BUILD)/queue
	verilator $(MOVER_VERILATOR) --top-module tb_free_queue -Mdir $(MOVER_BUILD)/queue -o tb_free_queue $^ \
	  > $(MOVER_BUILD)/queue/build.log 2>&1 || { tail -30 $(MOVER_BUILD)/queue/build.log; exit 1; }

queue-run: $(QUEUE_BIN)
	@$< $(MOVER_RUN) > $(MOVER_BUILD)/queue/run.log 2>&1; status=$$?; \
	grep -E '^INFO' $(MOVER_BUILD)/queue/run.log; \
	grep -m 30 -E '^FAIL|%Error' $(MOVER_BUILD)/queue/run.log; \
	errors=$$(grep -c '%Error' $(MOVER_BUILD)/queue/run.log); \
	echo "queue-run: $$errors RTL assertion messages"; \
	tail -1 $(MOVER_BUILD)/queue/run.log; \
	test $$status -eq 0 && test $$errors -eq 0 && tail -1 $(MOVER_BUILD)/queue/run.log | grep -Eq $(MOVER_PASS)
