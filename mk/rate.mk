# ==============================================================================
# rate.mk : sustained write and read rate run (outside CI)
# ==============================================================================

RATE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RATE_BUILD := $(RATE_ROOT)/build/rate
RATE_ARGS  ?=

.PHONY: rate rate-mix

# Builds tb_rate into build/rate and runs it at 300 MB/s of writes and
# 150 MB/s of reads, unless RATE_ARGS gives other plusargs
rate:
	@mkdir -p $(RATE_BUILD)
	cd $(RATE_ROOT) && python3 tests/rate/run_rate.py --build $(RATE_BUILD) $(RATE_ARGS)

# Host writes and relocation of 150 MB/s each, whose relocation reads are the
# 150 MB/s of reads, over a window of 36 seals. RATE_ARGS goes first because
# the first of two equal plusargs wins.
RATE_MIX_ARGS := +write_mbps=150 +relocate_mbps=150 +read_mbps=0 +warmup_seals=8 \
                 +measure_seals=36 +timeout_us=90000

rate-mix:
	@mkdir -p $(RATE_BUILD)
	cd $(RATE_ROOT) && python3 tests/rate/run_rate.py --build $(RATE_BUILD) --log rate_mix.log \
	  --wall-limit 7200 $(RATE_ARGS) $(RATE_MIX_ARGS)
