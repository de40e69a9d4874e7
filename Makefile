#-------------------------------------------------------------------------------
# Makefile
# Flow stages, sign-off, CI and hand-off views
#-------------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
BUILD     := $(CURDIR)/build
LEVELS    := cre_slice cre_top
STAGES    := synth floorplan place cts grt route finish

SIGNOFF   ?= signoff
PYTHON    ?= python3

# ORFS on one level: $(call orfs,LEVEL,TARGETS)
orfs = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES) $(2)

results = $(BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: all
all: $(addsuffix -finish,$(LEVELS))

#-------------------------------------------------------------------------------
# Flow stages
#-------------------------------------------------------------------------------

# make cre_slice-place, make cre_top-route, make cre_slice-clean-cts
# Each starts by comparing the level's inputs with those of its build
# (scripts/level_inputs.sh), since the flow itself goes by file dates.
define level_rules
.PHONY: $(1)-$(2) $(1)-clean-$(2)
$(1)-$(2):
	scripts/level_inputs.sh $(1) $(BUILD)
	$$(call orfs,$(1),$(2))
endef

define level_clean
.PHONY: $(1)-clean-floorplan $(1)-clean-place $(1)-clean-cts $(1)-clean-route $(1)-clean
$(1)-clean-floorplan:
	$$(call orfs,$(1),clean_floorplan clean_place clean_cts clean_route clean_finish)
$(1)-clean-place:
	$$(call orfs,$(1),clean_place clean_cts clean_route clean_finish)
$(1)-clean-cts:
	$$(call orfs,$(1),clean_cts clean_route clean_finish)
$(1)-clean-route:
	$$(call orfs,$(1),clean_route clean_finish)
$(1)-clean:
	rm -rf $(BUILD)/$(1)
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call level_rules,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(call level_clean,$(level))))

#-------------------------------------------------------------------------------
# Hand-off views
#-------------------------------------------------------------------------------

# Timing views are written one corner to a session. With both corners
# loaded, the fast view takes the slow clock-to-output and hides hold at the
# top.
VIEWS := $(BUILD)/views

.PHONY: cre_slice-views cre_top-views views
views: cre_slice-views cre_top-views

# The top's sign-off times the slice at SS, TT and FF.
VIEW_CORNERS := slow fast typical

$(addsuffix -views,$(LEVELS)): %-views: %-finish
	for corner in $(VIEW_CORNERS); do \
	  $(call orfs,$*,run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl CORNERS=$$corner \
	    VIEW_CORNERS="$(VIEW_CORNERS)" RUN_LOG_NAME_STEM=views_$$corner) || exit 1; \
	done
	mkdir -p $(VIEWS)/$*
	cp $(call results,$*)/6_final.gds $(VIEWS)/$*/$*.gds
	cp $(call results,$*)/6_final.v $(VIEWS)/$*/$*.v
	cp $(call results,$*)/6_final.sdc $(VIEWS)/$*/$*.sdc
	cp $(call results,$*)/6_final.spef $(VIEWS)/$*/$*.spef
	cp $(call results,$*)/$*.lef $(VIEWS)/$*/$*.lef
	cp $(foreach corner,$(VIEW_CORNERS),$(call results,$*)/$*_$(corner).lib) $(VIEWS)/$*/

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

.PHONY: signoff signoff-clean own-checks
signoff: signoff-clean
	$(MAKE) cre_slice-views
	$(SIGNOFF) run signoff/cre_slice.toml
	$(MAKE) cre_top-views
	$(SIGNOFF) run signoff/cre_top.toml
	$(MAKE) own-checks

own-checks:
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(CHECKS)/flat/$${mode}_$$corner \
	    sta -exit scripts/flat_timing.tcl || exit 1; \
	done; done
	$(PYTHON) scripts/scan_shift.py --top cre_slice --out $(CHECKS)/scan_slice \
	  --netlist $(call results,cre_slice)/6_final.v
	$(PYTHON) scripts/scan_shift.py --top cre_top --out $(CHECKS)/scan_top \
	  --netlist $(call results,cre_top)/6_final.v --netlist $(call results,cre_slice)/6_final.v
	$(PYTHON) scripts/check_floorplan.py
	$(PYTHON) scripts/check_targets.py --flat $(CHECKS)/flat \
	  --top-odb $(call results,cre_top)/6_final.odb --slice-odb $(call results,cre_slice)/6_final.odb

signoff-clean:
	rm -rf $(BUILD)/cre_slice $(BUILD)/cre_top $(VIEWS)

#-------------------------------------------------------------------------------
# Continuous integration
#-------------------------------------------------------------------------------

# The slice is taken through placement only. Its power grid is judged after
# detailed placement, since cells that global placement left off the rows
# reach no rail.
CI_BUILD := $(BUILD)/ci

.PHONY: ci ci-signoff ci-flow ci-early ci-floorplan
ci: ci-signoff ci-flow ci-early ci-floorplan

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
