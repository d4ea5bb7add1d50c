NOTCH_CORES ?= 4
NOTCH_BASE ?= $(FLOW_WORK)/results/asap7/emmet_fcc/base
NOTCH_RESULTS := $(FLOW_WORK)/results/asap7/emmet_fcc/notch
NOTCH_LOGS := $(FLOW_WORK)/logs/asap7/emmet_fcc/notch
NOTCH_REPORTS := $(FLOW_WORK)/reports/asap7/emmet_fcc/notch
NOTCH_ODB := $(NOTCH_RESULTS)/6_final.odb
NOTCH_CHECK := openroad -python scripts/check_notch.py --config flow/config.mk
NOTCH_CHECK_BASE = --base $(NOTCH_BASE)/6_final.odb --floorplan $(NOTCH_BASE)/2_1_floorplan.odb
NOTCH_OUTLINE_SCRIPTS := flow/notch_outline.tcl flow/notch_blockage.tcl flow/outline.tcl \
	flow/eco_common.tcl flow/pin_order.txt

# The strip's cells go to the free gaps of the base's rows with every other
# cell held (gaps), or are placed again by incremental global placement with
# their neighbours at NOTCH_PLACE_DENSITY (global, flow/notch_place.tcl).
# On route_13's base the gaps moved 11.8% of the instances but left 15,490
# gcells over capacity after 20 extra iterations of the global route, and
# global placement came to 513 with 85.4% of the instances moved (run
# notch_4).
NOTCH_PLACEMENT ?= gaps
NOTCH_PLACE_DENSITY ?= $(call config_value,PLACE_DENSITY)
# With global placement the rows of the data channel under the new inner
# corner are held to this share (percent) over this depth (um) below it
# (flow/notch_place.tcl). Of the 48 um2 of cells there on run route_18's base,
# 35 um2 belong to the line state, which needs no place in the channel.
NOTCH_OVERHANG_DENSITY ?= 20
NOTCH_OVERHANG_DEPTH ?= 28.56

# gaps
# The strip's cells may travel this far (um) in legalization with the other
# cells locked. After a failure they are legalized again with the placed
# cells within each of these windows (um) around them free too, until one
# places them all (flow/notch_common.tcl). On the placement of run strip_2,
# whose base keeps the strip nearly free, 120 um placed its 641 cells up to
# 89.5 um away and setup on placement parasitics fell from -29.5 to
# -79.7 ps; 30 um left 44 without a site, the 10 um window placed them with
# 493 neighbours shifted, and setup stayed at -29.4 ps. Each took about 30 s.
NOTCH_MAX_DISPLACEMENT ?= 30
NOTCH_LEGALIZE_WINDOWS ?= 10 20 40
# Before that the strip's cells go to the nearest free gaps, and then in
# passes nearer their nets (flow/notch_common.tcl). On route_13's base two
# passes took the strip cells' wire from 905,704 to 802,397 um of HPWL,
# and setup on placement parasitics from -1,163 to -750 ps.
NOTCH_SPREAD_PASSES ?= 2
# The detailed router's iterations, as the base's, and its restarts after a
# pin without access (flow/notch_route.tcl).
NOTCH_ROUTE_END_ITERATION ?= $(call config_value,DETAILED_ROUTE_END_ITERATION)
NOTCH_ROUTE_ATTEMPTS ?= 4
# the global route's extra iterations, as the base's
NOTCH_GRT_ITERATIONS ?= $(GRT_ITERATIONS)
# Capacity held back from the global router: M2 to M4 as the base's
# (flow/global_route.tcl), none on M5 to M7. The revision's inner corner
# stands over data channel 2, and every east-west wire from the channels
# east of it crosses the data row on M6 and turns north over the macros on
# M5 and M7, where there is no pin to reach. On the placement of a copy of
# run route_18's tree-stage database, with the trunk's rule off, the global
# route held 1,244 gcells over capacity after 5 extra iterations with the
# base's 0.10 on M5 to M7, 516 with none on M6 alone and 256 with none on
# M5 to M7; 0.20 on M2 to M4 gained little more (251).
NOTCH_GRT_ADJUSTMENTS ?= M2-M4 0.20 M5-M7 0
# the base's repair settings for the revision's global route (flow/notch.tcl)
NOTCH_GRT_SETTINGS = $(foreach name,$(GRT_SETTINGS),$(name)="$(call config_value,$(name))")

