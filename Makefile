#-------------------------------------------------------------------------------
# Makefile
# Flow stages and hand-off views; sign-off, models and CI in checks.mk
#-------------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
# Threads of each level's flow. The placer and the router repeat their result
# exactly only at the same count: the slice's builds of record ran at 6, the
# top's at 12.
NUM_CORES_cre_slice ?= 6
NUM_CORES_cre_top   ?= 12
BUILD     := $(CURDIR)/build
LEVELS    := cre_slice cre_top
STAGES    := synth floorplan place cts grt route finish

SIGNOFF   ?= signoff
PYTHON    ?= python3

# ORFS on one level: $(call orfs,LEVEL,TARGETS)
orfs = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES_$(1)) $(2)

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

# The views are a file target of their own, written from the level's final
# database, so that a make that is run again keeps them, and with them their
# dates, which the top's flow goes by. A GDS that the flow merges again (it
# goes by the dates of its technology files) writes no new views.
cre_slice-views: cre_slice-eco
	$(MAKE) $(VIEWS)/cre_slice/views.done
	$(call views_gds,cre_slice)
cre_top-views: cre_top-eco
	$(MAKE) $(VIEWS)/cre_top/views.done
	$(call views_gds,cre_top)

# The flow merges a level's GDS again when its technology file is newer, and
# the merged GDS carries the date of its writing: the views' copy follows it
# by content, or the top's sign-off finds that no run of the slice's own has
# judged the GDS that the top places (run clean-signoff-2, 'levels').
views_gds = cmp -s $(call final,$(1))/6_final.gds $(VIEWS)/$(1)/$(1).gds || \
  cp $(call final,$(1))/6_final.gds $(VIEWS)/$(1)/$(1).gds

.SECONDEXPANSION:
$(VIEWS)/%/views.done: $$(call final,$$*)/6_final.odb
	for corner in $(VIEW_CORNERS); do \
	  $(call orfs,$*,run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl CORNERS=$$corner \
	    FLOW_VARIANT=$(FINAL_VARIANT_$*) VIEW_CORNERS="$(VIEW_CORNERS)" \
	    RUN_LOG_NAME_STEM=views_$$corner) || exit 1; \
	done
	mkdir -p $(VIEWS)/$*
	cp $(call final,$*)/6_final.gds $(VIEWS)/$*/$*.gds
	cp $(call final,$*)/6_final.v $(VIEWS)/$*/$*.v
	cp $(call final,$*)/6_final.sdc $(VIEWS)/$*/$*.sdc
	cp constraints/$*_func.sdc constraints/$*_scan.sdc $(VIEWS)/$*/
	cp $(call final,$*)/6_final.spef $(VIEWS)/$*/$*.spef
	cp $(call final,$*)/$*.lef $(VIEWS)/$*/$*.lef
	cp $(foreach corner,$(VIEW_CORNERS),$(call final,$*)/$*_$(corner).lib) $(VIEWS)/$*/
	touch $@

#-------------------------------------------------------------------------------
# Repair on the routed levels
#-------------------------------------------------------------------------------

# A level's last stage repairs its routed database in rounds, each a variant
# eco_N that starts from the one before (flow/common/eco.tcl). The last
# round's results are the level's final ones. Each round ends in a file of its
# own, round.done, so that a make that was stopped takes up the round where it
# stopped; a round starts from the database of the one before, and the first
# from the flow's final one.
ECO_ROUNDS_cre_slice    := 1
ECO_ROUNDS_cre_top      := 1 2
FINAL_VARIANT_cre_slice := eco_$(lastword $(ECO_ROUNDS_cre_slice))
FINAL_VARIANT_cre_top   := eco_$(lastword $(ECO_ROUNDS_cre_top))
final = $(BUILD)/$(1)/results/asap7/$(1)/$(FINAL_VARIANT_$(1))
eco   = $(BUILD)/$(1)/results/asap7/$(1)/eco_$(2)
ECO_LEVELS := $(foreach level,$(LEVELS),$(if $(ECO_ROUNDS_$(level)),$(level)))

