# Sign-off of every level and the hand-off views

SIGNOFF_OUT ?= build/signoff_run
HANDOFF ?= build/handoff

# Flat timing inputs, the final layouts of both levels
FLAT_TIMING_OUT ?= build/flat_timing
FLAT_TOP_NETLIST ?= build/sortie_sb/final.v
FLAT_BANK_NETLIST ?= build/sb_bank/final.v
FLAT_BUDGETS ?= signoff/sb_bank.toml
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# Parasitics of each level, % standing for the corner
# FLAT_PARASITICS = none runs without SPEF, on placed databases, and
# signs off nothing.
FLAT_PARASITICS ?= spef
FLAT_TOP_SPEF ?= build/sortie_sb/final_%.spef
FLAT_BANK_SPEF ?= build/sb_bank/final_%.spef
flat_spefs = $(if $(filter spef,$(FLAT_PARASITICS)),$(subst %,$(1),$(FLAT_TOP_SPEF)) $(subst %,$(1),$(FLAT_BANK_SPEF)))

FLAT_TIMING_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(call flat_spefs,$(corner))) \
  constraints/sortie_sb.func.sdc constraints/sortie_sb.shift.sdc $(FLAT_BUDGETS) \
  scripts/flat_timing.tcl scripts/budgets.tcl scripts/budgets.py
FLAT_TIMING_MISSING = $(filter-out $(wildcard $(FLAT_TIMING_INPUTS)),$(FLAT_TIMING_INPUTS))

# Files whose dates bring the sessions up to date
# A build whose stages make must not visit gives a stamp of the inputs'
# content instead, since the inputs' own rules would rebuild them.
FLAT_TIMING_DEPENDS ?= $(wildcard $(FLAT_TIMING_INPUTS))

# Convert the bank's port budgets for the timing sessions
$(FLAT_TIMING_OUT)/budgets.tcl: $(FLAT_BUDGETS) scripts/budgets.py $(if $(FLAT_TIMING_MISSING),FORCE)
	@mkdir -p $(@D)
	python3 scripts/budgets.py tcl $(FLAT_BUDGETS) $@

# Time one mode at one corner, and measure the budgets in the same session
# A session that ends without its verdicts fails here, and the verdicts
# themselves are judged by the checks below.
$(FLAT_TIMING_OUT)/%/timing.txt: $(FLAT_TIMING_DEPENDS) $(FLAT_TIMING_OUT)/budgets.tcl \
  $(if $(FLAT_TIMING_MISSING),FORCE)
	@if [ -n "$(FLAT_TIMING_MISSING)" ]; then echo "flat timing $*: missing $(FLAT_TIMING_MISSING)"; exit 1; fi
	@mkdir -p $(@D)
	@rm -f $(@D)/timing.txt $(@D)/budgets.txt
	@echo "flat timing $*: running, log in $(@D)/session.log"
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	  MODE=$$mode CORNER=$$corner OUT=$(@D) TOP_NETLIST=$(FLAT_TOP_NETLIST) BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  TOP_SPEF=$(word 1,$(call flat_spefs,$$corner)) BANK_SPEF=$(word 2,$(call flat_spefs,$$corner)) \
	  BUDGET_FILE=$(FLAT_TIMING_OUT)/budgets.tcl EXTRA_SDC=$(FLAT_EXTRA_SDC) \
	  sta -no_init -exit scripts/flat_timing.tcl > $(@D)/session.log 2>&1; \
	  grep "^flat_timing" $(@D)/session.log
	@grep -q "^verdict" $@ && grep -q "^verdict" $(@D)/budgets.txt || \
	  { tail -n 20 $(@D)/session.log; echo "flat timing $*: the session ended without its verdicts"; exit 1; }

flat-timing-sessions: $(foreach session,$(FLAT_SESSIONS),$(FLAT_TIMING_OUT)/$(session)/timing.txt)

# Flat timing of both levels in every mode at SS and FF
check-flat-timing: flat-timing-sessions
	python3 scripts/flat_timing_report.py $(addprefix $(FLAT_TIMING_OUT)/,$(FLAT_SESSIONS))

# Bank port budgets in all eight placed contexts
check-budgets: flat-timing-sessions
	python3 scripts/budgets.py report $(addprefix $(FLAT_TIMING_OUT)/,$(FLAT_SESSIONS))

