# Project checks

CHECKS_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK ?= $(CHECKS_REPO)/build/checks
CHECKS_ENGINE_DB ?= $(CHECKS_REPO)/build/pfe_engine/results/asap7/pfe_engine/base/3_place.odb
CHECKS_TOP_DB ?= $(CHECKS_REPO)/build/pfe_top/placed.odb
CHECKS_JOBS ?= 2

.PHONY: checks check-scan-engine check-scan-top check-reset-x check-reset-engine check-reset-top check-vt-engine check-vt-design \
	check-demos check-demo-scan check-demo-reset check-demo-vt

checks: check-scan-engine check-reset-x check-vt-engine

# Scan shift through the engine's chains
check-scan-engine:
	$(CHECKS_REPO)/scripts/scan_shift.py $(CHECKS_ENGINE_DB) pfe_engine --out $(CHECKS_WORK)/scan_pfe_engine --jobs $(CHECKS_JOBS)

# The top's chains pass through the engine netlist that check-scan-engine writes
check-scan-top: check-scan-engine
	$(CHECKS_REPO)/scripts/scan_shift.py $(CHECKS_TOP_DB) pfe_top --out $(CHECKS_WORK)/scan_pfe_top --jobs $(CHECKS_JOBS) \
	  --block pfe_engine=$(CHECKS_WORK)/scan_pfe_engine/pfe_engine.v

# Unknown control outputs after reset
check-reset-x: check-reset-engine check-reset-top

check-reset-engine:
	$(CHECKS_REPO)/scripts/reset_xcheck.py pfe_engine --out $(CHECKS_WORK)/reset_pfe_engine

check-reset-top:
	$(CHECKS_REPO)/scripts/reset_xcheck.py pfe_top --out $(CHECKS_WORK)/reset_pfe_top

# SLVT share
check-vt-engine:
	$(CHECKS_REPO)/scripts/vt_share.py $(CHECKS_ENGINE_DB)

check-vt-design:
	$(CHECKS_REPO)/scripts/vt_share.py $(CHECKS_TOP_DB) --engine $(CHECKS_ENGINE_DB) --copies 8

# Each check failing on a broken input
check-demos: check-demo-scan check-demo-reset check-demo-vt

check-demo-scan:
	$(CHECKS_REPO)/tests/scan_broken_chain.sh $(CHECKS_ENGINE_DB) pfe_engine

check-demo-reset:
	$(CHECKS_REPO)/tests/reset_missing.sh

check-demo-vt:
	$(CHECKS_REPO)/tests/vt_share_over.sh
