# Watermark ECO of release 1.1

# The flows' own rules, which the ECO calls for its folders, read this
# file again, and ECO_CALLED keeps its rules out of those calls
ifndef ECO_CALLED

ECO := build/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCHES = $(wildcard eco/watermark/rtl.patch eco/watermark/testbench.patch eco/watermark/model.patch)
ECO_SATURATE := $(ECO)/sb_bank_saturate
ECO_BANK := $(ECO)/sb_bank
ECO_TOP := $(ECO)/sortie_sb
ECO_TOP_SYNTH := $(ECO)/sortie_sb_synth
ECO_BANK_START := $(SB_BANK)/final.odb

# RTL of each level in the patched copy, models of macros aside
eco_rtl = $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('$(ECO_SOURCE)/designs/$(1).json'))['files'] if '/rtl/models/' not in f))")

# Run a tool in an ECO folder with its log there, and give its run time
define eco_run
	@mkdir -p $(1)
	@echo "eco $(2): started, log in $(1)/$(2).log"
	@start=$$(date +%s); \
	  BUILD_DIR=$(1) THREADS=$(THREADS) TMPDIR=/tmp QT_QPA_PLATFORM=offscreen $(3) > $(1)/$(2).log 2>&1 || \
	  { tail -n 40 $(1)/$(2).log; exit 1; }; \
	  echo "eco $(2): $$(( $$(date +%s) - start )) s" | tee -a $(1)/$(2).log
endef

# Rewrite a stamp only when the hash of its inputs' content changes
define eco_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Copy the sources and apply the patches
$(ECO_SOURCE).hash: FORCE
	$(call eco_stamp,$(ECO_PATCHES),eco/source.py $(ECO_PATCHES) $$(find rtl tb model tests designs -type f | LC_ALL=C sort))

$(ECO_SOURCE)/designs/sb_bank.json: $(ECO_SOURCE).hash
	python3 eco/source.py --out $(ECO_SOURCE) $(ECO_PATCHES)

eco-source: $(ECO_SOURCE)/designs/sb_bank.json

# Synthesize the patched bank, which equivalence compares the ECO with
$(ECO_BANK)/synth.hash: $(ECO_SOURCE)/designs/sb_bank.json FORCE
	$(call eco_stamp,bank synthesis,flow/synth.tcl $(call eco_rtl,sb_bank))

$(ECO_BANK)/synth.v: $(ECO_BANK)/synth.hash
	$(call eco_run,$(ECO_BANK),synth,TOP=sb_bank RTL="$(call eco_rtl,sb_bank)" BLACKBOXES= NETLIST=$@ \
	  REPORT=$(ECO_BANK)/synth.rpt yosys -c flow/synth.tcl)

# First step: add the saturation to the routed bank and route it
# Each stamp holds the scripts' content, so that a fresh checkout's file
# dates start nothing again
ECO_ROUTE_SCRIPTS := flow/sb_bank/eco_route.tcl flow/lib/eco_route.tcl flow/lib/eco_route_incremental.tcl

$(ECO_SATURATE)/eco.hash: $(SB_BANK)/final.gds FORCE
	$(call eco_stamp,THREADS=$(THREADS),$(ECO_BANK_START) eco/watermark/sb_bank.tcl $(ECO_ROUTE_SCRIPTS) $(SB_BANK_FLOW) $(SB_BANK_SDC))

$(ECO_SATURATE)/eco_global.odb: $(ECO_SATURATE)/eco.hash
	$(call eco_run,$(ECO_SATURATE),edit,START_DB=$(ECO_BANK_START) openroad -no_init -exit eco/watermark/sb_bank.tcl)

$(ECO_SATURATE)/eco.odb: $(ECO_SATURATE)/eco_global.odb
	@$(MAKE) --no-print-directory THREADS=$(THREADS) ECO_CALLED=1 SB_BANK=$(ECO_SATURATE) sb_bank-eco-route

# Second step: remove the three registers of the watermark's bit 5 from the
# routed first step, and route the changed nets
$(ECO_BANK)/eco.hash: $(ECO_SATURATE)/eco.odb FORCE
	$(call eco_stamp,THREADS=$(THREADS),$(ECO_SATURATE)/eco.odb eco/watermark/sb_bank_bit5.tcl $(ECO_ROUTE_SCRIPTS) $(SB_BANK_FLOW) $(SB_BANK_SDC))

$(ECO_BANK)/eco_global.odb: $(ECO_BANK)/eco.hash
	$(call eco_run,$(ECO_BANK),edit,START_DB=$(ECO_SATURATE)/eco.odb openroad -no_init -exit eco/watermark/sb_bank_bit5.tcl)

# Route the edited nets in detail, keeping every other wire
$(ECO_BANK)/eco.odb: $(ECO_BANK)/eco_global.odb
	@$(MAKE) --no-print-directory THREADS=$(THREADS) ECO_CALLED=1 SB_BANK=$(ECO_BANK) sb_bank-eco-route

# Fill, extract, time and stream the edited bank with the flow's own scripts
$(ECO_BANK)/final.hash: $(ECO_BANK)/eco.odb FORCE
	$(call eco_stamp,THREADS=$(THREADS),$(ECO_BANK)/eco.odb flow/sb_bank/final.tcl flow/sb_bank/timing.tcl flow/sb_bank/gds.py \
	  $(SB_BANK_FLOW) $(SB_BANK_SDC))

