# ==============================================================================
# top.mk : top-level testbench and four-state run
# ==============================================================================

TOP_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOP_BUILD := $(TOP_ROOT)/build/top
TOP_TESTS := $(TOP_ROOT)/tests/top

.PHONY: top-test top-test-full top-four-state top-four-state-bad

# Runs at a time, every core but two when not set
TOP_JOBS  ?=
TOP_FLAGS := $(if $(TOP_JOBS),--jobs $(TOP_JOBS))

# Builds tb_top once with Verilator and runs the CI set of cases and planted inputs
top-test:
	@mkdir -p $(TOP_BUILD)
	cd $(TOP_ROOT) && python3 $(TOP_TESTS)/run_tests.py --build $(TOP_BUILD) $(TOP_FLAGS)

# The CI set and the runs outside it
top-test-full:
	@mkdir -p $(TOP_BUILD)
	cd $(TOP_ROOT) && python3 $(TOP_TESTS)/run_tests.py --build $(TOP_BUILD) --full $(TOP_FLAGS)

# ------------------------------------------------------------------------------
# Four-state run under Icarus
# ------------------------------------------------------------------------------
TOP_RTL   = $(addprefix $(TOP_ROOT)/, $(shell sed -e 's/\#.*//' $(TOP_ROOT)/rtl/files.f))
TOP_BENCH := $(TOP_ROOT)/tests/tb/ecp5/ecp5_models.sv $(TOP_ROOT)/tests/tb/models/link_peer.sv \
  $(TOP_ROOT)/tests/tb/models/sdram_model.sv $(TOP_TESTS)/tb_four_state.sv
TOP_VVP   := $(TOP_BUILD)/four_state.vvp

$(TOP_VVP): $(TOP_ROOT)/rtl/files.f $(TOP_RTL) $(TOP_BENCH) $(TOP_TESTS)/tb_config.svh
	@mkdir -p $(TOP_BUILD)
	iverilog -g2012 -I$(TOP_TESTS) -s tb_four_state -o $@ $(TOP_RTL) $(TOP_BENCH)

# The planted X must be caught first, so the real verdict is the last line.
# An $error of the RTL fails the run as well.
top-four-state: top-four-state-bad
	vvp -n $(TOP_VVP) > $(TOP_BUILD)/four_state.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|NOTE|PASS|FAIL)' $(TOP_BUILD)/four_state.log | head -16; \
	  test $$status -eq 0 && grep -qx 'PASS four_state' $(TOP_BUILD)/four_state.log && \
	  ! grep -q '^ERROR' $(TOP_BUILD)/four_state.log

top-four-state-bad: $(TOP_VVP)
	@vvp -n $(TOP_VVP) +four_state_force_x > $(TOP_BUILD)/four_state_bad.log 2>&1; \
	  if grep -qx 'PASS four_state' $(TOP_BUILD)/four_state_bad.log; then \
	    echo "top-four-state: a forced X on emmc_clk[3] was not caught"; exit 1; fi; \
	  grep -q '^FAIL four_state' $(TOP_BUILD)/four_state_bad.log || \
	    { echo "top-four-state: the forced-X run ended without a verdict"; \
	      tail -5 $(TOP_BUILD)/four_state_bad.log; exit 1; }; \
	  grep -q '^ERROR .*: emmc_clk is unknown' $(TOP_BUILD)/four_state_bad.log || \
	    { echo "top-four-state: the forced-X run failed without naming emmc_clk"; exit 1; }
	@echo "top-four-state: forced X on emmc_clk[3] caught as required"
