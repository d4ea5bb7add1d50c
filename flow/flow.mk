REVISION ?= base

# Thread counts are pinned by stage: the placer, the tree's repairs and both
# routers give the same result only at the same count. Each run record
# names them.
PLACE_CORES := 8
CTS_CORES := 8
GRT_CORES := 8
ROUTE_CORES := 14
FINAL_CORES := 8
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/emmet_fcc/$(REVISION)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/emmet_fcc/$(REVISION)
RTL_FILES ?= $(wildcard rtl/*.sv)
FLOW_SDC ?= constraints/emmet_fcc.func.sdc

PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
SWAPPED_ODB := $(FLOW_RESULTS)/2_1_floorplan.odb
FLOORPLAN_CHECK := openroad -python scripts/check_floorplan.py --config flow/config.mk

# The platform bars SDF* and ICG*, and maps flops to DFFHQx4, which has no
# scan twin. Clock gates come from the RTL and scan flops from the swap.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# ORFS's own makefile is not safe in parallel, so it runs alone under a parallel make
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(REVISION) \
	RTL_FILES="$(RTL_FILES)" \
	FLOW_SDC="$(FLOW_SDC)" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Each stage reruns when the content of its inputs changes, whatever their
# dates: flow/stage_stamp.sh compares them with the stamp of the stage's
# last run and either touches its outputs or removes them with those of
# every later stage.
STAGE_SETTINGS = REVISION=$(REVISION) DONT_USE_CELLS="$(FLOW_DONT_USE)"
FLOORPLAN_HOOKS := flow/pins.tcl flow/pin_order.txt flow/outline.tcl flow/macros.tcl flow/check_macros.tcl \
	flow/scan_swap.tcl flow/scan_common.tcl flow/pdn.tcl flow/check_grid.tcl flow/check_supply.tcl
PLACE_HOOKS := flow/place_density.tcl flow/global_place_post.tcl flow/scan_stitch.tcl flow/scan_common.tcl \
	flow/check_timing_setup.tcl flow/check_supply.tcl
CTS_HOOKS := flow/cts_pre.tcl flow/cts_post.tcl flow/clock_leaves.tcl flow/scan_enable.sdc \
	flow/scan_restitch.tcl flow/scan_common.tcl
ROUTE_HOOKS := flow/global_route.tcl flow/notch_blockage.tcl flow/scan_repair.tcl flow/hold_mend.tcl \
	flow/scan_enable.sdc
ECO_HOOKS := flow/eco_route.tcl flow/eco_common.tcl flow/eco_corner.tcl
FINAL_HOOKS := flow/final_report_pre.tcl flow/final_report_post.tcl

# each stage reads its own sections of flow/config.mk; the design's settings
# reach the later stages through the chain of stamps
STAGE_SECTIONS_synth = design,corners,synthesis
STAGE_SECTIONS_floorplan = floorplan
STAGE_SECTIONS_place = placement
STAGE_SECTIONS_cts = clock
STAGE_SECTIONS_grt = routing
STAGE_SECTIONS_route = routing
STAGE_SECTIONS_eco = eco
STAGE_SECTIONS_final = final
STAGE_INPUTS_synth = $(RTL_FILES) $(FLOW_SDC) flow/synth_keep.tcl PLACE_CORES=$(PLACE_CORES)
STAGE_INPUTS_floorplan = $(FLOORPLAN_HOOKS) PLACE_CORES=$(PLACE_CORES)
STAGE_INPUTS_place = $(PLACE_HOOKS) PLACE_CORES=$(PLACE_CORES)
STAGE_INPUTS_cts = $(CTS_HOOKS) $(FLOW_SDC) CTS_CORES=$(CTS_CORES)
STAGE_INPUTS_grt = $(ROUTE_HOOKS) $(FLOW_SDC) GRT_CORES=$(GRT_CORES) GRT_ITERATIONS=$(GRT_ITERATIONS)
STAGE_INPUTS_route = ROUTE_CORES=$(ROUTE_CORES)
STAGE_INPUTS_eco = $(ECO_HOOKS) ROUTE_CORES=$(ROUTE_CORES)
STAGE_INPUTS_final = $(FINAL_HOOKS) FINAL_CORES=$(FINAL_CORES)

define stage_stamp
flow/stage_stamp.sh $(1) $(FLOW_WORK) $(REVISION) $(2) $(if $(filter-out write,$(1)),flow/config.mk:$(STAGE_SECTIONS_$(2)) $(STAGE_SETTINGS) $(STAGE_INPUTS_$(2)))
endef

.PHONY: synth floorplan place cts grt route eco final gds flow-clean

synth:
	@mkdir -p $(FLOW_WORK)
	@$(call stage_stamp,check,synth)
	$(ORFS) NUM_CORES=$(PLACE_CORES) synth
	@test -s $(FLOW_LOGS)/1_synth.log
	@! grep -E "STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(FLOW_LOGS)/1_synth.log || \
		{ echo "Error: the SDC names objects that the netlist lacks"; exit 1; }
	@$(call stage_stamp,write,synth)

floorplan: synth
	@$(call stage_stamp,check,floorplan)
	$(ORFS) NUM_CORES=$(PLACE_CORES) floorplan
	@$(call stage_stamp,write,floorplan)

place: floorplan
	@$(call stage_stamp,check,place)
	$(ORFS) NUM_CORES=$(PLACE_CORES) place
	@$(call stage_stamp,write,place)

cts: place
	@$(call stage_stamp,check,cts)
	$(ORFS) NUM_CORES=$(CTS_CORES) cts
	@$(call stage_stamp,write,cts)

# global routing by the project's own step (flow/global_route.tcl), then the
# flow's detailed routing; the global route's remaining overflow is allowed
# through and shows in the detailed router's count
# 50 extra iterations: with 10, the global route of run route_10b ended
# with 127 of overflow at the inner corner, and with 50 with none
GRT_ITERATIONS ?= 50

# A setting of flow/config.mk, for the project's own steps that the flow's
# makefile does not run: the value given to make if any, else the file's.
config_value = $(or $($(1)),$(shell sed -n 's/^export $(1) *[?:]\{0,1\}= *//p' flow/config.mk))
GRT_SETTINGS := GRT_REPAIR GRT_SETUP_MARGIN GRT_HOLD_MARGIN GRT_SLEW_MARGIN GRT_SLEW_RC_RATIOS GRT_MAX_FANOUT SCAN_ENABLE_FANOUT GRT_HOLD_BUFFER TNS_END_PERCENT \
	SETUP_REPAIR_ITERATIONS HOLD_REPAIR_ITERATIONS

# the global route alone, where a pass is judged before detailed routing
grt: cts
	@$(call stage_stamp,check,grt)
	@if [ ! -e $(FLOW_RESULTS)/5_1_grt.odb ] || [ $(FLOW_RESULTS)/4_cts.odb -nt $(FLOW_RESULTS)/5_1_grt.odb ]; then \
		mkdir -p $(FLOW_LOGS) $(FLOW_WORK)/reports/asap7/emmet_fcc/$(REVISION) && \
		RESULTS=$(FLOW_RESULTS) REPORTS=$(FLOW_WORK)/reports/asap7/emmet_fcc/$(REVISION) \
		THREADS=$(GRT_CORES) ITERATIONS=$(GRT_ITERATIONS) DONT_USE="$(FLOW_DONT_USE)" \
		FLOW_SDC_PATH=$(CURDIR)/$(FLOW_SDC) SCAN_ENABLE_FREE=$(call config_value,SCAN_ENABLE_FREE) \
		$(foreach name,$(GRT_SETTINGS),$(name)="$(call config_value,$(name))") \
		openroad -exit -no_init flow/global_route.tcl > $(FLOW_LOGS)/5_1_grt.log 2>&1 || \
		{ tail -20 $(FLOW_LOGS)/5_1_grt.log; exit 1; }; \
	fi
	@$(call stage_stamp,write,grt)

ROUTE_GATE = flow/route_gate.sh $(FLOW_LOGS)/5_1_grt.log \
	$(FLOW_WORK)/reports/asap7/emmet_fcc/$(REVISION)/5_1_grt_timing.rpt $(FLOW_RESULTS)/clock_period.txt

route: grt
	$(ROUTE_GATE)
	@$(call stage_stamp,check,route)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) $(FLOW_RESULTS)/5_2_route.odb
	@$(call stage_stamp,write,route)