# The top draws its supply grid again after each round.
ECO_GRID_cre_top := $(CURDIR)/flow/cre_top/eco_grid.tcl

define level_eco
.PHONY: $(1)-eco
$(1)-eco: $(1)-finish
	$$(MAKE) $(call eco,$(1),$(lastword $(ECO_ROUNDS_$(1))))/round.done
endef

# The top's rounds load one corner each, the slow corner first and then the
# fast. With both loaded, the generated clock axi_clk takes the slow corner's
# latency up to its divider at the fast corner too, and a round repairs hold
# misses that the sign-off, one corner at a time, does not see. The slice has
# no generated clock, and its round loads both corners.
ECO_CORNERS_cre_top := slow fast
round_corners = $(if $(ECO_CORNERS_$(1)),CORNERS=$(word $(2),$(ECO_CORNERS_$(1))))

# The first round starts from the flow's final database, each later one from
# the round before.
round_source       = $(if $(filter 1,$(2)),$(call results,$(1)),$(call eco,$(1),$(shell expr $(2) - 1)))
round_prerequisite = $(if $(filter 1,$(2)),$(call results,$(1))/6_final.odb,$(call round_source,$(1),$(2))/round.done)

# The router can stop on a pin that has no access point (DRT-1231) on a net
# that the round did not touch. Routing that net again in the same session
# left 47 violations on untouched clock nets against the supply rails, so the
# round starts again from the beginning with the pins that its log names
# (ECO_REROUTE_PINS), whose nets then lose their wires as well. The log of
# each failed attempt is kept.
# $(call eco_attempts,LEVEL,ROUND)
define eco_attempts
pins=; \
log=$(BUILD)/$(1)/logs/asap7/$(1)/eco_$(2)/6_0_eco.log; \
for attempt in 1 2 3; do \
  ECO_REROUTE_PINS="$$pins" $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl \
    FLOW_VARIANT=eco_$(2) ECO_ROUND=$(2) ECO_SOURCE=$(call round_source,$(1),$(2)) \
    RUN_LOG_NAME_STEM=6_0_eco $(call round_corners,$(1),$(2))) && break; \
  found=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $$log); \
  if [ -z "$$found" ] || [ $$attempt = 3 ]; then exit 1; fi; \
  mv $$log $${log%.log}_attempt_$$attempt.log; \
  echo "$(1) round $(2): no access point at" $$found", starting the round again"; \
  pins="$$pins $$found"; \
done
endef

# $(call eco_round,LEVEL,ROUND)
# A round writes its constraints as 6_1_fill.sdc, and the flow's own
# 6_final.sdc is a copy of 5_route.sdc, which a round does not have; the
# round's file is its final one.
define eco_round
$(call eco,$(1),$(2))/round.done: $(call round_prerequisite,$(1),$(2))
	for kind in results logs reports objects; do \
	  rm -rf $(BUILD)/$(1)/$$$$kind/asap7/$(1)/eco_$(2); \
	  mkdir -p $(BUILD)/$(1)/$$$$kind/asap7/$(1)/eco_$(2); \
	done
	$$(call eco_attempts,$(1),$(2))
	$(if $(ECO_GRID_$(1)),$$(call orfs,$(1),run RUN_SCRIPT=$(ECO_GRID_$(1)) \
	  FLOW_VARIANT=eco_$(2) RUN_LOG_NAME_STEM=6_0_eco_grid))
	$$(call orfs,$(1),do-6_report do-gds FLOW_VARIANT=eco_$(2))
	cp $(call eco,$(1),$(2))/6_1_fill.sdc $(call eco,$(1),$(2))/6_final.sdc
	touch $$@
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call level_eco,$(level))))
$(foreach level,$(ECO_LEVELS),$(foreach round,$(ECO_ROUNDS_$(level)),$(eval $(call eco_round,$(level),$(round)))))

# Sign-off, models and CI. They are kept apart because the build check
# (scripts/level_inputs.sh) reads this file as an input of every level.
include checks.mk
