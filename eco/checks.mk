# Own checks of the watermark ECO

# The ECO's top is release 1.0's layout with the edited bank in its eight
# places. These targets read the build and never name a flow stage as a
# prerequisite, because the stages' stamps would be rewritten and their
# databases rebuilt. An input that is not there fails the check.
ECO_CHECKS := $(ECO)/checks
ECO_TOP_BUILD := $(SORTIE_SB_BUILD)

# Fail on each input that is not there
define eco_check_inputs
	@missing=$$(for file in $(1); do [ -e $$file ] || echo $$file; done); \
	  if [ -n "$$missing" ]; then echo "$@: missing" $$missing; echo "$@: FAIL"; exit 1; fi
endef

# Flat timing and budgets with the edited bank in the 1.0 top
ECO_FLAT = FLAT_TIMING_OUT=$(ECO_CHECKS)/flat_timing FLAT_BUDGETS=signoff/sb_bank-eco.toml \
  FLAT_TOP_NETLIST=$(ECO_TOP_BUILD)/final.v FLAT_TOP_SPEF=$(ECO_TOP_BUILD)/final_%.spef \
  FLAT_BANK_NETLIST=$(ECO_BANK)/final.v FLAT_BANK_SPEF=$(ECO_BANK)/final_%.spef \
  FLAT_TIMING_DEPENDS=$(ECO_CHECKS)/flat_timing/inputs.hash

# Stamp the sessions' inputs by content
# Only the sessions' own make reads this rule, and there FLAT_TIMING_INPUTS
# lists the ECO's files.
$(ECO_CHECKS)/flat_timing/inputs.hash: FORCE
	$(call eco_stamp,$(FLAT_SESSIONS),$(FLAT_TIMING_INPUTS))

eco-flat-timing-sessions:
	@$(MAKE) --no-print-directory $(ECO_FLAT) flat-timing-sessions

eco-check-flat-timing: eco-flat-timing-sessions
	python3 scripts/flat_timing_report.py $(addprefix $(ECO_CHECKS)/flat_timing/,$(FLAT_SESSIONS))

eco-check-budgets: eco-flat-timing-sessions
	python3 scripts/budgets.py report $(addprefix $(ECO_CHECKS)/flat_timing/,$(FLAT_SESSIONS))

# Scan shift through the edited bank's chains, alone and in the top
eco-check-scan-shift: eco-check-scan-shift-sb_bank eco-check-scan-shift-sortie_sb

eco-check-scan-shift-sb_bank:
	$(call eco_check_inputs,$(ECO_BANK)/final.v)
	python3 scripts/scan_shift.py --level sb_bank --out $(ECO_CHECKS)/scan_shift/sb_bank --bank-netlist $(ECO_BANK)/final.v

eco-check-scan-shift-sortie_sb:
	$(call eco_check_inputs,$(ECO_BANK)/final.v $(ECO_TOP_BUILD)/final.v)
	python3 scripts/scan_shift.py --level sortie_sb --out $(ECO_CHECKS)/scan_shift/sortie_sb \
	  --bank-netlist $(ECO_BANK)/final.v --top-netlist $(ECO_TOP_BUILD)/final.v

# Four-state reset check of the patched RTL
eco-check-reset:
	RESET_CHECK_SOURCE=$(ECO_SOURCE) RESET_CHECK_OUT=$(ECO_CHECKS)/reset_check bash scripts/reset_check.sh

# Latency from the patched bench
eco-check-latency:
	$(call eco_check_inputs,$(ECO_SOURCE)/designs/sortie_sb.json)
	python3 scripts/latency.py --config signoff/sortie_sb-eco.toml --run $(ECO_CHECKS)/latency/signoff-bench

# Layout figures of the edited bank and the 1.0 top
eco-check-layout-figures:
	python3 scripts/layout_figures.py --bank-database $(ECO_BANK)/final.odb --top-database $(ECO_TOP_BUILD)/final.odb

# Static IR drop of the 1.0 top with the edited bank's views
eco-check-ir-spread:
	$(call eco_check_inputs,$(ECO_TOP_BUILD)/final.odb $(ECO_BANK)/views/sb_bank_TT.lib)
	@$(MAKE) --no-print-directory IR_ODB=$(ECO_TOP_BUILD)/final.odb IR_BANK_VIEWS=$(ECO_BANK)/views \
	  IR_OUT=$(ECO_CHECKS)/ir_spread check-ir-spread

# Floorplan and scan targets on the edited bank, whose 1.0 cells keep their places
# The ECO has no placement stage of its own, so this reads the routed bank,
# whose utilization (56.27% in release 1.0) is above the band that the
# check sets for placement. Sign-off's frozen placement check stands for it
# in make signoff, and this target is for reading the other items.
eco-check-floorplan:
	$(call eco_check_inputs,$(ECO_BANK)/final.odb)
	CHECK_INPUT=$(ECO_BANK)/final.odb openroad -no_init -exit scripts/check_floorplan.tcl