# the ECO stage on the routed database (PRE_FILLCELL_TCL), then the fill cells
eco: route
	@$(call stage_stamp,check,eco)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route
	@$(call stage_stamp,write,eco)

final: eco
	@$(call stage_stamp,check,final)
	$(ORFS) NUM_CORES=$(FINAL_CORES) finish
	@$(call stage_stamp,write,final)

gds: final

# stamps for a build folder that was made before stamps were kept, taken as
# made from the inputs as they are now
STAMP_ADOPT ?= synth floorplan place

# the gate must stop on overflow, on a short setup slack and on a missing report
ROUTE_GATE_CASE := tests/cases/route_gate
.PHONY: route-gate-cases
route-gate-cases:
	@mkdir -p $(FLOW_WORK)/cases
	@! flow/route_gate.sh $(ROUTE_GATE_CASE)/grt_overflow.log $(ROUTE_GATE_CASE)/grt_timing_short.rpt \
		$(ROUTE_GATE_CASE)/clock_period.txt > $(FLOW_WORK)/cases/route_gate.log 2>&1
	@grep -q "FAIL overflow 211" $(FLOW_WORK)/cases/route_gate.log
	@grep -q "FAIL setup -66.1 ps below -45.45 ps" $(FLOW_WORK)/cases/route_gate.log
	@grep -q "FAIL hold -31.4 ps below -25 ps" $(FLOW_WORK)/cases/route_gate.log
	@grep -q "FAIL 1 global routes ended with overflow" $(FLOW_WORK)/cases/route_gate.log
	@! flow/route_gate.sh $(ROUTE_GATE_CASE)/grt_overflow.log $(ROUTE_GATE_CASE)/missing.rpt \
		$(ROUTE_GATE_CASE)/clock_period.txt > $(FLOW_WORK)/cases/route_gate_missing.log 2>&1
	@grep -q "missing or unreadable" $(FLOW_WORK)/cases/route_gate_missing.log
	@echo "route gate rejected tests/cases/route_gate as expected"