# Show that flat timing fails with a core clock that no layout meets
FLAT_BAD_OUT ?= build/flat_timing_bad
check-flat-timing-bad:
	@rm -rf $(FLAT_BAD_OUT)
	@$(MAKE) --no-print-directory FLAT_TIMING_OUT=$(FLAT_BAD_OUT) FLAT_MODES=func FLAT_CORNERS=SS \
	  FLAT_EXTRA_SDC=tests/cases/flat_timing_fast_clock.sdc flat-timing-sessions
	@if python3 scripts/flat_timing_report.py $(FLAT_BAD_OUT)/func_SS > $(FLAT_BAD_OUT)/report.log 2>&1; then \
	  cat $(FLAT_BAD_OUT)/report.log; echo "check-flat-timing-bad: the check passed a 250 ps core clock"; exit 1; \
	fi
	@cat $(FLAT_BAD_OUT)/report.log
	@grep -q "FAIL func SS: setup WNS" $(FLAT_BAD_OUT)/report.log || \
	  { echo "check-flat-timing-bad: the check failed, but not on setup"; exit 1; }
	@echo "check-flat-timing-bad: the check failed as it must"

# Show that the budget check fails on a lane budget that the context breaks
BUDGETS_BAD_OUT ?= build/budgets_bad
check-budgets-bad:
	@rm -rf $(BUDGETS_BAD_OUT)
	@$(MAKE) --no-print-directory FLAT_TIMING_OUT=$(BUDGETS_BAD_OUT) FLAT_MODES=func FLAT_CORNERS=SS \
	  FLAT_BUDGETS=tests/cases/budgets_tight_lanes.toml flat-timing-sessions
	@if python3 scripts/budgets.py report $(BUDGETS_BAD_OUT)/func_SS > $(BUDGETS_BAD_OUT)/report.log 2>&1; then \
	  cat $(BUDGETS_BAD_OUT)/report.log; echo "check-budgets-bad: the check passed lanes budgeted at 50 ps"; exit 1; \
	fi
	@grep -E "MISS|FAIL" $(BUDGETS_BAD_OUT)/report.log | head -n 20
	@grep -q "lane\*.*MISS" $(BUDGETS_BAD_OUT)/report.log || \
	  { echo "check-budgets-bad: the check failed, but not on the lanes"; exit 1; }
	@echo "check-budgets-bad: the check failed as it must"

# Build both levels of release 1.0 to GDS and its ECO on them, run signoff
# on all four and every own check on both builds
# Every step runs even after a failure, so that one run shows every miss.
# A step whose inputs failed to build then fails on their absence. A level
# passes only with SIGNOFF PASS, since OPEN leaves items pending. The
# bank's sign-offs and its ECO run beside the top's build, and the own
# checks beside the top's two sign-offs, each at its own pinned thread
# count. The top's levels check reads its bank's sign-off, so each top
# waits for its bank.
SIGNOFF_BANK_STAGES ?= synth floorplan pdn place clock route eco final views
SIGNOFF_TOP_STAGES ?= synth floorplan pdn place clock route final views
SIGNOFF_CHECKS ?= check-floorplan-sb_bank check-flat-timing check-budgets check-ir-spread check-bump-points check-scan-shift check-reset check-latency check-layout-figures
SIGNOFF_ECO_CHECKS ?= eco-check-flat-timing eco-check-budgets eco-check-ir-spread eco-check-scan-shift eco-check-reset \
  eco-check-latency eco-check-layout-figures
SIGNOFF_BANK_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 6
SIGNOFF_ECO_TOP_JOBS ?= 6

# Give --record to write the measured figures once they have moved on purpose
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := $(SIGNOFF_OUT)/steps

define newline


endef

# Run one step and record its result, with an optional line that its log
# must hold to pass
define signoff_step
	@mkdir -p $(SIGNOFF_STEPS)
	@echo "signoff step $(1): started $$(date -u +%H:%M:%S), log in $(SIGNOFF_OUT)/$(1).log"
	@if $(2) > $(SIGNOFF_OUT)/$(1).log 2>&1; then status=PASS; else status=FAIL; fi; \
	  $(if $(3),grep -q "$(3)" $(SIGNOFF_OUT)/$(1).log || status=FAIL;) \
	  echo "$(1) $$status" >> $(SIGNOFF_OUT)/steps.txt; \
	  echo "signoff step $(1): $$status $$(date -u +%H:%M:%S)"; \
	  if [ $$status = FAIL ]; then tail -n 15 $(SIGNOFF_OUT)/$(1).log; fi
	@touch $(SIGNOFF_STEPS)/$(1)
endef