$(ECO_BANK)/final.gds: $(ECO_BANK)/final.hash
	$(call eco_run,$(ECO_BANK),final,openroad -gui -no_init -exit flow/sb_bank/final.tcl)
	$(call eco_run,$(ECO_BANK),final_func,TIMING_MODE=func openroad -no_init -exit flow/sb_bank/timing.tcl)
	$(call eco_run,$(ECO_BANK),final_shift,TIMING_MODE=shift openroad -no_init -exit flow/sb_bank/timing.tcl)
	$(call eco_run,$(ECO_BANK),gds,FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/sb_bank/gds.py)

$(ECO_BANK)/final.odb $(ECO_BANK)/final.v $(ECO_BANK)/final_SS.spef $(ECO_BANK)/final_TT.spef $(ECO_BANK)/final_FF.spef: \
  $(ECO_BANK)/final.gds ;

# Write the edited bank's views, one corner a session
$(ECO_BANK)/views.hash: $(ECO_BANK)/final.gds FORCE
	$(call eco_stamp,THREADS=$(THREADS),$(ECO_BANK)/final.odb $(ECO_BANK)/final.gds flow/sb_bank/views.tcl flow/lib/timing_model.tcl \
	  $(SB_BANK_FLOW) $(SB_BANK_SDC))

$(ECO_BANK)/views/sb_bank.lef: $(ECO_BANK)/views.hash
	$(call eco_run,$(ECO_BANK),views_SS,VIEW_CORNER=SS VIEW_SOURCE=final openroad -no_init -exit flow/sb_bank/views.tcl)
	$(call eco_run,$(ECO_BANK),views_TT,VIEW_CORNER=TT VIEW_SOURCE=final openroad -no_init -exit flow/sb_bank/views.tcl)
	$(call eco_run,$(ECO_BANK),views_FF,VIEW_CORNER=FF VIEW_SOURCE=final openroad -no_init -exit flow/sb_bank/views.tcl)

$(ECO_BANK)/views/sb_bank.gds $(ECO_BANK)/views/sb_bank_SS.lib $(ECO_BANK)/views/sb_bank_TT.lib \
  $(ECO_BANK)/views/sb_bank_FF.lib: $(ECO_BANK)/views/sb_bank.lef ;

watermark-sb_bank: $(ECO_BANK)/final.gds $(ECO_BANK)/views/sb_bank.lef $(ECO_BANK)/synth.v

# Synthesize the top from the patched copy with the top flow's own rule
# The top flow's rules then name the synthesis folder, so it is kept apart
# from the ECO top's.
watermark-synth-sortie_sb: $(ECO_SOURCE)/designs/sb_bank.json
	@$(MAKE) --no-print-directory THREADS=$(THREADS) ECO_CALLED=1 SORTIE_SB_BUILD=$(ECO_TOP_SYNTH) SORTIE_SB_RTL="$(call eco_rtl,sortie_sb)" \
	  $(ECO_TOP_SYNTH)/synth.v

# Stream the unchanged top with the edited bank's layout
$(ECO_TOP)/final.gds: $(SORTIE_SB_BUILD)/final.def $(ECO_BANK)/views/sb_bank.gds
	@mkdir -p $(@D)
	@echo "eco top gds: running, log in $(@D)/gds.log"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SORTIE_SB_PLATFORM)/KLayout/asap7.lyt \
	  --output $(@D)/final.lyt --reference-dir $(SORTIE_SB_BUILD) \
	  --lef-files $(filter-out $(SORTIE_SB_VIEWS)/sb_bank.lef,$(SORTIE_SB_LEFS)) $(ECO_BANK)/views/sb_bank.lef
	@GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=sortie_sb -rd in_def=$(SORTIE_SB_BUILD)/final.def \
	  -rd in_files="$(SORTIE_SB_GDS_CELLS) $(ECO_BANK)/views/sb_bank.gds" -rd seal_file= \
	  -rd out_file=$(@D)/final_new.gds -rd tech_file=$(@D)/final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	@mv $(@D)/final_new.gds $@
	@grep -E "ERROR|WARNING" $(@D)/gds.log || true
	@echo "eco top gds: done"

# Read release 1.0's routed top with the edited bank's abstract
$(ECO_TOP)/database.hash: $(SORTIE_SB_BUILD)/final.def $(ECO_BANK)/views/sb_bank.lef FORCE
	$(call eco_stamp,top database,$(SORTIE_SB_BUILD)/final.def $(ECO_BANK)/views/sb_bank.lef eco/watermark/sortie_sb.tcl)

$(ECO_TOP)/final.odb: $(ECO_TOP)/database.hash
	$(call eco_run,$(ECO_TOP),database,BANK_LEF=$(ECO_BANK)/views/sb_bank.lef TOP_DEF=$(SORTIE_SB_BUILD)/final.def \
	  openroad -no_init -exit eco/watermark/sortie_sb.tcl)

# Write the top's views with the edited bank's
watermark-views-sortie_sb: $(ECO_BANK)/views/sb_bank.lef
	@$(MAKE) --no-print-directory THREADS=$(THREADS) ECO_CALLED=1 TOP_VIEWS_BANK=$(ECO_BANK)/views TOP_VIEWS_OUT=$(ECO_TOP)/views views-sortie_sb

watermark-sortie_sb: watermark-synth-sortie_sb $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds watermark-views-sortie_sb

.PHONY: eco-source watermark-sb_bank watermark-synth-sortie_sb watermark-sortie_sb watermark-views-sortie_sb

endif
