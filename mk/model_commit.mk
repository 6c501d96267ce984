# ==============================================================================
# model_commit.mk
# Commit pipeline model runs and old-rule counterexamples
# ==============================================================================

COMMIT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
COMMIT_MODEL   := $(COMMIT_ROOT)/model/commit.m
COMMIT_BUILD   := $(COMMIT_ROOT)/build/commitmodel
COMMIT_RUMUR   ?= rumur
COMMIT_CC      ?= cc
COMMIT_THREADS ?= 4
COMMIT_LIMIT   ?= 300
COMMIT_LONG    ?= 900

.PHONY: model-commit model-commit-long

# ------------------------------------------------------------------------------
# Configurations, as overrides of the model's constants
# ------------------------------------------------------------------------------
COMMIT_CFG_flush := POWER_CUTS=false MOVES=false READS=false
COMMIT_CFG_moves := POWER_CUTS=false READS=false
COMMIT_CFG_reads := POWER_CUTS=false MOVES=false
COMMIT_CFG_power := MOVES=false READS=false
COMMIT_CFG_wide  := MOVES=false READS=false PROGRESS=false STRIPES=5 \
                    BLOCKS=1 ACCUMULATORS=1
COMMIT_CFG_pair  := POWER_CUTS=false PROGRESS=false
COMMIT_CFG_mixed := READS=false PROGRESS=false ACCUMULATORS=1
COMMIT_CFG_fault := POWER_CUTS=false MOVES=false READS=false SDRAM_FAULTS=true

# sed expressions for a list of NAME=VALUE overrides
commit_name  = $(word 1,$(subst =, ,$(1)))
commit_value = $(word 2,$(subst =, ,$(1)))
commit_sed   = $(foreach o,$(1),-e 's/^\([[:space:]]*$(call commit_name,$(o))[[:space:]]*:\)[^;]*;/\1 $(call commit_value,$(o));/')
commit_check = $(foreach o,$(1),grep -q '^[[:space:]]*$(call commit_name,$(o))[[:space:]]*: $(call commit_value,$(o));' $(2) || { echo "model-commit: override $(o) not applied"; exit 1; };)

# ------------------------------------------------------------------------------
# One run: $(1) run name, $(2) overrides, $(3) time limit in seconds
# ------------------------------------------------------------------------------
# A verifier that runs out of time returns 124, which no caller accepts.
define commit_run
@mkdir -p $(COMMIT_BUILD)
@command -v $(COMMIT_RUMUR) > /dev/null || { echo "model-commit: $(COMMIT_RUMUR) not found"; exit 1; }
@sed $(call commit_sed,$(2)) $(COMMIT_MODEL) > $(COMMIT_BUILD)/$(1).m
@$(call commit_check,$(2),$(COMMIT_BUILD)/$(1).m)
@$(COMMIT_RUMUR) --threads $(COMMIT_THREADS) $(COMMIT_BUILD)/$(1).m -o $(COMMIT_BUILD)/$(1).c
@$(COMMIT_CC) -O2 -mcx16 -o $(COMMIT_BUILD)/$(1) $(COMMIT_BUILD)/$(1).c -lpthread
@echo "model-commit: running $(1)"
@timeout $(3) $(COMMIT_BUILD)/$(1) > $(COMMIT_BUILD)/$(1).log 2>&1; \
	  echo $$? > $(COMMIT_BUILD)/$(1).rc
endef

# Rules as specified: the verifier must finish and report no error.
define commit_pass
commit-pass-$(1):
	$$(call commit_run,pass-$(1),$$(COMMIT_CFG_$(1)),$(2))
	@rc=$$$$(cat $$(COMMIT_BUILD)/pass-$(1).rc); \
	  if [ "$$$$rc" != 0 ] || ! grep -q "No error found" $$(COMMIT_BUILD)/pass-$(1).log; then \
	    echo "model-commit: pass-$(1) failed (exit $$$$rc)"; tail -n 20 $$(COMMIT_BUILD)/pass-$(1).log; exit 1; fi
	@grep "states, " $$(COMMIT_BUILD)/pass-$(1).log | grep -v thread | sed 's/^[[:space:]]*/model-commit: pass-$(1): /'
endef

