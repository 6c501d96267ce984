# ==============================================================================
# unit_core.mk : core write path and read path unit tests
# ==============================================================================

CORE_MK    := $(abspath $(lastword $(MAKEFILE_LIST)))
CORE_ROOT  := $(abspath $(dir $(CORE_MK))..)
CORE_BUILD := $(CORE_ROOT)/build/coreunit
CORE_WRITE := $(CORE_ROOT)/tests/unit/write_path
CORE_READ  := $(CORE_ROOT)/tests/unit/read_path

# Every unit is named, so a missing file stops the build
CORE_WRITE_RTL := $(addprefix $(CORE_ROOT)/rtl/, common/raid_pkg.sv core/write_scheduler.sv \
  core/summary_writer.sv core/write_bus_tree.sv core/member_command_arbiter.sv \
  core/pq_accumulator.sv core/pq_ram.sv)
CORE_READ_RTL := $(addprefix $(CORE_ROOT)/rtl/, common/raid_pkg.sv core/core_dispatch.sv \
  core/erasure_solver.sv core/read_path.sv core/read_bus_tree.sv core/member_status_broadcast.sv \
  core/register_file.sv bc/bc_port.sv \
  core/member_command_arbiter.sv)

CORE_WRITE_BENCH := $(addprefix $(CORE_WRITE)/, core_unit_pkg.sv write_path_pkg.sv \
  member_standin.sv commit_standin.sv tb_write_path.sv tb_exit.cpp)
CORE_READ_BENCH := $(CORE_WRITE)/core_unit_pkg.sv $(CORE_WRITE)/member_standin.sv \
  $(CORE_READ)/tb_read_path.sv $(CORE_WRITE)/tb_exit.cpp

# The two builds run side by side with two compile jobs each
CORE_VERILATOR := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style
# RTL assertions print %Error and are counted by the run targets below
CORE_RUN     := +verilator+error+limit+1000000
CORE_PASS    := '^[1-9][0-9]* passed, 0 failed$$'
CORE_SUMMARY := '^[0-9]+ passed, [0-9]+ failed$$'
CORE_FLIPPED := 'FAIL.*expected value flipped by \+flip_expected'

CORE_WRITE_BIN := $(CORE_BUILD)/write_path/tb_write_path
CORE_READ_BIN  := $(CORE_BUILD)/read_path/tb_read_path

.PHONY: unit-core core-binaries core-write core-read core-write-bad-input core-read-bad-input

# The bad-input runs go first, so the last line printed is a real summary
unit-core:
	@$(MAKE) --no-print-directory -j 2 -f $(CORE_MK) core-binaries
	@$(MAKE) --no-print-directory -f $(CORE_MK) core-write-bad-input core-read-bad-input
	@status=0; \
	$(MAKE) --no-print-directory -f $(CORE_MK) core-write || status=1; \
	$(MAKE) --no-print-directory -f $(CORE_MK) core-read || status=1; \
	exit $$status

core-binaries: $(CORE_WRITE_BIN) $(CORE_READ_BIN)

# ------------------------------------------------------------------------------
# Builds
# ------------------------------------------------------------------------------
$(CORE_WRITE_BIN): $(CORE_WRITE_RTL) $(CORE_WRITE_BENCH)
	@mkdir -p $(CORE_BUILD)
	verilator $(CORE_VERILATOR) --top-module tb_write_path -Mdir $(CORE_BUILD)/write_path \
	  -o tb_write_path $^ > $(CORE_BUILD)/write_build.log 2>&1 || \
	  { tail -30 $(CORE_BUILD)/write_build.log; exit 1; }

$(CORE_READ_BIN): $(CORE_READ_RTL) $(CORE_READ_BENCH)
	@mkdir -p $(CORE_BUILD)
	verilator $(CORE_VERILATOR) --top-module tb_read_path -Mdir $(CORE_BUILD)/read_path \
	  -o tb_read_path $^ > $(CORE_BUILD)/read_build.log 2>&1 || \
	  { tail -30 $(CORE_BUILD)/read_build.log; exit 1; }

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# A run passes with a zero exit status, a passing summary as its last line
# and no assertion message from the RTL.
core-write: $(CORE_WRITE_BIN)
	@$< $(CORE_RUN) > $(CORE_BUILD)/write.log 2>&1; status=$$?; \
	grep -E '^(INFO|RATE)' $(CORE_BUILD)/write.log; \
	grep -m 30 -E '^FAIL|%Error' $(CORE_BUILD)/write.log; \
	errors=$$(grep -c '%Error' $(CORE_BUILD)/write.log); \
	echo "core-write: $$errors RTL assertion messages"; \
	tail -1 $(CORE_BUILD)/write.log; \
	test $$status -eq 0 && test $$errors -eq 0 && tail -1 $(CORE_BUILD)/write.log | grep -Eq $(CORE_PASS)

core-read: $(CORE_READ_BIN)
	@$< $(CORE_RUN) > $(CORE_BUILD)/read.log 2>&1; status=$$?; \
	grep -E '^INFO' $(CORE_BUILD)/read.log; \
	grep -m 30 -E '^FAIL|%Error' $(CORE_BUILD)/read.log; \
	errors=$$(grep -c '%Error' $(CORE_BUILD)/read.log); \
	echo "core-read: $$errors RTL assertion messages"; \
	tail -1 $(CORE_BUILD)/read.log; \
	test $$status -eq 0 && test $$errors -eq 0 && tail -1 $(CORE_BUILD)/read.log | grep -Eq $(CORE_PASS)

# ------------------------------------------------------------------------------
# Bad input: one expected bit flipped
# ------------------------------------------------------------------------------
# Each testbench must fail with its own summary and name the flipped word.
# The write run stops after its random traffic to save time.
core-write-bad-input: $(CORE_WRITE_BIN)
	@if $< $(CORE_RUN) +flip_expected +short > $(CORE_BUILD)/write_bad_input.log 2>&1; then \
	  echo "core-write-bad-input: a flipped expected bit was accepted"; exit 1; fi
	@tail -1 $(CORE_BUILD)/write_bad_input.log | grep -Eq $(CORE_SUMMARY) || \
	  { echo "core-write-bad-input: the run ended without a summary"; exit 1; }
	@grep -Eq $(CORE_FLIPPED) $(CORE_BUILD)/write_bad_input.log || \
	  { echo "core-write-bad-input: the flipped bit was not reported"; exit 1; }
	@echo "core-write-bad-input: flipped expected bit reported as expected"

core-read-bad-input: $(CORE_READ_BIN)
	@if $< $(CORE_RUN) +flip_expected > $(CORE_BUILD)/read_bad_input.log 2>&1; then \
	  echo "core-read-bad-input: a flipped expected bit was accepted"; exit 1; fi
	@tail -1 $(CORE_BUILD)/read_bad_input.log | grep -Eq $(CORE_SUMMARY) || \
	  { echo "core-read-bad-input: the run ended without a summary"; exit 1; }
	@grep -Eq $(CORE_FLIPPED) $(CORE_BUILD)/read_bad_input.log || \
	  { echo "core-read-bad-input: the flipped bit was not reported"; exit 1; }
	@echo "core-read-bad-input: flipped expected bit reported as expected"