$(SIGNOFF_STEPS)/build-sb_bank:
	$(call signoff_step,build-sb_bank,$(MAKE) --no-print-directory THREADS=$(THREADS) $(addsuffix -sb_bank,$(SIGNOFF_BANK_STAGES)))

$(SIGNOFF_STEPS)/build-sortie_sb: $(SIGNOFF_STEPS)/build-sb_bank
	$(call signoff_step,build-sortie_sb,$(MAKE) --no-print-directory THREADS=$(THREADS) $(addsuffix -sortie_sb,$(SIGNOFF_TOP_STAGES)))

$(SIGNOFF_STEPS)/signoff-sb_bank: $(SIGNOFF_STEPS)/build-sb_bank
	$(call signoff_step,signoff-sb_bank,signoff run signoff/sb_bank.toml -j $(SIGNOFF_BANK_JOBS) $(SIGNOFF_ARGS),SIGNOFF PASS)

$(SIGNOFF_STEPS)/signoff-sortie_sb: $(SIGNOFF_STEPS)/build-sortie_sb $(SIGNOFF_STEPS)/signoff-sb_bank
	$(call signoff_step,signoff-sortie_sb,signoff run signoff/sortie_sb.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_ARGS),SIGNOFF PASS)

# Run the own checks one after another
$(SIGNOFF_STEPS)/checks: $(SIGNOFF_STEPS)/build-sortie_sb
	$(foreach check,$(SIGNOFF_CHECKS),$(call signoff_step,$(check),$(MAKE) --no-print-directory $(check))$(newline))
	@touch $@

# Edit the release's bank by the watermark ECO, and take the top's layout
# with the edited bank's views
$(SIGNOFF_STEPS)/build-sb_bank-eco: $(SIGNOFF_STEPS)/build-sb_bank
	$(call signoff_step,build-sb_bank-eco,$(MAKE) --no-print-directory THREADS=$(THREADS) eco-source watermark-sb_bank)

$(SIGNOFF_STEPS)/build-sortie_sb-eco: $(SIGNOFF_STEPS)/build-sortie_sb $(SIGNOFF_STEPS)/build-sb_bank-eco
	$(call signoff_step,build-sortie_sb-eco,$(MAKE) --no-print-directory THREADS=$(THREADS) watermark-sortie_sb)

$(SIGNOFF_STEPS)/signoff-sb_bank-eco: $(SIGNOFF_STEPS)/build-sb_bank-eco
	$(call signoff_step,signoff-sb_bank-eco,signoff run signoff/sb_bank-eco.toml -j $(SIGNOFF_BANK_JOBS) $(SIGNOFF_ARGS),SIGNOFF PASS)

$(SIGNOFF_STEPS)/signoff-sortie_sb-eco: $(SIGNOFF_STEPS)/build-sortie_sb-eco $(SIGNOFF_STEPS)/signoff-sb_bank-eco
	$(call signoff_step,signoff-sortie_sb-eco,signoff run signoff/sortie_sb-eco.toml -j $(SIGNOFF_ECO_TOP_JOBS) $(SIGNOFF_ARGS),SIGNOFF PASS)

$(SIGNOFF_STEPS)/eco-checks: $(SIGNOFF_STEPS)/build-sortie_sb-eco
	$(foreach check,$(SIGNOFF_ECO_CHECKS),$(call signoff_step,$(check),$(MAKE) --no-print-directory $(check))$(newline))
	@touch $@

signoff-steps: $(SIGNOFF_STEPS)/signoff-sortie_sb $(SIGNOFF_STEPS)/checks $(SIGNOFF_STEPS)/signoff-sortie_sb-eco \
  $(SIGNOFF_STEPS)/eco-checks

signoff:
	@rm -rf $(SIGNOFF_STEPS) $(SIGNOFF_OUT)/steps.txt
	@mkdir -p $(SIGNOFF_OUT)
	@echo "commit $$(git rev-parse HEAD), $$(git status --porcelain | wc -l) changed paths" > $(SIGNOFF_OUT)/commit.txt
	@$(MAKE) --no-print-directory -j 3 signoff-steps
	@echo "Sign-off steps:"
	@column -t $(SIGNOFF_OUT)/steps.txt
	@if grep -q " FAIL$$" $(SIGNOFF_OUT)/steps.txt; then echo "signoff: FAIL"; exit 1; fi
	@echo "signoff: PASS"