# One old rule: the verifier must finish with an error carrying the message.
define commit_fault
commit-fault-$(1):
	$$(call commit_run,fault-$(1),$$(COMMIT_CFG_$(2)) $(3)=true,$$(COMMIT_LIMIT))
	@rc=$$$$(cat $$(COMMIT_BUILD)/fault-$(1).rc); \
	  if [ "$$$$rc" != 1 ] || ! grep -q "error(s) found" $$(COMMIT_BUILD)/fault-$(1).log; then \
	    echo "model-commit: fault-$(1) gave no counterexample (exit $$$$rc)"; tail -n 20 $$(COMMIT_BUILD)/fault-$(1).log; exit 1; fi
	@grep -qF '$(4)' $$(COMMIT_BUILD)/fault-$(1).log || \
	  { echo "model-commit: fault-$(1) failed for another reason"; grep -A2 "error trace for\|violated" $$(COMMIT_BUILD)/fault-$(1).log; exit 1; }
	@grep "states, " $$(COMMIT_BUILD)/fault-$(1).log | grep -v thread | sed 's/^[[:space:]]*/model-commit: fault-$(1): $(4), /'
endef

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
COMMIT_PASS := flush moves reads power wide fault

$(eval $(call commit_pass,flush,$(COMMIT_LIMIT)))
$(eval $(call commit_pass,moves,$(COMMIT_LIMIT)))
$(eval $(call commit_pass,reads,$(COMMIT_LIMIT)))
$(eval $(call commit_pass,power,$(COMMIT_LIMIT)))
$(eval $(call commit_pass,wide,$(COMMIT_LIMIT)))
$(eval $(call commit_pass,fault,$(COMMIT_LIMIT)))
$(eval $(call commit_pass,pair,$(COMMIT_LONG)))
$(eval $(call commit_pass,mixed,$(COMMIT_LONG)))

COMMIT_FAULTS := no-block-index later-wins no-index-check carrier-rule \
                 summary-first no-startup-carrier reseal-own-horizon \
                 killed-tag timer-retired-only carriers-counted \
                 one-carrier-stripe move-source-free startup-free-stripes \
                 fault-late-retire

$(eval $(call commit_fault,no-block-index,flush,OLD_NO_BLOCK_INDEX,one live entry per block in open stripes))
$(eval $(call commit_fault,later-wins,moves,OLD_LATER_WINS,table holds completed data))
$(eval $(call commit_fault,no-index-check,moves,OLD_NO_INDEX_CHECK,one live entry per block in open stripes))
$(eval $(call commit_fault,carrier-rule,flush,OLD_CARRIER_RULE,deadlock))
$(eval $(call commit_fault,summary-first,flush,OLD_SUMMARY_FIRST,summary matches the seal))
$(eval $(call commit_fault,no-startup-carrier,power,OLD_NO_STARTUP_CARRIER,after restart))
$(eval $(call commit_fault,reseal-own-horizon,wide,OLD_RESEAL_OWN_HORIZON,after restart))
$(eval $(call commit_fault,killed-tag,flush,OLD_KILLED_TAG,completed writes are acknowledged))
$(eval $(call commit_fault,timer-retired-only,flush,OLD_TIMER_RETIRED_ONLY,deadlock))
$(eval $(call commit_fault,carriers-counted,flush,OLD_CARRIERS_COUNTED,image goes quiet))
$(eval $(call commit_fault,one-carrier-stripe,flush,OLD_ONE_CARRIER_STRIPE,deadlock))
$(eval $(call commit_fault,move-source-free,moves,OLD_MOVE_SOURCE_FREE,table holds completed data))
$(eval $(call commit_fault,startup-free-stripes,power,OLD_STARTUP_FREE_STRIPES,image goes quiet))
$(eval $(call commit_fault,fault-late-retire,fault,OLD_FAULT_LATE_RETIRE,nothing retires after the fault))

model-commit: $(addprefix commit-pass-,$(COMMIT_PASS)) $(addprefix commit-fault-,$(COMMIT_FAULTS))
	@echo "model-commit: $(words $(COMMIT_PASS)) configurations passed, $(words $(COMMIT_FAULTS)) old rules refuted"

# Combinations that take longer than the five-minute budget of one run
model-commit-long: commit-pass-pair commit-pass-mixed
