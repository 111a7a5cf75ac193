# Melodica-NR build

LEVEL ?= stripe_denoiser
BUILD := build/$(LEVEL)
export FLOW_HOME ?= /opt/orfs/flow
export LEVEL

ifeq ($(LEVEL),stripe_denoiser)
SHORT := stripe
else
SHORT := top
endif

# RTL and bench files as the sign-off configuration names them
json = $(shell python3 -c 'import json, sys; d = json.load(open("designs/$(1).json")); print(" ".join($(2)))')
RTL := $(call json,$(LEVEL),d["files"])
BENCH_FILES := $(wildcard tb/models/*.sv) $(call json,melodica_nr,d["files"] + d["bench"]["files"])
BENCH_TOP := $(call json,melodica_nr,[d["bench"]["top"]])
BENCH_RUNS := $(call json,melodica_nr,[p.replace(" ", "@") for p in d["bench"]["plusargs"]])
PERIOD_NS := $(call json,melodica_nr,[str(d["clocks"][0]["period_ns"])])

SCRIPTS := flow/platform.tcl
SDC := $(wildcard flow/constraints/$(LEVEL)_*.sdc)
ifeq ($(LEVEL),melodica_nr)
ABSTRACT := build/stripe_denoiser/stripe_denoiser.lef build/stripe_denoiser/stripe_denoiser_slow.lib
ABSTRACT_GDS := build/stripe_denoiser/6_final.gds
PARTITION_LEAD := build/stripe_denoiser/stripe_denoiser_insertion.txt
ECO_SCRIPTS := flow/eco_clock.tcl flow/eco_shift.tcl flow/eco_capture.tcl flow/eco_route.tcl flow/route_check.tcl flow/eco_drc.tcl flow/eco_reset_tap.tcl flow/eco_hold_last.tcl $(PARTITION_LEAD)
GDS_BLOCKS := --block build/stripe_denoiser/stripe_denoiser.lef build/stripe_denoiser/6_final.gds
PLACE_SCRIPT := flow/place_top.tcl
else
PLACE_SCRIPT := flow/place.tcl
endif
PYTHON_EXE ?= python3

# Shift random data through every chain of the final netlist; the top takes the partition's too
shift: $(BUILD)/6_final.odb
	python3 flow/shift_sim.py $(LEVEL)

# Run the memory BIST through the registers on the final netlists of both levels
mbist_sim:
	$(MAKE) LEVEL=melodica_nr finish
	python3 flow/gate_sim.py mbist

# Hold every control output known from reset on, in a four-state simulation of the final netlists
xsim:
	$(MAKE) LEVEL=melodica_nr finish
	python3 flow/gate_sim.py unknown

# Hold the package's chain counts to the flop counts of both levels
scan_plan:
	python3 flow/scan_plan.py

.PHONY: views mbist_sim xsim coverage slvt idle_power shift_ir flat_timing clock_report bump_sources top_paths picture shift scan_plan synth floorplan pdn place cts grt route eco finish gds abstract bench signoff ci ci-bench ci-flow check clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
abstract: build/stripe_denoiser/stripe_denoiser.lef

# Renew a stamp only when the content of its inputs changes, so that dates alone redo nothing
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@echo "$(3)" >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$@,flow/synth.tcl $(RTL),$(RTL))

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	@echo "synth: $(LEVEL)"
	FLOW_OUT=$(BUILD) FLOW_RTL="$(RTL)" yosys -c flow/synth.tcl > $(BUILD)/1_synth.log 2>&1 || (tail -20 $(BUILD)/1_synth.log; false)
	@grep -A3 "Chip area" $(BUILD)/synth_stat.txt

$(BUILD)/floorplan.stamp: FORCE $(BUILD)/1_synth.v $(ABSTRACT)
	$(call stamp,$@,$(SCRIPTS) flow/scan_replace.tcl flow/floorplan_$(SHORT).tcl $(SDC) $(BUILD)/1_synth.v $(ABSTRACT))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	@echo "floorplan: $(LEVEL)"
	openroad -no_init -exit flow/floorplan_$(SHORT).tcl > $(BUILD)/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/2_floorplan.log; false)
	@grep "^floorplan:" $(BUILD)/2_floorplan.log

$(BUILD)/pdn.stamp: FORCE $(BUILD)/2_floorplan.odb
	$(call stamp,$@,$(SCRIPTS) flow/pdn_$(SHORT).tcl $(BUILD)/2_floorplan.odb)

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.stamp
	@echo "pdn: $(LEVEL)"
	openroad -no_init -exit flow/pdn_$(SHORT).tcl > $(BUILD)/3_pdn.log 2>&1 || (tail -20 $(BUILD)/3_pdn.log; false)
	@grep "PSM-0040" $(BUILD)/3_pdn.log

# Placement times and repairs with the partition's slow view, so the top's placement stamp hashes it
$(BUILD)/place.stamp: FORCE $(BUILD)/3_pdn.odb $(ABSTRACT)
	$(call stamp,$@,$(SCRIPTS) flow/scan_stitch.tcl flow/fanout_tree.tcl flow/port_buffers.tcl flow/place.tcl $(filter-out flow/place.tcl,$(PLACE_SCRIPT)) $(SDC) $(BUILD)/3_pdn.odb $(ABSTRACT))

# Fail on a constraint that matches nothing, which OpenSTA only warns about
$(BUILD)/4_place.odb: $(BUILD)/place.stamp
	@echo "place: $(LEVEL)"
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(PLACE_SCRIPT) > $(BUILD)/4_place.log 2>&1 || (tail -20 $(BUILD)/4_place.log; false)
	@! grep -E "STA-0(349|351|354|361|363|366)" $(BUILD)/4_place.log
	@grep -E "^(worst slack|tns|Design area|place:)" $(BUILD)/4_place.log

# Clock tree, routing and finishing repair and report at the slow and fast corners
$(BUILD)/cts.stamp: FORCE $(BUILD)/4_place.odb $(PARTITION_LEAD)
	$(call stamp,$@,$(SCRIPTS) flow/cts.tcl flow/clock_gates.tcl flow/flow_constraints.tcl flow/port_buffers.tcl flow/report.tcl $(SDC) $(BUILD)/4_place.odb $(PARTITION_LEAD))

$(BUILD)/5_cts.odb: $(BUILD)/cts.stamp
	@echo "cts: $(LEVEL)"
	CORNERS="SS FF" openroad -no_init -exit flow/cts.tcl > $(BUILD)/5_cts.log 2>&1 || (tail -20 $(BUILD)/5_cts.log; false)
	@grep -E "^(clock_gates: [0-9]|cts:|corner|tns)" $(BUILD)/5_cts.log

$(BUILD)/grt.stamp: FORCE $(BUILD)/5_cts.odb
	$(call stamp,$@,$(SCRIPTS) flow/grt.tcl flow/flow_constraints.tcl flow/port_buffers.tcl flow/report.tcl $(SDC) $(BUILD)/5_cts.odb)

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.stamp
	@echo "grt: $(LEVEL)"
	CORNERS="SS FF" openroad -no_init -exit flow/grt.tcl > $(BUILD)/5_grt.log 2>&1 || (tail -20 $(BUILD)/5_grt.log; false)
	@grep -E "^(grt:|corner|tns)|GRT-0096" $(BUILD)/5_grt.log

$(BUILD)/route.stamp: FORCE $(BUILD)/5_1_grt.odb
	$(call stamp,$@,$(SCRIPTS) flow/route.tcl $(BUILD)/5_1_grt.odb)

$(BUILD)/5_2_route.odb: $(BUILD)/route.stamp
	@echo "route: $(LEVEL)"
	openroad -no_init -exit flow/route.tcl > $(BUILD)/5_route.log 2>&1 || (tail -20 $(BUILD)/5_route.log; false)
	@grep -E "DRT-0199|ANT-0002|Number of violations" $(BUILD)/5_route.log | tail -3

# Repair what the routed design still misses, routing only the changed nets again
$(BUILD)/eco.stamp: FORCE $(BUILD)/5_2_route.odb
	$(call stamp,$@,$(SCRIPTS) flow/extract_routed.tcl flow/eco.tcl flow/eco_markers.tcl flow/flow_constraints.tcl flow/port_buffers.tcl flow/report.tcl $(ECO_SCRIPTS) $(SDC) $(BUILD)/5_2_route.odb)

$(BUILD)/5_3_eco.odb: $(BUILD)/eco.stamp
	@echo "eco: $(LEVEL)"
	openroad -no_init -exit flow/extract_routed.tcl > $(BUILD)/5_extract.log 2>&1 || (tail -20 $(BUILD)/5_extract.log; false)
	@grep "^extract_routed:" $(BUILD)/5_extract.log
ifeq ($(LEVEL),melodica_nr)
	env -u CORNERS CORNER=SS openroad -no_init -exit flow/eco_clock.tcl > $(BUILD)/5_eco_clock.log 2>&1 || (tail -20 $(BUILD)/5_eco_clock.log; false)
	@grep "^eco_clock:" $(BUILD)/5_eco_clock.log
	for corner in SS FF; do \
		if [ $$corner = SS ]; then from=5_2_clock.odb; to=5_2_shift_SS.odb; else from=5_2_shift_SS.odb; to=5_2_shift_FF.odb; fi; \
		env -u CORNERS CORNER=$$corner ECO_SHIFT_FROM=$$from ECO_SHIFT_TO=$$to ECO_SHIFT_SPEF=5_2_route.spef openroad -no_init -exit flow/eco_shift.tcl > $(BUILD)/5_eco_shift_$$corner.log 2>&1 || (tail -20 $(BUILD)/5_eco_shift_$$corner.log; exit 1); \
		grep -E "^(eco_shift:|corner)" $(BUILD)/5_eco_shift_$$corner.log; \
	done
	env -u CORNERS CORNER=SS ECO_CAPTURE_FROM=5_2_shift_FF.odb ECO_CAPTURE_TO=5_2_shift.odb ECO_CAPTURE_SPEF=5_2_route.spef openroad -no_init -exit flow/eco_capture.tcl > $(BUILD)/5_eco_capture.log 2>&1 || (tail -20 $(BUILD)/5_eco_capture.log; false)
	@grep "^eco_capture:" $(BUILD)/5_eco_capture.log
	ECO_ROUND=1 CORNERS="SS FF" openroad -no_init -exit flow/eco.tcl > $(BUILD)/5_eco_1.log 2>&1 || (tail -20 $(BUILD)/5_eco_1.log; false)
	@grep -E "^eco:|Number of violations" $(BUILD)/5_eco_1.log | tail -2
	EXTRACT_FROM=5_3_eco_1 openroad -no_init -exit flow/extract_routed.tcl > $(BUILD)/5_extract_1.log 2>&1 || (tail -20 $(BUILD)/5_extract_1.log; false)
	cp $(BUILD)/5_3_eco_1.odb $(BUILD)/5_3_eco_1_routed.odb
	env -u CORNERS CORNER=SS ECO_CLOCK_PASS=2 openroad -no_init -exit flow/eco_clock.tcl > $(BUILD)/5_eco_clock_2.log 2>&1 || (tail -20 $(BUILD)/5_eco_clock_2.log; false)
	@grep "^eco_clock:" $(BUILD)/5_eco_clock_2.log
	for corner in SS FF; do \
		if [ $$corner = SS ]; then from=5_3_eco_1_clock.odb; to=5_3_eco_1_shift_SS.odb; else from=5_3_eco_1_shift_SS.odb; to=5_3_eco_1_shift_FF.odb; fi; \
		env -u CORNERS CORNER=$$corner ECO_SHIFT_FROM=$$from ECO_SHIFT_TO=$$to ECO_SHIFT_SPEF=5_3_eco_1.spef openroad -no_init -exit flow/eco_shift.tcl > $(BUILD)/5_eco_shift_2_$$corner.log 2>&1 || (tail -20 $(BUILD)/5_eco_shift_2_$$corner.log; exit 1); \
		grep -E "^(eco_shift:|corner)" $(BUILD)/5_eco_shift_2_$$corner.log; \
	done
	env -u CORNERS CORNER=SS ECO_CAPTURE_FROM=5_3_eco_1_shift_FF.odb ECO_CAPTURE_TO=5_3_eco_1.odb ECO_CAPTURE_SPEF=5_3_eco_1.spef openroad -no_init -exit flow/eco_capture.tcl > $(BUILD)/5_eco_capture_2.log 2>&1 || (tail -20 $(BUILD)/5_eco_capture_2.log; false)
	@grep "^eco_capture:" $(BUILD)/5_eco_capture_2.log
	ECO_ROUND=2 CORNERS="SS FF" openroad -no_init -exit flow/eco.tcl > $(BUILD)/5_eco_2.log 2>&1 || (tail -20 $(BUILD)/5_eco_2.log; false)
	@grep -E "^eco:|Number of violations" $(BUILD)/5_eco_2.log | tail -2
	EXTRACT_FROM=5_3_eco_2 openroad -no_init -exit flow/extract_routed.tcl > $(BUILD)/5_extract_2.log 2>&1 || (tail -20 $(BUILD)/5_extract_2.log; false)
	ECO_ROUND=3 CORNERS="SS FF" openroad -no_init -exit flow/eco.tcl > $(BUILD)/5_eco.log 2>&1 || (tail -20 $(BUILD)/5_eco.log; false)
	@grep -E "^eco:|Number of violations" $(BUILD)/5_eco.log | tail -2
	cp $(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco_3.odb
	EXTRACT_FROM=5_3_eco_3 openroad -no_init -exit flow/extract_routed.tcl > $(BUILD)/5_extract_3.log 2>&1 || (tail -20 $(BUILD)/5_extract_3.log; false)
	for corner in SS FF; do \
		if [ $$corner = SS ]; then from=5_3_eco_3.odb; to=5_3_eco_3_shift_SS.odb; else from=5_3_eco_3_shift_SS.odb; to=5_3_eco_3_shift_FF.odb; fi; \
		env -u CORNERS CORNER=$$corner ECO_SHIFT_FROM=$$from ECO_SHIFT_TO=$$to ECO_SHIFT_SPEF=5_3_eco_3.spef openroad -no_init -exit flow/eco_shift.tcl > $(BUILD)/5_eco_shift_3_$$corner.log 2>&1 || (tail -20 $(BUILD)/5_eco_shift_3_$$corner.log; exit 1); \
		grep -E "^(eco_shift:|corner)" $(BUILD)/5_eco_shift_3_$$corner.log; \
	done
	@if grep -q "^eco_shift: .*, 0 hold buffers added" $(BUILD)/5_eco_shift_3_SS.log && grep -q "^eco_shift: .*, 0 hold buffers added" $(BUILD)/5_eco_shift_3_FF.log; then \
		echo "eco: the last shift pass added nothing, the third round's database stands"; \
	else \
		ECO_ROUTE_FROM=5_3_eco_3_shift_FF.odb ECO_ROUTE_TO=5_3_eco.odb openroad -no_init -exit flow/eco_route.tcl > $(BUILD)/5_eco_route.log 2>&1 || (tail -20 $(BUILD)/5_eco_route.log; exit 1); \
		grep -E "^eco_route:|Number of violations" $(BUILD)/5_eco_route.log | tail -2; \
	fi
	cp $(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco_4.odb
	ROUTE_CHECK_FROM=5_3_eco_4.odb ROUTE_CHECK_REPORT=5_3_eco_check.rpt openroad -no_init -exit flow/route_check.tcl > $(BUILD)/5_route_check.log 2>&1 || (tail -20 $(BUILD)/5_route_check.log; false)
	@grep "^route_check:" $(BUILD)/5_route_check.log
	ECO_DRC_FROM=5_3_eco_4.odb ECO_DRC_REPORT=5_3_eco_check.rpt ECO_DRC_TO=5_3_eco.odb openroad -no_init -exit flow/eco_drc.tcl > $(BUILD)/5_eco_drc.log 2>&1 || (tail -20 $(BUILD)/5_eco_drc.log; false)
	@grep -E "^eco_drc:|Number of violations" $(BUILD)/5_eco_drc.log | tail -12
	ROUTE_CHECK_FROM=5_3_eco.odb ROUTE_CHECK_REPORT=5_3_eco_check_2.rpt openroad -no_init -exit flow/route_check.tcl > $(BUILD)/5_route_check_2.log 2>&1 || (tail -20 $(BUILD)/5_route_check_2.log; false)
	@grep "^route_check:" $(BUILD)/5_route_check_2.log
	@if grep -A1 "violation type" $(BUILD)/5_3_eco_check_2.rpt | grep -q "srcs: net:[^ ]* [a-z]*:"; then \
		cp $(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco_5.odb; \
		ECO_DRC_FROM=5_3_eco_5.odb ECO_DRC_REPORT=5_3_eco_check_2.rpt ECO_DRC_PREVIOUS=5_3_eco_check.rpt ECO_DRC_TO=5_3_eco.odb openroad -no_init -exit flow/eco_drc.tcl > $(BUILD)/5_eco_drc_2.log 2>&1 || (tail -20 $(BUILD)/5_eco_drc_2.log; exit 1); \
		grep -E "^eco_drc:|Number of violations" $(BUILD)/5_eco_drc_2.log | tail -12; \
		ROUTE_CHECK_FROM=5_3_eco.odb ROUTE_CHECK_REPORT=5_3_eco_check_3.rpt openroad -no_init -exit flow/route_check.tcl > $(BUILD)/5_route_check_3.log 2>&1 || (tail -20 $(BUILD)/5_route_check_3.log; exit 1); \
		grep "^route_check:" $(BUILD)/5_route_check_3.log; \
		report=5_3_eco_check_3.rpt; \
	else \
		report=5_3_eco_check_2.rpt; \
	fi; \
	grep -A2 "violation type" $(BUILD)/$$report | grep -B1 -A1 "srcs: net:[^ ]* [a-z]*:" || echo "route_check: no marker between two sources left"
	cp $(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco_6.odb
	EXTRACT_FROM=5_3_eco_6 openroad -no_init -exit flow/extract_routed.tcl > $(BUILD)/5_extract_6.log 2>&1 || (tail -20 $(BUILD)/5_extract_6.log; false)
	env -u CORNERS CORNER=SS ECO_RESET_FROM=5_3_eco_6.odb ECO_RESET_SPEF=5_3_eco_6.spef ECO_RESET_TO=5_3_eco_7.odb openroad -no_init -exit flow/eco_reset_tap.tcl > $(BUILD)/5_eco_reset.log 2>&1 || (tail -20 $(BUILD)/5_eco_reset.log; false)
	@grep -E "^eco_reset_tap:|Number of violations" $(BUILD)/5_eco_reset.log | tail -8
	EXTRACT_FROM=5_3_eco_7 openroad -no_init -exit flow/extract_routed.tcl > $(BUILD)/5_extract_7.log 2>&1 || (tail -20 $(BUILD)/5_extract_7.log; false)
	env -u CORNERS CORNER=SS ECO_HOLD_FROM=5_3_eco_7.odb ECO_HOLD_SPEF=5_3_eco_7.spef ECO_HOLD_TO=5_3_eco.odb openroad -no_init -exit flow/eco_hold_last.tcl > $(BUILD)/5_eco_hold.log 2>&1 || (tail -20 $(BUILD)/5_eco_hold.log; false)
	@grep -E "^eco_hold_last:|Number of violations" $(BUILD)/5_eco_hold.log | tail -8
	@if grep -q "^eco_hold_last: .*nothing repaired" $(BUILD)/5_eco_hold.log && grep -q "^eco_reset_tap: .*nothing moved" $(BUILD)/5_eco_reset.log; then \
		echo "eco_hold_last: the routing check's database stands"; \
	else \
		ROUTE_CHECK_FROM=5_3_eco.odb ROUTE_CHECK_REPORT=5_3_eco_check_4.rpt openroad -no_init -exit flow/route_check.tcl > $(BUILD)/5_route_check_4.log 2>&1 || (tail -20 $(BUILD)/5_route_check_4.log; exit 1); \
		grep "^route_check:" $(BUILD)/5_route_check_4.log; \
		grep -A2 "violation type" $(BUILD)/5_3_eco_check_4.rpt | grep -B1 -A1 "srcs: net:[^ ]* [a-z]*:" || echo "route_check: no marker between two sources left"; \
	fi
else
	ECO_ROUND=1 CORNERS="SS FF" openroad -no_init -exit flow/eco.tcl > $(BUILD)/5_eco_1.log 2>&1 || (tail -20 $(BUILD)/5_eco_1.log; false)
	@grep -E "^eco:|Number of violations" $(BUILD)/5_eco_1.log | tail -2
	EXTRACT_FROM=5_3_eco_1 openroad -no_init -exit flow/extract_routed.tcl > $(BUILD)/5_extract_1.log 2>&1 || (tail -20 $(BUILD)/5_extract_1.log; false)
	ECO_ROUND=2 CORNERS="SS FF" openroad -no_init -exit flow/eco.tcl > $(BUILD)/5_eco.log 2>&1 || (tail -20 $(BUILD)/5_eco.log; false)
	@grep -E "^eco:|Number of violations" $(BUILD)/5_eco.log | tail -2
endif

$(BUILD)/finish.stamp: FORCE $(BUILD)/5_3_eco.odb
	$(call stamp,$@,$(SCRIPTS) flow/finish.tcl flow/flow_constraints.tcl flow/report.tcl flow/clock_gates.tcl $(SDC) $(BUILD)/5_3_eco.odb)

$(BUILD)/6_final.odb: $(BUILD)/finish.stamp
	@echo "finish: $(LEVEL)"
	CORNERS="SS FF" QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/finish.tcl > $(BUILD)/6_final.log 2>&1 || (tail -20 $(BUILD)/6_final.log; false)
	@grep -E "^(finish:|corner|tns|Design area)" $(BUILD)/6_final.log

$(BUILD)/gds.stamp: FORCE $(BUILD)/6_final.odb
	$(call stamp,$@,flow/gds.py $(BUILD)/6_final.def $(ABSTRACT_GDS))

$(BUILD)/6_final.gds: $(BUILD)/gds.stamp
	@echo "gds: $(LEVEL)"
	$(PYTHON_EXE) flow/gds.py $(BUILD)/6_final.def $(BUILD)/6_final.gds $(GDS_BLOCKS) > $(BUILD)/6_final_gds.log 2>&1 || (tail -20 $(BUILD)/6_final_gds.log; false)

$(BUILD)/abstract.stamp: FORCE $(BUILD)/6_final.odb
	$(call stamp,$@,$(SCRIPTS) flow/abstract.tcl flow/split_supply_pins.py $(SDC) $(BUILD)/6_final.odb $(BUILD)/6_final_SS.spef $(BUILD)/6_final_TT.spef $(BUILD)/6_final_FF.spef)

build/stripe_denoiser/stripe_denoiser.lef build/stripe_denoiser/stripe_denoiser_slow.lib build/stripe_denoiser/stripe_denoiser_insertion.txt: FORCE
	$(MAKE) LEVEL=stripe_denoiser build/stripe_denoiser/abstract.done

build/stripe_denoiser/abstract.done: build/stripe_denoiser/abstract.stamp
	@echo "abstract: stripe_denoiser"
	@for corner in SS TT FF; do \
		env -u CORNERS CORNER=$$corner openroad -no_init -exit flow/abstract.tcl > build/stripe_denoiser/abstract_$$corner.log 2>&1 || (tail -20 build/stripe_denoiser/abstract_$$corner.log; exit 1); \
	done
	python3 flow/split_supply_pins.py build/stripe_denoiser/stripe_denoiser.lef build/stripe_denoiser/stripe_denoiser.lef M6 5.4
	@touch $@

# Write the top's abstract and a timing model for each corner, each corner in a session of its own
views:
	$(MAKE) LEVEL=melodica_nr build/melodica_nr/views.done

build/melodica_nr/views.stamp: FORCE $(BUILD)/6_final.odb
	$(call stamp,$@,$(SCRIPTS) flow/abstract_top.tcl flow/constraints/melodica_nr_func.sdc flow/constraints/melodica_nr_ports.sdc $(ABSTRACT) build/stripe_denoiser/stripe_denoiser_typical.lib build/stripe_denoiser/stripe_denoiser_fast.lib build/melodica_nr/6_final.odb build/melodica_nr/6_final_SS.spef build/melodica_nr/6_final_TT.spef build/melodica_nr/6_final_FF.spef)

build/melodica_nr/views.done: build/melodica_nr/views.stamp
	@echo "views: melodica_nr"
	@for corner in SS TT FF; do \
		env -u CORNERS LEVEL=melodica_nr CORNER=$$corner openroad -no_init -exit flow/abstract_top.tcl > build/melodica_nr/views_$$corner.log 2>&1 || (tail -20 build/melodica_nr/views_$$corner.log; exit 1); \
		grep "^abstract_top:" build/melodica_nr/views_$$corner.log; \
	done
	@touch $@

# Write the top's bump sources into its sign-off configuration from its power grid
bump_sources: build/melodica_nr/3_pdn.odb
	LEVEL=melodica_nr openroad -no_init -exit flow/bump_sources.tcl > build/melodica_nr/bump_sources.log 2>&1 || (tail -20 build/melodica_nr/bump_sources.log; false)
	@grep "^bump_sources:" build/melodica_nr/bump_sources.log

# Draw the placed level and a small copy for the README and run records
picture: $(BUILD)/4_place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; false)
	magick $(BUILD)/4_place_picture.png -resize 640x runs/$(LEVEL)_place.png

# Time the top's own paths, without the partitions' pre-tree models
top_paths: build/melodica_nr/4_place.odb
	LEVEL=melodica_nr openroad -no_init -exit flow/top_paths.tcl > build/melodica_nr/top_paths.log 2>&1 || (tail -20 build/melodica_nr/top_paths.log; false)
	@grep -A3 "^top_paths:" build/melodica_nr/top_paths.log

# Hold the placed design to the floorplan
check: $(BUILD)/4_place.odb
	openroad -no_init -exit flow/check_floorplan.tcl

# Build the top bench with Verilator and run each of its runs
bench: build/bench/V$(BENCH_TOP)
	@index=0; \
	for run in $(BENCH_RUNS); do \
		index=$$((index + 1)); \
		log=build/bench/run$$index.log; \
		echo "bench: $$run"; \
		build/bench/V$(BENCH_TOP) $$(echo $$run | tr "@" " ") +period_ns=$(PERIOD_NS) > $$log 2>&1; \
		grep -E "^BENCH (PASS|FAIL)" $$log | tail -1; \
		grep -q "^BENCH PASS" $$log || exit 1; \
		! grep -qE "^BENCH FAIL|%Error|Assertion failed" $$log || exit 1; \
	done

build/bench/bench.stamp: FORCE
	$(call stamp,$@,$(BENCH_FILES))

# Take the kit cells that the RTL instantiates from the kit's models
BENCH_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

build/bench/V$(BENCH_TOP): build/bench/bench.stamp
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
		-Mdir build/bench/obj -o ../V$(BENCH_TOP) $(addprefix -v ,$(BENCH_CELLS)) $(BENCH_FILES) > build/bench/verilator.log 2>&1 || (tail -20 build/bench/verilator.log; false)

# Build both levels to GDS, partition first, and run sign-off and the own checks on each
signoff:
	$(MAKE) LEVEL=stripe_denoiser gds abstract
	$(MAKE) LEVEL=melodica_nr gds
	$(MAKE) views
	signoff run -j 4 signoff/stripe_denoiser.toml
	signoff run -j 4 signoff/melodica_nr.toml
	$(MAKE) LEVEL=stripe_denoiser shift
	$(MAKE) LEVEL=melodica_nr shift
	$(MAKE) mbist_sim xsim slvt clock_report flat_timing idle_power shift_ir

# Measure the RTL's line and branch coverage over every bench run, failing below 90%
coverage:
	flow/coverage.sh 90

# Count cells by threshold flavour at both levels and over the whole design
slvt:
	python3 flow/slvt_share.py

# Standard-cell power in preview and blanking against full load, from a simulation of both netlists
idle_power:
	python3 flow/idle_power.py

# Power and IR drop of the shift session with the same limits, partition first, apart from the
# functional runs' folders
shift_ir:
	signoff run -j 4 signoff/stripe_denoiser_shift.toml --only power,ir --out build/power/signoff/stripe_denoiser_shift
	signoff run -j 4 signoff/melodica_nr_shift.toml --only power,ir --out build/power/signoff/melodica_nr_shift

# Time both levels flat from their final views, each mode and corner in a session of its own,
# because a session with several corners mixes their generated clocks' latencies; func goes first,
# since shift and capture leave the SRAM read paths to it
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift capture mbist
flat_timing:
	@mkdir -p build/timing/log
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
		for mode in $(FLAT_MODES); do \
			echo "flat_timing: $$mode $$corner"; \
			MODE=$$mode CORNER=$$corner sta -no_init -no_splash -threads 3 -exit flow/flat_timing.tcl > build/timing/log/flat_$${mode}_$$corner.log 2>&1 || failed=1; \
			grep -E "^flat_(timing|design): .*(WNS|PASS|FAIL|DEVELOPMENT|endpoints|slew|times phase0)|^Error" build/timing/log/flat_$${mode}_$$corner.log; \
		done; \
	done; \
	exit $$failed

# Measure clk insertion and skew over every register of both levels, and the shift phases
clock_report:
	@mkdir -p build/timing/log
	@failed=0; \
	for mode in func shift; do \
		echo "clock_report: $$mode"; \
		MODE=$$mode sta -no_init -no_splash -threads 3 -exit flow/clock_report.tcl > build/timing/log/clock_$$mode.log 2>&1 || failed=1; \
		grep -E "^clock_report: |^flat_design: DEVELOPMENT|^Error" build/timing/log/clock_$$mode.log; \
	done; \
	exit $$failed

# Landing checks: the benches beside the flow, two jobs at a time
ci:
	$(MAKE) -j 2 ci-bench ci-flow

ci-bench:
	signoff run -j 4 signoff/stripe_denoiser.toml --only lock,design,bench --out build/signoff/stripe_denoiser.ci
	signoff run -j 6 signoff/melodica_nr.toml --only lock,design,bench,mutants,coverage --out build/signoff/melodica_nr.ci

# Run the flow's stages one after another, since each reads the one before
ci-flow:
	$(MAKE) -j 1 LEVEL=stripe_denoiser place
	$(MAKE) -j 1 LEVEL=melodica_nr synth
	signoff run -j 4 signoff/stripe_denoiser.toml --early build/stripe_denoiser/4_place.odb --out build/signoff/stripe_denoiser.early
	signoff run -j 4 signoff/melodica_nr.toml --early build/melodica_nr/1_synth.v --out build/signoff/melodica_nr.early
	$(MAKE) -j 1 LEVEL=stripe_denoiser check

clean:
	rm -rf build/stripe_denoiser build/melodica_nr build/bench
