# Testbench of the watermark ECO on release 1.0's RTL

ECO_BENCH_RELEASE := $(ECO)/bench_release
ECO_BENCH_PLUSARGS ?= +test=watermark +seed=13
ECO_BENCH_CELLS = eco/bench_cells.sv

# Bench and RTL files of a copy, as its design description lists them
eco_bench_files = $(shell python3 -c "import json; d = json.load(open('$(1)/designs/sb_bank.json')); print(' '.join(d['files'] + d['bench']['files']))")

# Copy the sources with the testbench patch alone
$(ECO_BENCH_RELEASE).hash: FORCE
	$(call eco_stamp,testbench only,eco/source.py eco/watermark/testbench.patch $$(find rtl tb model tests designs -type f | LC_ALL=C sort))

$(ECO_BENCH_RELEASE)/designs/sb_bank.json: $(ECO_BENCH_RELEASE).hash
	python3 eco/source.py --out $(ECO_BENCH_RELEASE) eco/watermark/testbench.patch

# Build the bench with Verilator
# The kit's cell models are tables that Verilator does not time as the kit
# does, so the two cells of the synchronizers and clock gates have plain
# models here. The largest generated file took over half an hour at -O1, so
# the bench is built at -O0, which is fast enough for single runs.
$(ECO_BENCH_RELEASE)/obj/bench: $(ECO_BENCH_RELEASE)/designs/sb_bank.json $(ECO_BENCH_CELLS)
	@echo "eco bench: building the release 1.0 bench, log in $(ECO_BENCH_RELEASE)/build.log"
	@verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY --cc --main --exe --top-module sortie_sb_tb -o bench --x-initial unique \
	  --x-assign unique --output-groups 4 --output-split-cfuncs 1000 --Mdir $(ECO_BENCH_RELEASE)/obj \
	  $(ECO_BENCH_RELEASE)/rtl/models/fakeregfile_128x64.v $(ECO_BENCH_CELLS) $(call eco_bench_files,$(ECO_BENCH_RELEASE)) \
	  > $(ECO_BENCH_RELEASE)/build.log 2>&1 || { tail -n 20 $(ECO_BENCH_RELEASE)/build.log; exit 1; }
	@$(MAKE) --no-print-directory -s -C $(ECO_BENCH_RELEASE)/obj -f Vsortie_sb_tb.mk -j $(THREADS) \
	  OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >> $(ECO_BENCH_RELEASE)/build.log 2>&1 || \
	  { tail -n 20 $(ECO_BENCH_RELEASE)/build.log; exit 1; }
	@echo "eco bench: built"

# Run the bench on release 1.0's RTL and show its lines of progress
eco_bench_run = @echo "eco bench: $(1) on release 1.0, log in $(ECO_BENCH_RELEASE)/run.log"; \
	$(ECO_BENCH_RELEASE)/obj/bench +verilator+seed+1 $(1) +period_ns=1 > $(ECO_BENCH_RELEASE)/run.log 2>&1; \
	grep -E "^(PROGRESS|ERROR|WATCHDOG|BENCH)" $(ECO_BENCH_RELEASE)/run.log | tail -n 30

# Run one bench run and give its verdict
eco-bench-release-run: $(ECO_BENCH_RELEASE)/obj/bench
	$(call eco_bench_run,$(ECO_BENCH_PLUSARGS))
	@tail -n 5 $(ECO_BENCH_RELEASE)/run.log | grep -q "^BENCH PASS$$"

# Judge a log of the watermark run on release 1.0
# The run must stop on the watchdog after the progress line of the
# watermark hold case and before that of any later case or test, so the
# verdict passes only when the bench fails in exactly that way.
define eco_bench_verdict
	@if grep -q "^BENCH PASS$$" $(1); then \
	  echo "eco bench: FAIL, the watermark test passed on release 1.0"; exit 1; \
	fi
	@grep -q "^BENCH FAIL: watchdog stopped the run" $(1) || \
	  { echo "eco bench: FAIL, the run on release 1.0 did not stop on the watchdog"; exit 1; }
	@stage=$$(awk '/^PROGRESS cycle [0-9]+: (case|test) / { sub(/^PROGRESS cycle [0-9]+: /, ""); stage = $$0 } \
	  /^BENCH FAIL: watchdog stopped the run/ { print stage; exit }' $(1)); \
	  case "$$stage" in \
	    "case watermark_hold "*) echo "eco bench: the watchdog stopped the run in $$stage";; \
	    *) echo "eco bench: FAIL, the watchdog stopped the run in $${stage:-no case}, not in the watermark hold case"; exit 1;; \
	  esac
	@echo "eco bench: the watermark hold case stops on the watchdog on release 1.0, as it must"
endef

# Show that the failing case of the ECO hangs on release 1.0
eco-bench-release: $(ECO_BENCH_RELEASE)/obj/bench
	$(call eco_bench_run,+test=watermark +seed=13)
	$(call eco_bench_verdict,$(ECO_BENCH_RELEASE)/run.log)

# Show that the verdict fails on a log that stops in the saturation case
eco-bench-release-bad:
	@mkdir -p $(ECO_BENCH_RELEASE)
	@if $(MAKE) --no-print-directory -s ECO_BENCH_LOG=tests/cases/eco_bench_stop_in_saturation.log \
	    eco-bench-release-verdict > $(ECO_BENCH_RELEASE)/bad.log 2>&1; then \
	  cat $(ECO_BENCH_RELEASE)/bad.log; echo "eco-bench-release-bad: the verdict passed a stop outside the hold case"; exit 1; \
	fi
	@grep -F "FAIL, the watchdog stopped the run in case watermark_saturation" $(ECO_BENCH_RELEASE)/bad.log || \
	  { cat $(ECO_BENCH_RELEASE)/bad.log; echo "eco-bench-release-bad: the verdict failed, but not on the case"; exit 1; }
	@echo "eco-bench-release-bad: the verdict failed as it must"

# Judge a saved log given as ECO_BENCH_LOG
eco-bench-release-verdict:
	$(call eco_bench_verdict,$(ECO_BENCH_LOG))

.PHONY: eco-bench-release eco-bench-release-run eco-bench-release-bad eco-bench-release-verdict
