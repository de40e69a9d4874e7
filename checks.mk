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

# The flat scripts and the tests read the flow's folder from the environment.
export FLOW_HOME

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

# The clock budget handed over with the views, read flat from the sign-off's
# netlists and parasitics of both levels, one mode and corner a session.
.PHONY: clock-budget
clock-budget:
	status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  BUDGET_MODE=$$mode BUDGET_CORNER=$$corner BUDGET_OUT=$(CHECKS)/clock_budget/$${mode}_$$corner \
	    sta -exit scripts/clock_budget.tcl || status=1; \
	done; done; \
	exit $$status

#-------------------------------------------------------------------------------
# Continuous integration
#-------------------------------------------------------------------------------

# The slice is taken through placement only. Its power grid is judged after
# detailed placement, since cells that global placement left off the rows
# reach no rail.
CI_BUILD := $(BUILD)/ci

.PHONY: ci ci-signoff ci-flow ci-early ci-top-synth ci-top-early ci-floorplan ci-scan-order ci-flat-electrical
ci: ci-signoff ci-flow ci-early ci-top-early ci-floorplan ci-scan-order ci-flat-electrical

ci-signoff:
	$(SIGNOFF) run signoff/cre_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/slice
	$(SIGNOFF) run signoff/cre_top.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/top

ci-flow:
	$(call orfs,cre_slice,$(call results,cre_slice)/3_5_place_dp.odb)
	$(call orfs,cre_slice,run RUN_SCRIPT=$(CURDIR)/flow/common/gate.tcl)

ci-early: ci-flow
	$(SIGNOFF) run signoff/cre_slice.toml --early $(call results,cre_slice)/3_5_place_dp.odb \
	  --out $(CI_BUILD)/slice_early

# The top is synthesized in a folder of its own and without the slice's views,
# which only a full slice run writes. The slice is then a black box with its
# RTL's ports and no arcs. The front end still resolves the modules inside
# the box, so the slice's memory needs its Liberty too. The step after the
# netlist reads the slice's LEF and is not run.
CI_TOP_NETLIST := $(CI_BUILD)/cre_top/results/asap7/cre_top/base/1_2_yosys.v
CI_TOP_MACROS  := fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256 fakeram_256x64

ci-top-synth:
	rm -rf $(CI_BUILD)/cre_top
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/cre_top/config.mk \
	  WORK_HOME=$(CI_BUILD)/cre_top NUM_CORES=$(NUM_CORES_cre_top) \
	  ADDITIONAL_LIBS="$(foreach macro,$(CI_TOP_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)" \
	  SLICE_ONLY_RTL= SYNTH_BLACKBOXES=cre_slice SYNTH_CANONICALIZE_TCL=$(CURDIR)/.ci/black_box.tcl \
	  $(CI_TOP_NETLIST)

ci-top-early: ci-top-synth
	$(SIGNOFF) run signoff/cre_top.toml --early $(CI_TOP_NETLIST) --out $(CI_BUILD)/top_early

ci-floorplan: ci-flow
	$(PYTHON) scripts/check_floorplan.py --levels cre_slice \
	  --slice-odb $(call results,cre_slice)/3_5_place_dp.odb

ci-scan-order:
	BUILD_DIR=$(CI_BUILD)/scan_order bash tests/scan_order/run.sh

ci-flat-electrical:
	BUILD_DIR=$(CI_BUILD)/flat_electrical bash tests/flat_electrical/run.sh