# the flow's command for the revision's own variant, each count fixed
NOTCH_ORFS = $(ORFS) FLOW_VARIANT=notch NUM_CORES=$(NOTCH_CORES)

.PHONY: notch notch-check notch-cases notch-signoff notch-clean

# The steps: outline, rows, taps, grid and pins; legalization of the
# strip's cells; repair and the touched nets' wires; global and detailed
# route and fill. Each writes its database and reruns, with those after it,
# when the content of its inputs changes: each step's inputs stamp
# (flow/content_stamp.sh) is rewritten only then. The base counts by its
# final stage's stamp, which changes only when that stage runs again (the
# base's stage stamps touch its outputs whenever make checks them).
NOTCH_STAMP = flow/content_stamp.sh $@
.PHONY: notch-force
notch-force:
$(NOTCH_RESULTS)/outline.inputs: notch-force
	@$(NOTCH_STAMP) $(NOTCH_BASE)/final.stamp $(NOTCH_OUTLINE_SCRIPTS) flow/config.mk NOTCH_CORES=$(NOTCH_CORES)
$(NOTCH_RESULTS)/place.inputs: notch-force
	@$(NOTCH_STAMP) flow/notch_place.tcl flow/notch_common.tcl flow/eco_common.tcl \
		NOTCH_MAX_DISPLACEMENT=$(NOTCH_MAX_DISPLACEMENT) NOTCH_LEGALIZE_WINDOWS="$(NOTCH_LEGALIZE_WINDOWS)" \
		NOTCH_SPREAD_PASSES=$(NOTCH_SPREAD_PASSES) NOTCH_PLACEMENT=$(NOTCH_PLACEMENT) \
		NOTCH_PLACE_DENSITY=$(NOTCH_PLACE_DENSITY) NOTCH_OVERHANG_DENSITY=$(NOTCH_OVERHANG_DENSITY) \
		NOTCH_OVERHANG_DEPTH=$(NOTCH_OVERHANG_DEPTH) flow/outline.tcl
$(NOTCH_RESULTS)/repair.inputs: notch-force
	@$(NOTCH_STAMP) flow/notch.tcl flow/notch_common.tcl flow/eco_common.tcl flow/hold_mend.tcl \
		NOTCH_GRT_ITERATIONS=$(NOTCH_GRT_ITERATIONS) NOTCH_GRT_ADJUSTMENTS="$(NOTCH_GRT_ADJUSTMENTS)" $(NOTCH_GRT_SETTINGS)
$(NOTCH_RESULTS)/route.inputs: notch-force
	@$(NOTCH_STAMP) flow/notch_route.tcl NOTCH_ROUTE_END_ITERATION=$(NOTCH_ROUTE_END_ITERATION) \
		NOTCH_ROUTE_ATTEMPTS=$(NOTCH_ROUTE_ATTEMPTS)
$(NOTCH_RESULTS)/final.inputs: notch-force
	@$(NOTCH_STAMP) $(FINAL_HOOKS) FINAL_CORES=$(FINAL_CORES)

$(NOTCH_RESULTS)/notch_outline.odb: $(NOTCH_RESULTS)/outline.inputs | $(NOTCH_BASE)/6_final.odb
	@mkdir -p $(NOTCH_LOGS)
	$(NOTCH_ORFS) BASE_RESULTS=$(NOTCH_BASE) RUN_SCRIPT=$(CURDIR)/flow/notch_outline.tcl \
		RUN_LOG_NAME_STEM=6_0_notch_outline run
	@test -s $@ || { echo "the revision's outline step wrote no $@"; exit 1; }

$(NOTCH_RESULTS)/notch_place.odb: $(NOTCH_RESULTS)/notch_outline.odb $(NOTCH_RESULTS)/place.inputs
	$(NOTCH_ORFS) RUN_SCRIPT=$(CURDIR)/flow/notch_place.tcl RUN_LOG_NAME_STEM=6_0_notch_place \
		NOTCH_MAX_DISPLACEMENT=$(NOTCH_MAX_DISPLACEMENT) NOTCH_LEGALIZE_WINDOWS="$(NOTCH_LEGALIZE_WINDOWS)" \
		NOTCH_SPREAD_PASSES=$(NOTCH_SPREAD_PASSES) NOTCH_PLACEMENT=$(NOTCH_PLACEMENT) \
		NOTCH_PLACE_DENSITY=$(NOTCH_PLACE_DENSITY) NOTCH_OVERHANG_DENSITY=$(NOTCH_OVERHANG_DENSITY) \
		NOTCH_OVERHANG_DEPTH=$(NOTCH_OVERHANG_DEPTH) run
	@test -s $@ || { echo "the revision's placement step wrote no $@"; exit 1; }