.PHONY: stamp-adopt stamp-selftest
stamp-adopt:
	@$(foreach stage,$(STAMP_ADOPT),$(call stage_stamp,adopt,$(stage)) && ) true

# The stamp must keep the outputs of unchanged inputs, remove them when an
# input changes behind an old date, and stop on an input list that names a
# missing file.
STAMP_CASE := $(FLOW_WORK)/cases/stamp
STAMP_CASE_RESULTS := $(STAMP_CASE)/results/asap7/emmet_fcc/case
STAMP_CASE_OUTPUTS := $(addprefix $(STAMP_CASE_RESULTS)/,clock_period.txt 1_1_yosys_canonicalize.rtlil \
	1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc)
STAMP_CASE_CHECK = flow/stage_stamp.sh check $(STAMP_CASE) case synth $(STAMP_CASE)/input.txt

stamp-selftest:
	@rm -rf $(STAMP_CASE) && mkdir -p $(STAMP_CASE_RESULTS)
	@cp tests/cases/stamp_missing_input.list $(STAMP_CASE)/input.txt

	@touch $(STAMP_CASE_OUTPUTS) && $(STAMP_CASE_CHECK)
	@! ls $(STAMP_CASE_OUTPUTS) > /dev/null 2>&1 || { echo "outputs kept without a stamp"; exit 1; }

	@touch $(STAMP_CASE_OUTPUTS) && flow/stage_stamp.sh write $(STAMP_CASE) case synth
	@touch $(STAMP_CASE)/input.txt && $(STAMP_CASE_CHECK)
	@[ $(STAMP_CASE_RESULTS)/1_synth.odb -nt $(STAMP_CASE)/input.txt ] || { echo "outputs not touched"; exit 1; }
	@flow/stage_stamp.sh write $(STAMP_CASE) case synth

	@echo flow/pdn.tcl >> $(STAMP_CASE)/input.txt && touch -d 2000-01-01 $(STAMP_CASE)/input.txt
	@$(STAMP_CASE_CHECK)
	@! ls $(STAMP_CASE_OUTPUTS) > /dev/null 2>&1 || { echo "outputs kept after a change"; exit 1; }

	@! flow/stage_stamp.sh check $(STAMP_CASE) case synth $$(cat tests/cases/stamp_missing_input.list) \
		> $(STAMP_CASE)/missing.log 2>&1 || { echo "a missing input passed"; exit 1; }
	@grep -q "missing or unreadable input flow/pin_outline.tcl" $(STAMP_CASE)/missing.log || \
		{ cat $(STAMP_CASE)/missing.log; exit 1; }
	@echo "stamp check stopped on tests/cases/stamp_missing_input.list as expected"

	@flow/content_stamp.sh $(STAMP_CASE)/content.inputs flow/pdn.tcl SETTING=1 > /dev/null
	@touch -d 2000-01-01 $(STAMP_CASE)/content.inputs
	@flow/content_stamp.sh $(STAMP_CASE)/content.inputs flow/pdn.tcl SETTING=1 > /dev/null
	@[ "$$(stat -c %Y $(STAMP_CASE)/content.inputs)" = "$$(date -d 2000-01-01 +%s)" ] || \
		{ echo "content stamp rewritten on unchanged inputs"; exit 1; }
	@flow/content_stamp.sh $(STAMP_CASE)/content.inputs flow/pdn.tcl SETTING=2 > /dev/null
	@[ $(STAMP_CASE)/content.inputs -nt flow/pdn.tcl ] || { echo "content stamp kept after a change"; exit 1; }
	@! flow/content_stamp.sh $(STAMP_CASE)/content.inputs $$(cat tests/cases/stamp_missing_input.list) \
		> $(STAMP_CASE)/content_missing.log 2>&1 || { echo "a missing input passed the content stamp"; exit 1; }
	@grep -q "missing or unreadable input flow/pin_outline.tcl" $(STAMP_CASE)/content_missing.log || \
		{ cat $(STAMP_CASE)/content_missing.log; exit 1; }
	@echo "content stamp kept, rewritten and stopped as expected"

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/emmet_fcc/$(REVISION) $(FLOW_LOGS) \
		$(FLOW_WORK)/reports/asap7/emmet_fcc/$(REVISION) $(FLOW_WORK)/objects/asap7/emmet_fcc/$(REVISION)

