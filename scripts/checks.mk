# Project checks

RESET_CHECK_OUT ?= build/reset_check
RESET_CHECK_BAD_OUT ?= build/reset_check_bad
RESET_CHECK_BAD_CASE := tests/cases/reset_check_skid_valid_no_reset.patch

# Four-state reset simulation of the top
check-reset:
	RESET_CHECK_OUT=$(RESET_CHECK_OUT) bash scripts/reset_check.sh

# Show that the check fails when the drain skid's valid bits lose their reset
check-reset-bad:
	@mkdir -p $(RESET_CHECK_BAD_OUT)
	@if RESET_CHECK_OUT=$(RESET_CHECK_BAD_OUT) bash scripts/reset_check.sh $(RESET_CHECK_BAD_CASE) > $(RESET_CHECK_BAD_OUT).log 2>&1; then \
	  cat $(RESET_CHECK_BAD_OUT).log; echo "check-reset-bad: the check passed a design without the skid reset"; exit 1; \
	fi
	@grep -m 1 "drain0_valid is unknown" $(RESET_CHECK_BAD_OUT).log
	@echo "check-reset-bad: the check failed as it must"

.PHONY: check-reset check-reset-bad

SCAN_SHIFT_OUT ?= build/scripts_a/scan_shift
LATENCY_OUT ?= build/scripts_a/latency
LAYOUT_FIGURES_OUT ?= build/scripts_a/layout_figures
LAYOUT_FIGURES_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Scan shift simulation through every chain of each level
check-scan-shift: check-scan-shift-sb_bank check-scan-shift-sortie_sb

check-scan-shift-sb_bank:
	python3 scripts/scan_shift.py --level sb_bank --out $(SCAN_SHIFT_OUT)/sb_bank

check-scan-shift-sortie_sb:
	python3 scripts/scan_shift.py --level sortie_sb --out $(SCAN_SHIFT_OUT)/sortie_sb

# Show that the check fails when a scan net of bank chain 1 is swapped with one of chain 2
check-scan-shift-bad:
	@mkdir -p $(SCAN_SHIFT_OUT)/bad
	python3 scripts/scan_shift.py --level sb_bank --out $(SCAN_SHIFT_OUT)/bad --netlist-only
	python3 tests/cases/scan_shift_swap.py $(SCAN_SHIFT_OUT)/bad/sb_bank.v $(SCAN_SHIFT_OUT)/bad/sb_bank_swapped.v
	@if python3 scripts/scan_shift.py --level sb_bank --out $(SCAN_SHIFT_OUT)/bad \
	    --bank-netlist $(SCAN_SHIFT_OUT)/bad/sb_bank_swapped.v > $(SCAN_SHIFT_OUT)/bad.log 2>&1; then \
	  cat $(SCAN_SHIFT_OUT)/bad.log; echo "check-scan-shift-bad: the check passed swapped scan nets"; exit 1; \
	fi
	@grep -F "FAIL scan_out[1] shows the pattern of scan_in[2]" $(SCAN_SHIFT_OUT)/bad.log || \
	  { cat $(SCAN_SHIFT_OUT)/bad.log; echo "check-scan-shift-bad: the check failed, but not on the swapped chains"; exit 1; }
	@echo "check-scan-shift-bad: the check failed as it must"

# Probe and fence latency from the testbench's latency run
# Give LATENCY_LOG to read a saved log of that run instead of running the bench.
LATENCY_LOG ?=
check-latency:
	python3 scripts/latency.py $(if $(LATENCY_LOG),--log $(LATENCY_LOG),--run $(LATENCY_OUT)/signoff-bench)