# Abstract and timing views of the top, one corner a session
# With several corners loaded, the fast model would take the slow corner's
# delays. Beside each model go the checksums of the database, extraction
# and bank view that it was written from, which the hand-off holds it to.
TOP_VIEWS_BUILD ?= build/sortie_sb
TOP_VIEWS_BANK ?= build/sb_bank/views
TOP_VIEWS_OUT ?= $(TOP_VIEWS_BUILD)/views
TOP_VIEWS_CORNERS := SS TT FF
TOP_VIEWS_LIBS := $(foreach corner,$(TOP_VIEWS_CORNERS),$(TOP_VIEWS_OUT)/sortie_sb_$(corner).lib)
TOP_VIEWS_SCRIPTS := flow/sortie_sb/views.tcl flow/lib/timing_model.tcl flow/sortie_sb/setup.tcl flow/lib/platform.tcl flow/lib/stage.tcl \
  flow/lib/scan.tcl constraints/sortie_sb.func.sdc

$(TOP_VIEWS_LIBS): $(TOP_VIEWS_OUT)/sortie_sb_%.lib: $(TOP_VIEWS_BUILD)/final.odb $(TOP_VIEWS_BUILD)/final_%.spef \
  $(TOP_VIEWS_BANK)/sb_bank_%.lib $(TOP_VIEWS_SCRIPTS)
	@mkdir -p $(@D)
	@echo "sortie_sb views $*: running, log in $(@D)/views_$*.log"
	@start=$$(date +%s); \
	  BUILD_DIR=$(TOP_VIEWS_BUILD) BANK_VIEWS=$(TOP_VIEWS_BANK) VIEWS_DIR=$(TOP_VIEWS_OUT) VIEW_CORNER=$* THREADS=$(THREADS) \
	  openroad -exit -no_init -threads $(THREADS) flow/sortie_sb/views.tcl > $(@D)/views_$*.log 2>&1 || \
	  { tail -n 40 $(@D)/views_$*.log; exit 1; }; \
	  echo "sortie_sb views $*: done in $$(( $$(date +%s) - start )) s"
	@sha256sum $(filter-out $(TOP_VIEWS_SCRIPTS),$^) > $(@D)/sortie_sb_$*.inputs.sha256

# The abstract is written in the SS session
$(TOP_VIEWS_OUT)/sortie_sb.lef: $(TOP_VIEWS_OUT)/sortie_sb_SS.lib
	@test -f $@ || { echo "sortie_sb views: the SS session wrote no $@"; exit 1; }

views-sortie_sb: $(TOP_VIEWS_OUT)/sortie_sb.lef $(TOP_VIEWS_LIBS)

# Hand-off views from the signed-off build
# HANDOFF_RUN names the run and must be given. The sign-off SDC of each
# level are added from its configuration. The folder is replaced only when
# every view is there, each level's verdict is found, and every view that
# sign-off or a model read is the file that it read.
HANDOFF ?= build/handoff
HANDOFF_FROM ?= build
HANDOFF_TOP_VIEWS ?= $(TOP_VIEWS_OUT)
HANDOFF_REPORTS ?= $(HANDOFF_FROM)/signoff
HANDOFF_SIGNOFF_OUT ?= $(SIGNOFF_OUT)
HANDOFF_CORNERS := SS TT FF
# Views of a build: the top's layout folder, the top's views, and the bank's folder
# The top's netlist and wires are those of its own build in both releases,
# since the watermark ECO leaves the top's layout as it is.
handoff_files = \
  $(1)/final.gds:sortie_sb/sortie_sb.gds \
  $(2)/sortie_sb.lef:sortie_sb/sortie_sb.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)/sortie_sb_$(corner).lib:sortie_sb/sortie_sb_$(corner).lib) \
  $(HANDOFF_FROM)/sortie_sb/final.v:sortie_sb/sortie_sb.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FROM)/sortie_sb/final_$(corner).spef:sortie_sb/sortie_sb_$(corner).spef) \
  $(3)/views/sb_bank.gds:sb_bank/sb_bank.gds \
  $(3)/views/sb_bank.lef:sb_bank/sb_bank.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/views/sb_bank_$(corner).lib:sb_bank/sb_bank_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/views/sb_bank_insertion_$(corner)_ps.txt:sb_bank/sb_bank_insertion_$(corner)_ps.txt) \
  $(3)/final.v:sb_bank/sb_bank.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/final_$(corner).spef:sb_bank/sb_bank_$(corner).spef)