# the floorplan check must reject each case with the rule named in it
FLOORPLAN_CASES := \
	"--def tests/cases/floorplan_bad_macros_pins.def|notch share" \
	"--def tests/cases/floorplan_bad_macros_pins.def|starting utilization" \
	"--def tests/cases/floorplan_bad_macros_pins.def|notch keep-out" \
	"--def tests/cases/floorplan_bad_macros_pins.def|orientation" \
	"--def tests/cases/floorplan_bad_macros_pins.def|access track" \
	"--def tests/cases/floorplan_bad_macros_pins.def|pin track" \
	"--def tests/cases/floorplan_bad_macros_pins.def|halo rail" \
	"--def tests/cases/floorplan_bad_macros_pins.def|north pin clearance" \
	"--def tests/cases/floorplan_bad_macros_pins.def|pin side" \
	"--config tests/cases/floorplan_settings_top_layer.mk $(PLACED_ODB)|routing layers"

.PHONY: floorplan-cases
floorplan-cases:
	@mkdir -p $(FLOW_WORK)/cases
	@for case in $(FLOORPLAN_CASES); do \
		input=$${case%|*}; rule=$${case#*|}; \
		log=$(FLOW_WORK)/cases/$$(echo "$$rule" | tr ' ' '_').log; \
		if $(FLOORPLAN_CHECK) $$input > $$log 2>&1; then \
			echo "floorplan check passed a bad input: $$input"; exit 1; \
		fi; \
		grep -q "^FAIL $$rule:" $$log || { echo "no '$$rule' failure for $$input"; exit 1; }; \
		echo "rejected as expected ($$rule): $$input"; \
	done

# clock tree targets of the specification on a database, at each corner
CLOCK_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_SPEF_SS ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_SPEF_TT ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_SPEF_FF ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_CHECK = openroad -exit -no_init -no_splash scripts/check_clock.tcl

.PHONY: check-clock clock-cases
check-clock:
	@mkdir -p $(FLOW_WORK)/clock
	@failed=; for corner in SS TT FF; do \
		case $$corner in SS) spef=$(CLOCK_SPEF_SS);; TT) spef=$(CLOCK_SPEF_TT);; FF) spef=$(CLOCK_SPEF_FF);; esac; \
		log=$(FLOW_WORK)/clock/check_clock_$$corner.log; \
		ODB=$(CLOCK_ODB) SPEF=$$spef CORNER=$$corner $(CLOCK_CHECK) > $$log 2>&1; status=$$?; \
		grep -E "^(clk at|PASS|FAIL|ERROR)" $$log; \
		[ $$status -eq 0 ] || { echo "clock check failed at $$corner (status $$status, $$log)"; failed="$$failed $$corner"; }; \
	done; \
	[ -z "$$failed" ] || { echo "clock check failed at:$$failed"; exit 1; }

