# Sortie-SB build

SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 8

help:
	@echo "make model       protocol models (Murphi) and reference model checks"
	@echo "make bench       testbench runs through signoff"
	@echo "make synth-sb_bank place-sb_bank synth-sortie_sb place-sortie_sb"
	@echo "make ci          what continuous integration runs"

-include model/model.mk
-include flow/sb_bank.mk
-include flow/sortie_sb.mk
-include scripts/checks.mk
-include scripts/signoff.mk
-include scripts/ir.mk
-include eco/eco.mk
-include eco/checks.mk
-include eco/bench.mk
-include scripts/pictures.mk

.PHONY: help

ci:
	bash scripts/ci.sh

.PHONY: ci
