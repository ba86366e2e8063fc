# sortie_sb flow

SORTIE_SB_BUILD := build/sortie_sb
SORTIE_SB_VIEWS := build/sb_bank/views
SORTIE_SB_RTL ?= $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('designs/sortie_sb.json'))['files'] if not f.startswith('rtl/models/')))")
SORTIE_SB_LIBRARY := flow/lib/platform.tcl flow/lib/stage.tcl flow/lib/scan.tcl
SORTIE_SB_SETUP := flow/sortie_sb/setup.tcl $(SORTIE_SB_LIBRARY) constraints/sortie_sb.func.sdc
SORTIE_SB_BANK_VIEWS = $(wildcard $(SORTIE_SB_VIEWS)/sb_bank.lef $(SORTIE_SB_VIEWS)/sb_bank_*.lib)
SORTIE_SB_BANK_INSERTION = $(wildcard $(SORTIE_SB_VIEWS)/sb_bank_insertion_*_ps.txt)
SORTIE_SB_ENV = BUILD_DIR=$(SORTIE_SB_BUILD) BANK_VIEWS=$(SORTIE_SB_VIEWS) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen
SORTIE_SB_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Inputs of each stage, whose content decides whether it runs again
SORTIE_SB_synth_INPUTS = $(SORTIE_SB_RTL) flow/synth.tcl flow/sortie_sb.mk
SORTIE_SB_floorplan_INPUTS = $(SORTIE_SB_BUILD)/synth.v flow/sortie_sb/floorplan.tcl flow/sortie_sb/pdn.tcl \
  scripts/bump_points.py $(SORTIE_SB_SETUP) $(SORTIE_SB_BANK_VIEWS)
SORTIE_SB_place_INPUTS = $(SORTIE_SB_BUILD)/floorplan.odb flow/sortie_sb/place.tcl $(SORTIE_SB_SETUP) \
  $(SORTIE_SB_BANK_VIEWS)
SORTIE_SB_clock_INPUTS = $(SORTIE_SB_BUILD)/place.odb flow/sortie_sb/clock.tcl flow/lib/top_clock.tcl \
  flow/lib/top_budgets.tcl $(SORTIE_SB_SETUP) $(SORTIE_SB_BANK_VIEWS) $(SORTIE_SB_BANK_INSERTION)
SORTIE_SB_route_INPUTS = $(SORTIE_SB_BUILD)/clock.odb flow/sortie_sb/route.tcl flow/lib/top_clock.tcl \
  flow/lib/top_budgets.tcl $(SORTIE_SB_SETUP) $(SORTIE_SB_BANK_VIEWS) $(SORTIE_SB_BANK_INSERTION)
SORTIE_SB_ECO_ROUTE := flow/sortie_sb/eco_route.tcl flow/lib/eco_route.tcl flow/lib/eco_route_incremental.tcl
SORTIE_SB_eco_INPUTS = $(SORTIE_SB_BUILD)/route.odb flow/sortie_sb/extract.tcl flow/sortie_sb/eco.tcl \
  flow/lib/top_eco.tcl flow/lib/top_clock.tcl flow/lib/top_budgets.tcl $(SORTIE_SB_ECO_ROUTE) $(SORTIE_SB_SETUP) \
  constraints/sortie_sb.shift.sdc $(SORTIE_SB_BANK_VIEWS) $(SORTIE_SB_BANK_INSERTION)
SORTIE_SB_eco_hold_INPUTS = $(SORTIE_SB_BUILD)/eco.odb flow/sortie_sb/extract.tcl flow/sortie_sb/eco_hold.tcl \
  flow/lib/top_eco.tcl flow/lib/top_clock.tcl flow/lib/top_budgets.tcl $(SORTIE_SB_ECO_ROUTE) $(SORTIE_SB_SETUP) \
  constraints/sortie_sb.shift.sdc $(SORTIE_SB_BANK_VIEWS) $(SORTIE_SB_BANK_INSERTION)
SORTIE_SB_final_INPUTS = $(SORTIE_SB_BUILD)/eco_hold.odb flow/sortie_sb/final.tcl $(SORTIE_SB_SETUP) \
  $(SORTIE_SB_BANK_VIEWS)

