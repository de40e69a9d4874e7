#-------------------------------------------------------------------------------
# checks.mk
# Models, sign-off, the project's own checks and CI, included by the Makefile
#-------------------------------------------------------------------------------

#-------------------------------------------------------------------------------
# Models
#-------------------------------------------------------------------------------

.PHONY: model
model:
	$(MAKE) -C model/murphi

#-------------------------------------------------------------------------------
# Sign-off
#-------------------------------------------------------------------------------

# The project's own checks complete the sign-off, each failing on a miss.
# Flat timing takes one mode and one corner a session.
CHECKS       := $(BUILD)/checks
FLAT_MODES   := func scan_shift
FLAT_CORNERS := SS FF

.PHONY: signoff signoff-continue signoff-clean own-checks
# Each step runs whatever the one before it found; make fails at the end if
# any of them failed. signoff-continue takes up a make signoff that was
# stopped: the flow keeps every finished stage of a level whose inputs'
# content is unchanged (scripts/level_inputs.sh), and repeats the rest.
signoff: signoff-clean
	$(MAKE) signoff-continue

signoff-continue:
	$(MAKE) cre_slice-views
	status=0; \
	$(SIGNOFF) run signoff/cre_slice.toml || status=1; \
	$(MAKE) cre_top-views || exit 1; \
	$(SIGNOFF) run signoff/cre_top.toml || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks:
	status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(CHECKS)/flat/$${mode}_$$corner \
	    sta -exit scripts/flat_timing.tcl || status=1; \
	done; done; \
	$(PYTHON) scripts/port_budgets.py --check --flat $(CHECKS)/flat \
	  --alone $(BUILD)/signoff/cre_slice || status=1; \
	$(PYTHON) scripts/scan_shift.py --top cre_slice --out $(CHECKS)/scan_slice \
	  --netlist $(call final,cre_slice)/6_final.v || status=1; \
	$(PYTHON) scripts/scan_shift.py --top cre_top --out $(CHECKS)/scan_top \
	  --netlist $(call final,cre_top)/6_final.v --netlist $(call final,cre_slice)/6_final.v || status=1; \
	$(PYTHON) scripts/check_floorplan.py || status=1; \
	scripts/check_targets.py --flat $(CHECKS)/flat \
	  --top-odb $(call final,cre_top)/6_final.odb --slice-odb $(call final,cre_slice)/6_final.odb || status=1; \
	bash tests/four_state/run.sh || status=1; \
	exit $$status

signoff-clean:
	rm -rf $(BUILD)/cre_slice $(BUILD)/cre_top $(VIEWS)

#-------------------------------------------------------------------------------
# Continuous integration
#-------------------------------------------------------------------------------

# The slice is taken through placement only. Its power grid is judged after
# detailed placement, since cells that global placement left off the rows
# reach no rail.
CI_BUILD := $(BUILD)/ci

.PHONY: ci ci-signoff ci-flow ci-early ci-floorplan ci-scan-order ci-flat-electrical
ci: ci-signoff ci-flow ci-early ci-floorplan ci-scan-order ci-flat-electrical

ci-signoff:
	$(SIGNOFF) run signoff/cre_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/slice
	$(SIGNOFF) run signoff/cre_top.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/top

ci-flow:
	$(call orfs,cre_slice,$(call results,cre_slice)/3_5_place_dp.odb)
	$(call orfs,cre_slice,run RUN_SCRIPT=$(CURDIR)/flow/common/gate.tcl)

# The top's early check needs the slice's abstract views, which only a full
# slice run writes, so CI runs it at the slice alone.
ci-early: ci-flow
	$(SIGNOFF) run signoff/cre_slice.toml --early $(call results,cre_slice)/3_5_place_dp.odb \
	  --out $(CI_BUILD)/slice_early

ci-floorplan: ci-flow
	$(PYTHON) scripts/check_floorplan.py --levels cre_slice \
	  --slice-odb $(call results,cre_slice)/3_5_place_dp.odb

ci-scan-order:
	BUILD_DIR=$(CI_BUILD)/scan_order bash tests/scan_order/run.sh

ci-flat-electrical:
	BUILD_DIR=$(CI_BUILD)/flat_electrical bash tests/flat_electrical/run.sh
