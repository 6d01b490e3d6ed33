# Termite-WOC build: synthesis, layout, sign-off and the landing checks

.DEFAULT_GOAL := all
SIGNOFF_CONFIG := signoff/termite_woc.toml

include tools/tools.mk
include flow/flow.mk
include flow/unit.mk
include checks/checks.mk
-include model/model.mk

.PHONY: all bench ci signoff early

all: report

# Sign-off checks on the sources alone, each in its own folder
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# Landing checks
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci
	$(MAKE) ci-flow
	$(MAKE) equiv-placed
	$(MAKE) early

early: $(LAYOUT_DIR)/9_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/9_place.def --out $(BUILD)/signoff/early

# Whole sign-off
# It builds the whole layout and the views first. The own checks on the final netlist and the
# comparison of the Liberty models with the routed block then run whatever the verdict, so that
# one run reports every miss.
# Timer sessions and audits run side by side as far as the command's memory estimate allows
# (each timer session is counted at 22 times the database); ten jobs keep them, the DRC windows
# and the mutant runs overlapping on the fifteen cores.
SIGNOFF_CORES := 10

# The first whole run of a release writes runs/signoff.csv (make signoff SIGNOFF_RECORD=--record),
# and later runs compare their figures with it.
SIGNOFF_RECORD :=

signoff: $(FINAL_GDS) views
	@status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) || status=1; \
	  $(MAKE) --no-print-directory own-checks SCAN_NETLIST=$(LAYOUT_DIR)/final.v SLVT_DESIGN=$(FINAL_DEF) || status=1; \
	  $(MAKE) --no-print-directory views-compare || status=1; \
	  exit $$status
