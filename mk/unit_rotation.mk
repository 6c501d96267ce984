# ==============================================================================
# unit_rotation.mk : exhaustive parity rotation check
# ==============================================================================

ROT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ROT_BUILD := $(ROT_ROOT)/build/rotation
ROT_PKG   := $(ROT_ROOT)/rtl/common/raid_pkg.sv
ROT_BENCH := $(ROT_ROOT)/tests/unit/rotation/tb_rotation.sv
ROT_PASS  := '^[1-9][0-9]* passed, 0 failed$$'
ROT_FAIL  := '^[0-9]+ passed, [1-9][0-9]* failed$$'

.PHONY: unit-rotation rotation-bad-table

# The bad-table run goes first, so the last line printed is the real summary.
# Icarus ends its log with a $finish line, so the summary is found by grep.
unit-rotation: rotation-bad-table
	@mkdir -p $(ROT_BUILD)
	iverilog -g2012 -s tb_rotation -o $(ROT_BUILD)/tb_rotation.vvp $(ROT_PKG) $(ROT_BENCH)
	@vvp -n $(ROT_BUILD)/tb_rotation.vvp > $(ROT_BUILD)/run.log 2>&1; status=$$?; \
	grep -E '^(INFO|FAIL)' $(ROT_BUILD)/run.log; grep -E $(ROT_FAIL)'|'$(ROT_PASS) $(ROT_BUILD)/run.log; \
	test $$status -eq 0 && grep -Eq $(ROT_PASS) $(ROT_BUILD)/run.log && ! grep -q '^FAIL' $(ROT_BUILD)/run.log

# ------------------------------------------------------------------------------
# Bad input: one entry of the nibble residue table moved
# ------------------------------------------------------------------------------
# Nibble 13 is taken out of the residue 1 row, so it falls to residue 2. The
# copy must differ from the package and the run must fail with its summary.
rotation-bad-table: $(ROT_PKG) $(ROT_BENCH)
	@mkdir -p $(ROT_BUILD)
	@sed -e "s/4'd1, 4'd4, 4'd7, 4'd10, 4'd13:  /4'd1, 4'd4, 4'd7, 4'd10:         /" \
	  $(ROT_PKG) > $(ROT_BUILD)/raid_pkg_bad_table.sv
	@if cmp -s $(ROT_PKG) $(ROT_BUILD)/raid_pkg_bad_table.sv; then \
	  echo "rotation-bad-table: the residue table entry was not found"; exit 1; fi
	@iverilog -g2012 -s tb_rotation -o $(ROT_BUILD)/tb_rotation_bad_table.vvp \
	  $(ROT_BUILD)/raid_pkg_bad_table.sv $(ROT_BENCH)
	@if vvp -n $(ROT_BUILD)/tb_rotation_bad_table.vvp > $(ROT_BUILD)/bad_table.log 2>&1 && \
	  grep -Eq $(ROT_PASS) $(ROT_BUILD)/bad_table.log; then \
	  echo "rotation-bad-table: a wrong residue table was accepted"; exit 1; fi
	@grep -Eq $(ROT_FAIL) $(ROT_BUILD)/bad_table.log || \
	  { echo "rotation-bad-table: the run ended without a summary"; exit 1; }
	@grep -m 1 '^INFO' $(ROT_BUILD)/bad_table.log
	@echo "rotation-bad-table: wrong residue table rejected as expected"
