# sb_bank partition flow

SB_BANK := build/sb_bank
SB_BANK_FLOW := flow/lib/platform.tcl flow/lib/stage.tcl flow/lib/scan.tcl flow/lib/pins.tcl flow/sb_bank/setup.tcl
SB_BANK_SDC := constraints/sb_bank.func.sdc constraints/sb_bank.flow.sdc constraints/sb_bank.shift.sdc

# RTL as the design description lists it, models of macros aside
SB_BANK_RTL ?= $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('designs/sb_bank.json'))['files'] if not f.startswith('rtl/models/')))")

# Run a tool with its log in the build folder, and give its run time
# The thread count is pinned, so that a run repeats exactly.
define sb_bank_run
	@mkdir -p $(SB_BANK)
	@echo "$(1): started"
	@set -o pipefail; start=$$(date +%s); \
	  BUILD_DIR=$(SB_BANK) THREADS=$(THREADS) TMPDIR=/tmp QT_QPA_PLATFORM=offscreen $(2) 2>&1 | tee $(SB_BANK)/$(1).log || exit 1; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(SB_BANK)/$(1).log
endef

# Rewrite a stamp only when the hash of its inputs' content changes, so
# that a stage is redone for new content and never for a new date
define sb_bank_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Synthesis
$(SB_BANK)/synth.hash: FORCE
	$(call sb_bank_stamp,$(SB_BANK_RTL),flow/synth.tcl $(SB_BANK_RTL))

$(SB_BANK)/synth.v: $(SB_BANK)/synth.hash
	$(call sb_bank_run,synth,TOP=sb_bank RTL="$(SB_BANK_RTL)" BLACKBOXES= NETLIST=$@ REPORT=$(SB_BANK)/synth.rpt yosys -c flow/synth.tcl)

# Floorplan, macros, pins and taps
$(SB_BANK)/floorplan.hash: $(SB_BANK)/synth.v FORCE
	$(call sb_bank_stamp,THREADS=$(THREADS),$(SB_BANK)/synth.v $(SB_BANK_FLOW) flow/sb_bank/floorplan.tcl $(SB_BANK_SDC))

$(SB_BANK)/floorplan.odb: $(SB_BANK)/floorplan.hash
	$(call sb_bank_run,floorplan,openroad -no_init -exit flow/sb_bank/floorplan.tcl)

# Power grid
$(SB_BANK)/pdn.hash: $(SB_BANK)/floorplan.odb FORCE
	$(call sb_bank_stamp,THREADS=$(THREADS),$(SB_BANK)/floorplan.odb $(SB_BANK_FLOW) flow/sb_bank/pdn.tcl)

$(SB_BANK)/pdn.odb: $(SB_BANK)/pdn.hash
	$(call sb_bank_run,pdn,openroad -no_init -exit flow/sb_bank/pdn.tcl)

# Placement, scan chains and the picture
$(SB_BANK)/place.hash: $(SB_BANK)/pdn.odb FORCE
	$(call sb_bank_stamp,THREADS=$(THREADS),$(SB_BANK)/pdn.odb $(SB_BANK_FLOW) flow/sb_bank/place.tcl $(SB_BANK_SDC))

$(SB_BANK)/place.odb: $(SB_BANK)/place.hash
	$(call sb_bank_run,place,openroad -gui -no_init -exit flow/sb_bank/place.tcl)

# Clock tree, hold repair at both corners
$(SB_BANK)/clock.hash: $(SB_BANK)/place.odb FORCE
	$(call sb_bank_stamp,THREADS=$(THREADS),$(SB_BANK)/place.odb $(SB_BANK_FLOW) flow/sb_bank/clock.tcl $(SB_BANK_SDC))

$(SB_BANK)/clock.odb: $(SB_BANK)/clock.hash
	$(call sb_bank_run,clock,openroad -no_init -exit flow/sb_bank/clock.tcl)

# Global and detailed routing with repair at global route
$(SB_BANK)/route.hash: $(SB_BANK)/clock.odb FORCE
	$(call sb_bank_stamp,THREADS=$(THREADS),$(SB_BANK)/clock.odb $(SB_BANK_FLOW) flow/sb_bank/route.tcl $(SB_BANK_SDC))

$(SB_BANK)/route.odb: $(SB_BANK)/route.hash
	$(call sb_bank_run,route,openroad -no_init -exit flow/sb_bank/route.tcl)