# Outputs of the patched RTL against the bank's synthesis
# Sign-off's rtl check covers the ECO's layout, so make signoff leaves
# these co-simulations out. Release 1.0's synthesis keeps a watermark
# above 25, so a CONTROL read must show it where the patched RTL reads 25.
RTL_COSIM_THREADS := 4
RTL_COSIM_BAD_OUT ?= build/rtl_cosim_bad

eco-check-rtl-cosim:
	$(call eco_check_inputs,$(ECO_SOURCE)/designs/sb_bank.json $(ECO_BANK)/synth.v)
	python3 scripts/rtl_cosim.py --design $(ECO_SOURCE)/designs/sb_bank.json --netlist $(ECO_BANK)/synth.v \
	  --out $(ECO_CHECKS)/rtl_cosim --seeds 8 --cycles 1000000 --threads $(RTL_COSIM_THREADS)

# The same against the edited bank's layout netlist, which is what the
# sign-off command's rtl check compares with the RTL
eco-check-rtl-cosim-layout:
	$(call eco_check_inputs,$(ECO_SOURCE)/designs/sb_bank.json $(ECO_BANK)/final.v)
	python3 scripts/rtl_cosim.py --design $(ECO_SOURCE)/designs/sb_bank.json --netlist $(ECO_BANK)/final.v --layout \
	  --out $(ECO_CHECKS)/rtl_cosim_layout --seeds 8 --cycles 1000000 --threads $(RTL_COSIM_THREADS)

# Show that it fails on release 1.0's layout netlist, on a CONTROL read
check-rtl-cosim-layout-bad:
	$(call eco_check_inputs,$(ECO_SOURCE)/designs/sb_bank.json $(SB_BANK)/final.v)
	@mkdir -p $(RTL_COSIM_BAD_OUT)_layout
	@if python3 scripts/rtl_cosim.py --design $(ECO_SOURCE)/designs/sb_bank.json --netlist $(SB_BANK)/final.v --layout \
	    --out $(RTL_COSIM_BAD_OUT)_layout --seeds 1 --cycles 200000 --threads $(RTL_COSIM_THREADS) \
	    > $(RTL_COSIM_BAD_OUT)_layout.log 2>&1; then \
	  cat $(RTL_COSIM_BAD_OUT)_layout.log; echo "check-rtl-cosim-layout-bad: the check passed release 1.0's layout"; exit 1; \
	fi
	@grep -E "^rtl_cosim: FAIL seed [0-9]+ cycle [0-9]+: ring_out_data rtl 'h1?19 netlist " $(RTL_COSIM_BAD_OUT)_layout.log || \
	  { cat $(RTL_COSIM_BAD_OUT)_layout.log; echo "check-rtl-cosim-layout-bad: the check failed, but not on a CONTROL read"; exit 1; }
	@echo "check-rtl-cosim-layout-bad: the check failed as it must"

check-rtl-cosim-bad:
	$(call eco_check_inputs,$(ECO_SOURCE)/designs/sb_bank.json $(SB_BANK)/synth.v)
	@mkdir -p $(RTL_COSIM_BAD_OUT)
	@if python3 scripts/rtl_cosim.py --design $(ECO_SOURCE)/designs/sb_bank.json --netlist $(SB_BANK)/synth.v \
	    --out $(RTL_COSIM_BAD_OUT) --seeds 1 --cycles 200000 --threads $(RTL_COSIM_THREADS) \
	    > $(RTL_COSIM_BAD_OUT).log 2>&1; then \
	  cat $(RTL_COSIM_BAD_OUT).log; echo "check-rtl-cosim-bad: the check passed release 1.0's netlist"; exit 1; \
	fi
	@grep -E "^rtl_cosim: FAIL seed [0-9]+ cycle [0-9]+: ring_out_data rtl 'h1?19 netlist " $(RTL_COSIM_BAD_OUT).log && \
	  grep -E "^rtl_cosim:   ring_out packet: rtl write 0 node [0-9]+ addr 'h1," $(RTL_COSIM_BAD_OUT).log || \
	  { cat $(RTL_COSIM_BAD_OUT).log; echo "check-rtl-cosim-bad: the check failed, but not on a CONTROL read"; exit 1; }
	@echo "check-rtl-cosim-bad: the check failed as it must"

eco-checks: eco-check-flat-timing eco-check-budgets eco-check-scan-shift eco-check-reset eco-check-latency \
  eco-check-layout-figures eco-check-ir-spread

.PHONY: eco-check-rtl-cosim-layout check-rtl-cosim-layout-bad eco-flat-timing-sessions eco-check-flat-timing eco-check-budgets eco-check-scan-shift eco-check-scan-shift-sb_bank \
  eco-check-scan-shift-sortie_sb eco-check-reset eco-check-latency eco-check-layout-figures eco-check-ir-spread \
  eco-check-floorplan eco-check-rtl-cosim check-rtl-cosim-bad eco-checks