$(NOTCH_RESULTS)/notch_repaired.odb: $(NOTCH_RESULTS)/notch_place.odb $(NOTCH_RESULTS)/repair.inputs
	$(NOTCH_ORFS) RUN_SCRIPT=$(CURDIR)/flow/notch.tcl RUN_LOG_NAME_STEM=6_0_notch_repair \
		NOTCH_GRT_ITERATIONS=$(NOTCH_GRT_ITERATIONS) NOTCH_GRT_ADJUSTMENTS="$(NOTCH_GRT_ADJUSTMENTS)" \
		$(NOTCH_GRT_SETTINGS) run
	@test -s $@ || { echo "the revision's repair step wrote no $@"; exit 1; }

# the base's route gate on the revision's global route and repair
$(NOTCH_RESULTS)/6_1_fill.odb: $(NOTCH_RESULTS)/notch_repaired.odb $(NOTCH_RESULTS)/route.inputs
	flow/route_gate.sh $(NOTCH_LOGS)/6_0_notch_repair.log $(NOTCH_REPORTS)/notch_grt_timing.rpt \
		$(NOTCH_BASE)/clock_period.txt
	$(NOTCH_ORFS) RUN_SCRIPT=$(CURDIR)/flow/notch_route.tcl RUN_LOG_NAME_STEM=6_0_notch_route \
		NOTCH_ROUTE_END_ITERATION=$(NOTCH_ROUTE_END_ITERATION) NOTCH_ROUTE_ATTEMPTS=$(NOTCH_ROUTE_ATTEMPTS) run
	@test -s $@ || { echo "the revision's route step wrote no $@"; exit 1; }

# the flow's final report (extraction, 6_final.*) and the GDS on the revision
$(NOTCH_ODB): $(NOTCH_RESULTS)/6_1_fill.odb $(NOTCH_RESULTS)/final.inputs
	$(NOTCH_ORFS) do-6_final.sdc do-6_report
	$(NOTCH_ORFS) do-gds

notch: gds
	$(MAKE) $(NOTCH_ODB)

notch-check: notch
	$(MAKE) notch-cases
	$(NOTCH_CHECK) $(NOTCH_CHECK_BASE) $(NOTCH_ODB)

# the revision's check must reject each case with the rule named in it
NOTCH_CASES := \
	"tests/cases/notch_moved_share.tcl|moved share" \
	"tests/cases/notch_utilization.tcl|utilization" \
	"tests/cases/notch_pin_moved.tcl|pins" \
	"tests/cases/notch_lookup_order.tcl|lookup pins" \
	"tests/cases/notch_macro_moved.tcl|macros"

notch-cases: $(NOTCH_ODB)
	@mkdir -p $(FLOW_WORK)/cases
	@for case in $(NOTCH_CASES); do \
		script=$${case%|*}; rule=$${case#*|}; \
		name=$$(basename $$script .tcl); \
		odb=$(FLOW_WORK)/cases/$$name.odb; log=$(FLOW_WORK)/cases/$$name.log; \
		NOTCH_INPUT=$(NOTCH_ODB) NOTCH_OUTPUT=$$odb openroad -exit -no_init $$script > $$log 2>&1 || \
			{ echo "case $$script did not build"; tail -5 $$log; exit 1; }; \
		if $(NOTCH_CHECK) $(NOTCH_CHECK_BASE) $$odb >> $$log 2>&1; then \
			echo "notch check passed a bad input: $$script"; exit 1; \
		fi; \
		grep -q "^FAIL $$rule:" $$log || { echo "no '$$rule' failure for $$script"; exit 1; }; \
		echo "rejected as expected ($$rule): $$script"; \
		rm -f $$odb; \
	done

notch-signoff: notch-check
	$(MAKE) scan-check DB=$(NOTCH_ODB)
	scripts/check_utilization_slvt.sh $(NOTCH_ODB)
	signoff run signoff/emmet_fcc_notch.toml -j $(JOBS) $(SIGNOFF_ARGS)

notch-clean:
	rm -rf $(NOTCH_RESULTS) $(NOTCH_LOGS) $(NOTCH_REPORTS) $(FLOW_WORK)/objects/asap7/emmet_fcc/notch