# the clock check must reject each case: status 1 with the figure that
# misses, status 2 with the row that it cannot read
CLOCK_CASES := \
	"tests/cases/clock_targets_tight.rst|1|FAIL Insertion delay, maximum" \
	"tests/cases/clock_targets_unparsed.rst|2|ERROR check_clock: unparsed target row"

clock-cases:
	@mkdir -p $(FLOW_WORK)/cases
	@for case in $(CLOCK_CASES); do \
		spec=$${case%%|*}; rest=$${case#*|}; expected=$${rest%%|*}; line=$${rest#*|}; \
		log=$(FLOW_WORK)/cases/$$(basename $$spec .rst).log; \
		SPEC=$$spec ODB=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF_SS) CORNER=SS $(CLOCK_CHECK) > $$log 2>&1; status=$$?; \
		if [ $$status -ne $$expected ]; then \
			echo "clock check gave status $$status, not $$expected, for $$spec ($$log)"; exit 1; \
		fi; \
		grep -q "^$$line" $$log || { echo "no '$$line' for $$spec ($$log)"; exit 1; }; \
		echo "rejected as expected (status $$status, $$line): $$spec"; \
	done

# the ECO stage's wire check must stop on a routed database that lost one wire
.PHONY: eco-wire-case
eco-wire-case:
	@mkdir -p $(FLOW_WORK)/cases
	@ODB=$(FLOW_RESULTS)/5_2_route.odb openroad -exit -no_init -threads 1 tests/cases/eco_wire_lost.tcl \
		> $(FLOW_WORK)/cases/eco_wire_lost.log 2>&1 || { tail -5 $(FLOW_WORK)/cases/eco_wire_lost.log; exit 1; }
	@grep -q "rejected the database" $(FLOW_WORK)/cases/eco_wire_lost.log
	@tail -1 $(FLOW_WORK)/cases/eco_wire_lost.log

# the ECO stage's reading of the slew report, in a session of the slow corner
.PHONY: eco-slew-case
eco-slew-case:
	@mkdir -p $(FLOW_WORK)/cases
	@ECO_CORNER=slow SLOW_LIB_FILES="$(call views_liberty,SS)" RESULTS_DIR=$(FLOW_RESULTS) \
		ECO_ODB=$(FLOW_RESULTS)/5_2_route.odb ECO_SPEF=$(FLOW_RESULTS)/5_2_route.spef \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		openroad -exit -no_init -threads 1 tests/cases/eco_slew_cut.tcl < /dev/null \
		> $(FLOW_WORK)/cases/eco_slew_cut.log 2>&1 || { tail -5 $(FLOW_WORK)/cases/eco_slew_cut.log; exit 1; }
	@grep -q "rejected the cut report" $(FLOW_WORK)/cases/eco_slew_cut.log
	@tail -1 $(FLOW_WORK)/cases/eco_slew_cut.log

# the ECO swap's footprint check and its share of the fastest flavour
.PHONY: eco-swap-case
eco-swap-case:
	@mkdir -p $(FLOW_WORK)/cases
	@ODB=$(FLOW_RESULTS)/5_2_route.odb ECO_FLAVOURS="$(call config_value,ECO_FLAVOURS)" \
		ECO_FASTEST_PERCENT=$(call config_value,ECO_FASTEST_PERCENT) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
		openroad -exit -no_init -threads 1 tests/cases/eco_swap_bad.tcl \
		> $(FLOW_WORK)/cases/eco_swap_bad.log 2>&1 || { tail -5 $(FLOW_WORK)/cases/eco_swap_bad.log; exit 1; }
	@grep -q "rejected both bad inputs" $(FLOW_WORK)/cases/eco_swap_bad.log
	@tail -1 $(FLOW_WORK)/cases/eco_swap_bad.log
