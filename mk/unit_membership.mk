# ==============================================================================
# unit_membership.mk : membership unit against the reference record format
# ==============================================================================

MEMBERSHIP_MK    := $(abspath $(lastword $(MAKEFILE_LIST)))
MEMBERSHIP_ROOT  := $(abspath $(dir $(MEMBERSHIP_MK))..)
MEMBERSHIP_BUILD ?= $(MEMBERSHIP_ROOT)/build/unit_membership
MEMBERSHIP_TB    := $(MEMBERSHIP_ROOT)/tests/unit/membership

# Every unit is named, so a missing file stops the build
MEMBERSHIP_RTL := $(addprefix $(MEMBERSHIP_ROOT)/rtl/, common/raid_pkg.sv core/member_status_broadcast.sv \
  core/membership.sv)
MEMBERSHIP_REF := $(addprefix $(MEMBERSHIP_ROOT)/ref/, gf256.cpp parity.cpp secded.cpp crc32.cpp \
  summary.cpp scoreboard.cpp array_model.cpp dpi.cpp)
MEMBERSHIP_BENCH := $(MEMBERSHIP_TB)/tb_membership.sv $(MEMBERSHIP_ROOT)/tests/unit/write_path/tb_exit.cpp

MEMBERSHIP_BIN     := $(MEMBERSHIP_BUILD)/tb_membership
MEMBERSHIP_PASS    := '^[1-9][0-9]* passed, 0 failed$$'
MEMBERSHIP_SUMMARY := '^[0-9]+ passed, [0-9]+ failed$$'
MEMBERSHIP_FLIPPED := 'FAIL.*expected value flipped by \+flip_expected'

.PHONY: unit-membership membership-run membership-bad-input

# The bad-input run goes first, so the last line printed is a real summary
unit-membership: membership-bad-input membership-run

$(MEMBERSHIP_BIN): $(MEMBERSHIP_RTL) $(MEMBERSHIP_BENCH) $(MEMBERSHIP_REF) $(wildcard $(MEMBERSHIP_ROOT)/ref/*.h)
	@mkdir -p $(MEMBERSHIP_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_membership -Mdir $(MEMBERSHIP_BUILD) -o tb_membership \
	  -CFLAGS "-std=c++17 -O2 -I$(MEMBERSHIP_ROOT)/ref" \
	  $(MEMBERSHIP_RTL) $(MEMBERSHIP_BENCH) $(MEMBERSHIP_REF) > $(MEMBERSHIP_BUILD)/build.log 2>&1 || \
	  { tail -30 $(MEMBERSHIP_BUILD)/build.log; exit 1; }

# A run passes with a zero exit status, a passing summary as its last line
# and no assertion message from the RTL.
membership-run: $(MEMBERSHIP_BIN)
	@$< +verilator+error+limit+1000000 > $(MEMBERSHIP_BUILD)/run.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(MEMBERSHIP_BUILD)/run.log | head -40; \
	grep -m 20 '%Error' $(MEMBERSHIP_BUILD)/run.log; \
	errors=$$(grep -c '%Error' $(MEMBERSHIP_BUILD)/run.log); \
	echo "membership-run: $$errors RTL assertion messages"; \
	tail -1 $(MEMBERSHIP_BUILD)/run.log; \
	test $$status -eq 0 && test $$errors -eq 0 && tail -1 $(MEMBERSHIP_BUILD)/run.log | grep -Eq $(MEMBERSHIP_PASS)

# One expected generation flipped: the run must fail and name it
membership-bad-input: $(MEMBERSHIP_BIN)
	@if $< +verilator+error+limit+1000000 +flip_expected > $(MEMBERSHIP_BUILD)/bad_input.log 2>&1; then \
	  echo "membership-bad-input: a flipped expected generation was accepted"; exit 1; fi
	@tail -1 $(MEMBERSHIP_BUILD)/bad_input.log | grep -Eq $(MEMBERSHIP_SUMMARY) || \
	  { echo "membership-bad-input: the run ended without a summary"; exit 1; }
	@grep -Eq $(MEMBERSHIP_FLIPPED) $(MEMBERSHIP_BUILD)/bad_input.log || \
	  { echo "membership-bad-input: the flipped generation was not reported"; exit 1; }
	@echo "membership-bad-input: flipped expected generation reported as expected"