# Timing ECO on the routed database, judged on its extracted wires, then
# its detailed route in a session of its own
# The edits leave no globally routed database when nothing needs repair,
# and the routed one then stands.
$(SB_BANK)/eco.hash: $(SB_BANK)/route.odb FORCE
	$(call sb_bank_stamp,THREADS=$(THREADS),$(SB_BANK)/route.odb $(SB_BANK_FLOW) flow/sb_bank/extract.tcl flow/sb_bank/eco.tcl flow/sb_bank/eco_route.tcl flow/lib/eco_route.tcl flow/lib/eco_route_incremental.tcl $(SB_BANK_SDC))

$(SB_BANK)/eco.odb: $(SB_BANK)/eco.hash
	$(call sb_bank_run,eco_extract,EXTRACT_STAGE=route openroad -no_init -exit flow/sb_bank/extract.tcl)
	$(call sb_bank_run,eco,openroad -no_init -exit flow/sb_bank/eco.tcl)
	@if [ -f $(SB_BANK)/eco_global.odb ]; then $(MAKE) --no-print-directory THREADS=$(THREADS) sb_bank-eco-route; fi

# Route only the changed nets first, and every net from the guides if that
# fails
# A pin without an access point (DRT-1231) stops a routing attempt within a
# minute; its net then loses its wires and the next attempt routes it with
# the changed nets. Routed again from the guides, as the fallback does, the
# whole bank gets new wires, which in run r14 took the worst setup path to
# -53.5 ps.
sb_bank-eco-route:
	@echo "eco_route: started, log in $(SB_BANK)/eco_route.log"
	@start=$$(date +%s); pins=; routed=; \
	  for attempt in 1 2 3 4 5 6 7 8; do \
	    if BUILD_DIR=$(SB_BANK) THREADS=$(THREADS) TMPDIR=/tmp ECO_ROUTE=keep ECO_UNROUTE_PINS="$$pins" \
	        openroad -no_init -exit flow/sb_bank/eco_route.tcl > $(SB_BANK)/eco_route.log 2>&1; then routed=1; break; fi; \
	    tail -n 5 $(SB_BANK)/eco_route.log; cp $(SB_BANK)/eco_route.log $(SB_BANK)/eco_route_$$attempt.log; \
	    pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(SB_BANK)/eco_route.log | head -n 1); \
	    if [ -z "$$pin" ]; then break; fi; \
	    echo "eco_route: no access point at $$pin, routing its net again"; \
	    pins="$$pins $$pin"; \
	  done; \
	  if [ -z "$$routed" ]; then \
	    echo "eco_route: routing from the guides, log in $(SB_BANK)/eco_route_guides.log"; \
	    BUILD_DIR=$(SB_BANK) THREADS=$(THREADS) TMPDIR=/tmp ECO_ROUTE=guides openroad -no_init -exit flow/sb_bank/eco_route.tcl \
	      > $(SB_BANK)/eco_route_guides.log 2>&1 || { tail -n 40 $(SB_BANK)/eco_route_guides.log; exit 1; }; \
	  fi; \
	  echo "eco_route: $$(( $$(date +%s) - start )) s"

# Fill, extraction, netlist, timing in both modes, picture and GDS
# The GDS comes last, so that a failed step leaves the stage to be redone.
$(SB_BANK)/final.hash: $(SB_BANK)/eco.odb FORCE
	$(call sb_bank_stamp,THREADS=$(THREADS),$(SB_BANK)/eco.odb $(SB_BANK_FLOW) flow/sb_bank/final.tcl flow/sb_bank/timing.tcl flow/sb_bank/gds.py $(SB_BANK_SDC))

$(SB_BANK)/final.gds: $(SB_BANK)/final.hash
	$(call sb_bank_run,final,openroad -gui -no_init -exit flow/sb_bank/final.tcl)
	$(call sb_bank_run,final_func,TIMING_MODE=func openroad -no_init -exit flow/sb_bank/timing.tcl)
	$(call sb_bank_run,final_shift,TIMING_MODE=shift openroad -no_init -exit flow/sb_bank/timing.tcl)
	$(call sb_bank_run,gds,FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/sb_bank/gds.py)

# The final stage writes the database, netlist and extractions beside the GDS
$(SB_BANK)/final.odb $(SB_BANK)/final.v $(SB_BANK)/final_SS.spef $(SB_BANK)/final_TT.spef $(SB_BANK)/final_FF.spef: \
  $(SB_BANK)/final.gds ;

