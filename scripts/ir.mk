# Top IR drop with spread bank current

IR_ODB ?= build/sortie_sb/final.odb
IR_BANK_VIEWS ?= build/sb_bank/views
IR_OUT ?= build/ir_spread
IR_THREADS ?= 4
IR_BAD_CASE := tests/cases/ir_spread_end_bumps.toml
IR_RUN = BANK_VIEWS=$(IR_BANK_VIEWS) IR_ODB=$(IR_ODB) openroad -no_splash -no_init -threads $(IR_THREADS) -exit scripts/ir_spread.tcl

# Static IR drop of the top, bank current along the bank pins
check-ir-spread:
	IR_OUT=$(IR_OUT) $(IR_RUN)

# Show that the check fails on a grid fed from its two end bump columns alone
check-ir-spread-bad:
	@mkdir -p $(IR_OUT)/bad
	@if IR_OUT=$(IR_OUT)/bad IR_SOURCES=$(IR_BAD_CASE) $(IR_RUN) > $(IR_OUT)/bad.log 2>&1; then \
	  cat $(IR_OUT)/bad.log; echo "check-ir-spread-bad: the check passed a grid fed from its ends"; exit 1; \
	fi
	@grep -E "^FAIL (VDD|VSS) worst drop" $(IR_OUT)/bad.log || \
	  { tail -40 $(IR_OUT)/bad.log; echo "check-ir-spread-bad: the check failed, but not on the drop"; exit 1; }
	@echo "check-ir-spread-bad: the check failed as it must"

.PHONY: check-ir-spread check-ir-spread-bad