# Show that the check fails on a log in which one bank answers a cycle late
check-latency-bad:
	@mkdir -p $(LATENCY_OUT)
	@if python3 scripts/latency.py --log tests/cases/latency_spread.log > $(LATENCY_OUT)/bad.log 2>&1; then \
	  cat $(LATENCY_OUT)/bad.log; echo "check-latency-bad: the check passed a spread of one cycle"; exit 1; \
	fi
	@grep -F "FAIL probe latency spread is 1," $(LATENCY_OUT)/bad.log || \
	  { cat $(LATENCY_OUT)/bad.log; echo "check-latency-bad: the check failed, but not on the spread"; exit 1; }
	@echo "check-latency-bad: the check failed as it must"

# SLVT share, utilization, channels and partition placement of both levels
check-layout-figures:
	python3 scripts/layout_figures.py

# Show that the check fails on a top whose banks 5 and 6 stand 14 um apart
check-layout-figures-bad:
	@mkdir -p $(LAYOUT_FIGURES_OUT)
	@if python3 scripts/layout_figures.py --level sortie_sb --def tests/cases/layout_figures_wide_channel.def \
	    --lef $(LAYOUT_FIGURES_TECH_LEF) --lef tests/cases/layout_figures_bank.lef > $(LAYOUT_FIGURES_OUT)/bad.log 2>&1; then \
	  cat $(LAYOUT_FIGURES_OUT)/bad.log; echo "check-layout-figures-bad: the check passed a wide channel"; exit 1; \
	fi
	@grep -F "FAIL the channel between u_bank5 and u_bank6 is 14.088 um wide" $(LAYOUT_FIGURES_OUT)/bad.log || \
	  { cat $(LAYOUT_FIGURES_OUT)/bad.log; echo "check-layout-figures-bad: the check failed, but not on the wide channel"; exit 1; }
	@test "$$(grep -c 'FAIL the channel' $(LAYOUT_FIGURES_OUT)/bad.log)" -eq 1 || \
	  { cat $(LAYOUT_FIGURES_OUT)/bad.log; echo "check-layout-figures-bad: channels within the limit were failed too"; exit 1; }
	@echo "check-layout-figures-bad: the check failed as it must"

.PHONY: check-scan-shift check-scan-shift-sb_bank check-scan-shift-sortie_sb check-scan-shift-bad \
  check-latency check-latency-bad check-layout-figures check-layout-figures-bad

BUMP_POINTS_FLOORPLAN ?= $(SORTIE_SB_BUILD)/floorplan.rpt
BUMP_POINTS_OUT ?= build/scripts_a/bump_points
BUMP_POINTS_BAD_CASE := tests/cases/bump_points_wide_strip.rpt

# Feed points of the top's [power] table against the strip of the built floorplan
check-bump-points: $(BUMP_POINTS_FLOORPLAN)
	python3 scripts/bump_points.py --floorplan $(BUMP_POINTS_FLOORPLAN) --check signoff/sortie_sb.shared.toml

# Write the script's feed points for the built floorplan into the [power] table
bump-points: $(BUMP_POINTS_FLOORPLAN)
	python3 scripts/bump_points.py --floorplan $(BUMP_POINTS_FLOORPLAN) --update signoff/sortie_sb.shared.toml

# Show that the check fails on the floorplan report of a strip 16 um wider
check-bump-points-bad:
	@mkdir -p $(BUMP_POINTS_OUT)
	@if python3 scripts/bump_points.py --floorplan $(BUMP_POINTS_BAD_CASE) --check signoff/sortie_sb.shared.toml \
	    > $(BUMP_POINTS_OUT)/bad.log 2>&1; then \
	  cat $(BUMP_POINTS_OUT)/bad.log; echo "check-bump-points-bad: the check passed the feed points of another strip"; exit 1; \
	fi
	@grep -F "FAIL the committed lists differ from the script's" $(BUMP_POINTS_OUT)/bad.log || \
	  { cat $(BUMP_POINTS_OUT)/bad.log; echo "check-bump-points-bad: the check failed, but not on the lists"; exit 1; }
	@echo "check-bump-points-bad: the check failed as it must"

.PHONY: check-bump-points bump-points check-bump-points-bad