# Abstract and timing views, one corner a session
# They come from the final database, with each corner's extraction, once
# it exists or is among the goals, and from the clock tree before that.
SB_BANK_VIEWS_FROM ?= $(if $(or $(wildcard $(SB_BANK)/final.gds),$(filter final-sb_bank,$(MAKECMDGOALS))),final,clock)
SB_BANK_VIEWS_INPUTS := $(SB_BANK)/$(SB_BANK_VIEWS_FROM).odb \
  $(if $(filter final,$(SB_BANK_VIEWS_FROM)),$(SB_BANK)/final.gds $(SB_BANK)/final_SS.spef $(SB_BANK)/final_TT.spef $(SB_BANK)/final_FF.spef)

$(SB_BANK)/views.hash: $(SB_BANK)/$(SB_BANK_VIEWS_FROM).odb $(if $(filter final,$(SB_BANK_VIEWS_FROM)),$(SB_BANK)/final.gds) FORCE
	$(call sb_bank_stamp,THREADS=$(THREADS) FROM=$(SB_BANK_VIEWS_FROM) CORNERS=SS TT FF,$(SB_BANK_VIEWS_INPUTS) $(SB_BANK_FLOW) flow/sb_bank/views.tcl flow/lib/timing_model.tcl $(SB_BANK_SDC))

$(SB_BANK)/views/sb_bank.lef: $(SB_BANK)/views.hash
	$(call sb_bank_run,views_SS,VIEW_CORNER=SS VIEW_SOURCE=$(SB_BANK_VIEWS_FROM) openroad -no_init -exit flow/sb_bank/views.tcl)
	$(call sb_bank_run,views_TT,VIEW_CORNER=TT VIEW_SOURCE=$(SB_BANK_VIEWS_FROM) openroad -no_init -exit flow/sb_bank/views.tcl)
	$(call sb_bank_run,views_FF,VIEW_CORNER=FF VIEW_SOURCE=$(SB_BANK_VIEWS_FROM) openroad -no_init -exit flow/sb_bank/views.tcl)

# The views' session at SS writes the layout and the other corners' models beside the abstract
$(SB_BANK)/views/sb_bank.gds $(SB_BANK)/views/sb_bank_SS.lib $(SB_BANK)/views/sb_bank_TT.lib \
  $(SB_BANK)/views/sb_bank_FF.lib: $(SB_BANK)/views/sb_bank.lef ;

synth-sb_bank: $(SB_BANK)/synth.v
floorplan-sb_bank: $(SB_BANK)/floorplan.odb
pdn-sb_bank: $(SB_BANK)/pdn.odb
place-sb_bank: $(SB_BANK)/place.odb
clock-sb_bank: $(SB_BANK)/clock.odb
route-sb_bank: $(SB_BANK)/route.odb
eco-sb_bank: $(SB_BANK)/eco.odb
final-sb_bank: $(SB_BANK)/final.gds
views-sb_bank: $(SB_BANK)/views/sb_bank.lef

# Constraints and taps before routing
early-sb_bank: $(SB_BANK)/place.odb
	signoff run signoff/sb_bank.toml --early $(SB_BANK)/place.odb

# Floorplan and scan targets of the placed design
check-floorplan-sb_bank: $(SB_BANK)/place.odb
	CHECK_INPUT=$(SB_BANK)/place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# Show that the check fails on a pin placed on the wrong edge
check-floorplan-bad:
	@mkdir -p $(SB_BANK)
	@if CHECK_INPUT=tests/cases/sb_bank_wrong_side.def openroad -no_init -exit scripts/check_floorplan.tcl > $(SB_BANK)/check_bad.log 2>&1; then \
	  cat $(SB_BANK)/check_bad.log; echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	fi
	@grep -E "^FAIL|passed," $(SB_BANK)/check_bad.log
	@grep -q "FAIL pin_side core_clk" $(SB_BANK)/check_bad.log || \
	  { echo "check-floorplan-bad: the check failed, but not on the misplaced core_clk pin"; exit 1; }
	@echo "check-floorplan-bad: the check failed as it must"

FORCE:

.PHONY: FORCE sb_bank-eco-route synth-sb_bank floorplan-sb_bank pdn-sb_bank place-sb_bank clock-sb_bank route-sb_bank eco-sb_bank \
  final-sb_bank views-sb_bank early-sb_bank \
  check-floorplan-sb_bank check-floorplan-bad