# Stamp each stage with the hash of its inputs
# The stamp is rewritten only when the hash differs, so a stage whose
# inputs were touched but not changed is not run again.
# The thread count is part of the hash, since placement depends on it.
$(SORTIE_SB_BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo THREADS=$(THREADS) $(if $(filter eco eco_hold,$*),ECO=$(SORTIE_SB_ECO)); sha256sum $(SORTIE_SB_$*_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "sortie_sb $*: inputs changed"; fi

# Bring each stage's database up to date before its content is hashed
$(SORTIE_SB_BUILD)/floorplan.hash: $(SORTIE_SB_BUILD)/synth.v
$(SORTIE_SB_BUILD)/place.hash: $(SORTIE_SB_BUILD)/floorplan.odb
$(SORTIE_SB_BUILD)/clock.hash: $(SORTIE_SB_BUILD)/place.odb
$(SORTIE_SB_BUILD)/route.hash: $(SORTIE_SB_BUILD)/clock.odb
$(SORTIE_SB_BUILD)/eco.hash: $(SORTIE_SB_BUILD)/route.odb
$(SORTIE_SB_BUILD)/eco_hold.hash: $(SORTIE_SB_BUILD)/eco.odb
$(SORTIE_SB_BUILD)/final.hash: $(SORTIE_SB_BUILD)/eco_hold.odb

# Run a stage and keep its log, printing the end of the log if it fails
define sortie_sb_run
	@echo "sortie_sb $(1): running, log in $(SORTIE_SB_BUILD)/$(1).log"
	@start=$$(date +%s); $(2) > $(SORTIE_SB_BUILD)/$(1).log 2>&1 || { tail -n 40 $(SORTIE_SB_BUILD)/$(1).log; exit 1; }; \
	  echo "sortie_sb $(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(SORTIE_SB_BUILD)/$(1).log
endef

# Synthesize the top's own logic from the RTL that the design description lists
# The banks and the register files inside them are black boxes here.
$(SORTIE_SB_BUILD)/synth.v: $(SORTIE_SB_BUILD)/synth.hash
	$(call sortie_sb_run,synth,TOP=sortie_sb NETLIST=$@ REPORT=$(SORTIE_SB_BUILD)/synth.rpt \
	  RTL="$(SORTIE_SB_RTL)" BLACKBOXES="sb_bank fakeregfile_128x64" yosys -c flow/synth.tcl)
	@grep -E "Number of cells|Chip area" $(SORTIE_SB_BUILD)/synth.rpt | tail -n 2

$(SORTIE_SB_BUILD)/floorplan.odb: $(SORTIE_SB_BUILD)/floorplan.hash
	$(call sortie_sb_run,floorplan,$(SORTIE_SB_ENV) openroad -exit -no_init -threads $(THREADS) flow/sortie_sb/floorplan.tcl)

$(SORTIE_SB_BUILD)/floorplan.rpt: $(SORTIE_SB_BUILD)/floorplan.odb

$(SORTIE_SB_BUILD)/place.odb: $(SORTIE_SB_BUILD)/place.hash
	$(call sortie_sb_run,place,$(SORTIE_SB_ENV) openroad -exit -no_init -threads $(THREADS) flow/sortie_sb/place.tcl)
	@grep -E "^(setup_wns_ns|setup_tns_ns|utilization_pct|count_cells) " $(SORTIE_SB_BUILD)/place.rpt

# Build the H-tree and the register and ring trees, with hold repair at SS and FF
$(SORTIE_SB_BUILD)/clock.odb: $(SORTIE_SB_BUILD)/clock.hash
	$(call sortie_sb_run,clock,$(SORTIE_SB_ENV) openroad -exit -no_init -threads $(THREADS) flow/sortie_sb/clock.tcl)
	@grep -E "_pin_skew_ps|_top_minus_bank_ps" $(SORTIE_SB_BUILD)/clock_pins.rpt

# Route globally, repair, and route in detail
$(SORTIE_SB_BUILD)/route.odb: $(SORTIE_SB_BUILD)/route.hash
	$(call sortie_sb_run,route,$(SORTIE_SB_ENV) openroad -exit -no_init -threads $(THREADS) flow/sortie_sb/route.tcl)
	@grep -E "^(setup_wns_ns|setup_tns_ns|hold_wns_ns|route_violations) " $(SORTIE_SB_BUILD)/route.rpt

# Route an ECO's edits in detail, keeping the routed wires of the nets that
# it left alone, or, where that fails, every net again from its guides
# A pin without an access point (DRT-1231) stops a routing attempt; its net
# then loses its wires and the next attempt routes it with the edits. At a
# pinned thread count the attempts repeat exactly.
define sortie_sb_eco_route
	@echo "sortie_sb $(1)_route: running, log in $(SORTIE_SB_BUILD)/$(1)_route.log"
	@start=$$(date +%s); pins=; routed=; \
	  for attempt in 1 2 3 4 5 6 7 8; do \
	    if ECO_STAGE=$(1) ECO_UNROUTE_PINS="$$pins" $(SORTIE_SB_ENV) ECO_ROUTE=keep openroad -exit -no_init -threads $(THREADS) \
	        flow/sortie_sb/eco_route.tcl > $(SORTIE_SB_BUILD)/$(1)_route.log 2>&1; then routed=1; break; fi; \
	    tail -n 5 $(SORTIE_SB_BUILD)/$(1)_route.log; cp $(SORTIE_SB_BUILD)/$(1)_route.log $(SORTIE_SB_BUILD)/$(1)_route_$$attempt.log; \
	    pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(SORTIE_SB_BUILD)/$(1)_route.log | head -n 1); \
	    if [ -z "$$pin" ]; then break; fi; \
	    echo "sortie_sb $(1)_route: no access point at $$pin, routing its net again"; \
	    pins="$$pins $$pin"; \
	  done; \
	  if [ -z "$$routed" ]; then \
	    echo "sortie_sb $(1)_route: routing from the guides, log in $(SORTIE_SB_BUILD)/$(1)_route_guides.log"; \
	    ECO_STAGE=$(1) $(SORTIE_SB_ENV) ECO_ROUTE=guides openroad -exit -no_init -threads $(THREADS) flow/sortie_sb/eco_route.tcl \
	      > $(SORTIE_SB_BUILD)/$(1)_route_guides.log 2>&1 || { tail -n 40 $(SORTIE_SB_BUILD)/$(1)_route_guides.log; exit 1; }; \
	  fi; \
	  echo "sortie_sb $(1)_route: done in $$(( $$(date +%s) - start )) s"
endef

# Extract the routed wires, level the clocks and repair timing on them,
# then route the edits in detail
# With SORTIE_SB_ECO = 0 the routed database passes on unrepaired, as it
# did in run r13.
SORTIE_SB_ECO ?= 1
$(SORTIE_SB_BUILD)/eco.odb: $(SORTIE_SB_BUILD)/eco.hash
ifeq ($(SORTIE_SB_ECO),0)
	cp $(SORTIE_SB_BUILD)/route.odb $@
else
	$(call sortie_sb_run,extract,$(SORTIE_SB_ENV) EXTRACT_STAGE=route openroad -exit -no_init -threads $(THREADS) flow/sortie_sb/extract.tcl)
	$(call sortie_sb_run,eco,$(SORTIE_SB_ENV) openroad -exit -no_init -threads $(THREADS) flow/sortie_sb/eco.tcl)
	@grep -E "_pin_skew_ps|_top_minus_bank_ps" $(SORTIE_SB_BUILD)/route_clock_pins.rpt
	$(call sortie_sb_eco_route,eco)
endif

# Extract the ECO's routed wires and repair slew, lane budgets and hold on
# them as sign-off reads them, then route the edits in detail
# The stage passes the database on as it stands when nothing needs an edit.
$(SORTIE_SB_BUILD)/eco_hold.odb: $(SORTIE_SB_BUILD)/eco_hold.hash
ifeq ($(SORTIE_SB_ECO),0)
	cp $(SORTIE_SB_BUILD)/eco.odb $@
else
	$(call sortie_sb_run,eco_extract,$(SORTIE_SB_ENV) EXTRACT_STAGE=eco openroad -exit -no_init -threads $(THREADS) flow/sortie_sb/extract.tcl)
	$(call sortie_sb_run,eco_hold,$(SORTIE_SB_ENV) openroad -exit -no_init -threads $(THREADS) flow/sortie_sb/eco_hold.tcl)
	@if [ "$$(cat $(SORTIE_SB_BUILD)/eco_hold_edits.txt)" = 0 ]; then cp $(SORTIE_SB_BUILD)/eco.odb $@; \
	  else $(MAKE) --no-print-directory sortie_sb_eco_hold_route; fi
endif

.PHONY: sortie_sb_eco_hold_route
sortie_sb_eco_hold_route:
	$(call sortie_sb_eco_route,eco_hold)

# Fill, write the database, netlist and layout, and extract at each corner
$(SORTIE_SB_BUILD)/final.odb: $(SORTIE_SB_BUILD)/final.hash
	$(call sortie_sb_run,final,$(SORTIE_SB_ENV) openroad -gui -exit -no_init -threads $(THREADS) flow/sortie_sb/final.tcl)

$(SORTIE_SB_BUILD)/final.v $(SORTIE_SB_BUILD)/final.def $(SORTIE_SB_BUILD)/final_SS.spef $(SORTIE_SB_BUILD)/final_FF.spef \
  $(SORTIE_SB_BUILD)/final_TT.spef $(SORTIE_SB_BUILD)/final.png: $(SORTIE_SB_BUILD)/final.odb

# Time each mode on the extracted layout at SS and FF
$(SORTIE_SB_BUILD)/timing_%.rpt: $(SORTIE_SB_BUILD)/final.odb constraints/sortie_sb.%.sdc flow/sortie_sb/timing.tcl
	$(call sortie_sb_run,timing_$*,$(SORTIE_SB_ENV) MODE=$* openroad -exit -no_init -threads $(THREADS) flow/sortie_sb/timing.tcl)

# Stream the layout with the kit's cells and the bank's own layout
# KLayout finds the LEF files relative to the DEF's folder, so the
# technology file is written there.
SORTIE_SB_LEFS = $(SORTIE_SB_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(SORTIE_SB_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SORTIE_SB_PLATFORM)/lef/fakeregfile_128x64.lef $(SORTIE_SB_VIEWS)/sb_bank.lef
SORTIE_SB_GDS_CELLS = $(foreach vt,L SL R,$(SORTIE_SB_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SORTIE_SB_BUILD)/final.gds: $(SORTIE_SB_BUILD)/final.def $(SORTIE_SB_VIEWS)/sb_bank.gds
	@echo "sortie_sb gds: running, log in $(SORTIE_SB_BUILD)/gds.log"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SORTIE_SB_PLATFORM)/KLayout/asap7.lyt \
	  --output $(SORTIE_SB_BUILD)/final.lyt --reference-dir $(SORTIE_SB_BUILD) --lef-files $(SORTIE_SB_LEFS)
	@GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=sortie_sb -rd in_def=$(SORTIE_SB_BUILD)/final.def \
	  -rd in_files="$(SORTIE_SB_GDS_CELLS) $(SORTIE_SB_VIEWS)/sb_bank.gds" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(SORTIE_SB_BUILD)/final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SORTIE_SB_BUILD)/gds.log 2>&1 || { tail -n 20 $(SORTIE_SB_BUILD)/gds.log; exit 1; }
	@grep -E "ERROR|WARNING" $(SORTIE_SB_BUILD)/gds.log || true
	@echo "sortie_sb gds: done"

synth-sortie_sb: $(SORTIE_SB_BUILD)/synth.v
floorplan-sortie_sb: $(SORTIE_SB_BUILD)/floorplan.odb

# The power grid is built in the floorplan session
pdn-sortie_sb: floorplan-sortie_sb
place-sortie_sb: $(SORTIE_SB_BUILD)/place.odb
clock-sortie_sb: $(SORTIE_SB_BUILD)/clock.odb
route-sortie_sb: $(SORTIE_SB_BUILD)/route.odb
eco-sortie_sb: $(SORTIE_SB_BUILD)/eco.odb
eco-hold-sortie_sb: $(SORTIE_SB_BUILD)/eco_hold.odb
final-sortie_sb: $(SORTIE_SB_BUILD)/final.odb $(SORTIE_SB_BUILD)/final.gds \
  $(SORTIE_SB_BUILD)/timing_func.rpt $(SORTIE_SB_BUILD)/timing_shift.rpt

# Check the constraints before routing
# The placed database is judged once it exists, else the netlist.
early-sortie_sb: $(SORTIE_SB_BUILD)/synth.v
	signoff run signoff/sortie_sb.toml -j $(THREADS) --early \
	  $(if $(wildcard $(SORTIE_SB_BUILD)/place.odb),$(SORTIE_SB_BUILD)/place.odb,$(SORTIE_SB_BUILD)/synth.v)

FORCE:

.PHONY: synth-sortie_sb floorplan-sortie_sb pdn-sortie_sb place-sortie_sb clock-sortie_sb route-sortie_sb eco-sortie_sb final-sortie_sb \
  early-sortie_sb FORCE