# Run the hand-off: out folder, the two configurations, the top's views, extra options, files
handoff_command = python3 scripts/handoff.py --run $(HANDOFF_RUN) --out $(1) --build $(HANDOFF_FROM) \
  --reports $(HANDOFF_REPORTS) --signoff-out $(HANDOFF_SIGNOFF_OUT) --config $(2) --config $(3) \
  $(foreach corner,$(HANDOFF_CORNERS),--stamp $(4)/sortie_sb_$(corner).inputs.sha256) $(5) $(6)

HANDOFF_FILES = $(call handoff_files,$(HANDOFF_FROM)/sortie_sb,$(HANDOFF_TOP_VIEWS),$(HANDOFF_FROM)/sb_bank)
HANDOFF_COMMAND = $(call handoff_command,$(HANDOFF),signoff/sb_bank.toml,signoff/sortie_sb.toml,$(HANDOFF_TOP_VIEWS),,$(HANDOFF_FILES))

handoff:
	$(if $(HANDOFF_RUN),,$(error make handoff needs the run's name, as in make handoff HANDOFF_RUN=r24))
	@$(HANDOFF_COMMAND)

# Hand-off views of release 1.1, from the watermark ECO's build
WATERMARK_HANDOFF ?= build/handoff_1.1
WATERMARK_HANDOFF_VIEWS = $(HANDOFF_FROM)/eco/sortie_sb/views
WATERMARK_HANDOFF_FILES = $(call handoff_files,$(HANDOFF_FROM)/eco/sortie_sb,$(WATERMARK_HANDOFF_VIEWS),$(HANDOFF_FROM)/eco/sb_bank)

watermark-handoff:
	$(if $(HANDOFF_RUN),,$(error make watermark-handoff needs the run's name, as in make watermark-handoff HANDOFF_RUN=r33))
	@$(call handoff_command,$(WATERMARK_HANDOFF),signoff/sb_bank-eco.toml,signoff/sortie_sb-eco.toml,$(WATERMARK_HANDOFF_VIEWS),--release 1.1,$(WATERMARK_HANDOFF_FILES))

# Show that the hand-off fails on a build without the top's FF model
# Every other view stands in the partial build as a file of one line.
HANDOFF_BAD_OUT ?= build/handoff_bad
HANDOFF_BAD_MISSING = $(HANDOFF_BAD_OUT)/build/sortie_sb/views/sortie_sb_FF.lib
check-handoff-bad: HANDOFF_FROM = $(HANDOFF_BAD_OUT)/build
check-handoff-bad: HANDOFF_TOP_VIEWS = $(HANDOFF_BAD_OUT)/build/sortie_sb/views
check-handoff-bad: HANDOFF_SIGNOFF_OUT = $(HANDOFF_BAD_OUT)/build/signoff_run
check-handoff-bad: HANDOFF = $(HANDOFF_BAD_OUT)/handoff
check-handoff-bad: HANDOFF_RUN = bad
check-handoff-bad:
	@rm -rf $(HANDOFF_BAD_OUT)
	@for pair in $(HANDOFF_FILES); do \
	  source=$${pair%%:*}; \
	  if [ $$source != $(HANDOFF_BAD_MISSING) ]; then mkdir -p $$(dirname $$source); echo placeholder > $$source; fi; \
	done
	@echo "check-handoff-bad: handing off $(HANDOFF_FROM) without $(notdir $(HANDOFF_BAD_MISSING))"
	@if $(HANDOFF_COMMAND) > $(HANDOFF_BAD_OUT)/handoff.log 2>&1; then \
	  cat $(HANDOFF_BAD_OUT)/handoff.log; echo "check-handoff-bad: the hand-off passed a build without a view"; exit 1; \
	fi
	@grep "^FAIL\|FAIL (" $(HANDOFF_BAD_OUT)/handoff.log
	@grep -q "^FAIL missing .*/sortie_sb/views/sortie_sb_FF\.lib$$" $(HANDOFF_BAD_OUT)/handoff.log || \
	  { echo "check-handoff-bad: the hand-off failed, but not on the missing model"; exit 1; }
	@test ! -e $(HANDOFF) -a ! -e $(HANDOFF).new || \
	  { echo "check-handoff-bad: the failed hand-off left a folder"; exit 1; }
	@echo "check-handoff-bad: the hand-off failed as it must"

.PHONY: watermark-handoff flat-timing-sessions check-flat-timing check-budgets check-flat-timing-bad check-budgets-bad signoff signoff-steps \
  views-sortie_sb handoff check-handoff-bad
