# CONFIGURATION
# CONFIG names the sign-off configuration: bnd is the 115 MHz grade and bnd133 the 133 MHz grade, both
# built from the same RTL, the 133 MHz grade in a folder of its own. 'make signoff' with no CONFIG signs
# off both.
SIGNOFF_CONFIGS := $(if $(filter undefined,$(origin CONFIG)),bnd bnd133,$(CONFIG))
CONFIG ?= bnd
ifeq ($(CONFIG),bnd)
BUILD ?= build
DESIGN_JSON ?= design.json
else ifeq ($(CONFIG),bnd133)
BUILD ?= build/bnd133
DESIGN_JSON ?= design133.json
else
$(error CONFIG must be bnd or bnd133, not $(CONFIG))
endif
GRADE := $(CONFIG)
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
SIGNOFF_DIR := $(BUILD)/signoff/$(CONFIG)

# CONSTRAINTS
# Each configuration has its own functional and flow constraints, which set the core period and read
# the shared files. Shift mode is the same in both.
FUNC_SDC := constraints/$(GRADE)_func.sdc
FLOW_SDC := constraints/$(GRADE)_flow.sdc
SHIFT_SDC := constraints/bnd_shift.sdc
export FUNC_SDC FLOW_SDC SHIFT_SDC

# The hand-off views of a grade carry its name in every release.
HANDOFF_VIEW := $(GRADE)
export HANDOFF_VIEW

# SETTINGS
THREADS ?= 8
PYTHON ?= python3
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(BUILD)/stamps

TOP := bnd
DESIGN_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SYNTH_SDC := $(FUNC_SDC)
SDC_FILES := $(sort $(wildcard constraints/bnd_*.sdc constraints/$(GRADE)_*.sdc))
CORE_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_DEF := $(FLOW_DIR)/3_place.def
FINAL_DEF := $(FLOW_DIR)/6_final.def
FINAL_GDS := $(FLOW_DIR)/6_final.gds
PYTHON_EXE ?= python3
comma := ,

include tools/tools.mk

.PHONY: signoff-bench release-1.5 release-1.6 margins-case spares spare-clusters spare-clusters-case spare-map margins margins-grades signoff-config arc-table arc-table-check compare-grades all saturation releases antenna-strict antenna-strict-case pin-table release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 kit synth floorplan pdn place cts route eco finish gds handoff cell-origin clock-report worst-paths views-check netlist-view ir-sources drc-extra signoff signoff-group check-release check-floorplan check-topmetal2 scan-sim fourstate-sim ci-flow equiv signoff-function signoff-early signoff-function-bnd133 saturation-bnd133 macro-cycle macro-cycle-case slot-check slot-check-case ci FORCE power-report enable-activity power-estimate gate-slack tree-structure compare-units compare-units-case reset-domains reset-domains-case reset-domains-release-1.6 repairs-bench-case
all:
	@for config in $(SIGNOFF_CONFIGS); do $(MAKE) --no-print-directory gds handoff CONFIG=$$config || exit 1; done

# CHECKSUMS
# Each stage depends on a checksum file that is rewritten only when the content of its inputs
# changes, so a touched file or a fresh checkout redoes nothing.
define inputs
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $(STAMPS)/$(1).sum.new
	@if cmp -s $(STAMPS)/$(1).sum.new $(STAMPS)/$(1).sum; then rm $(STAMPS)/$(1).sum.new; \
	else mv $(STAMPS)/$(1).sum.new $(STAMPS)/$(1).sum; fi
endef

# TECHNOLOGY SET-UP
KIT_LISTS := $(KIT_DIR)/sram_lef.txt $(KIT_DIR)/sram_lib_slow.txt $(KIT_DIR)/sram_lib_typ.txt \
	$(KIT_DIR)/sram_lib_fast.txt $(KIT_DIR)/sram_gds.txt $(KIT_DIR)/sram_verilog.txt

$(STAMPS)/kit.sum: FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum flow/kit.sh; ls $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/*; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KIT_DIR)/stamp: $(STAMPS)/kit.sum
	flow/kit.sh $(KIT_DIR)
	@touch $@

kit: $(KIT_DIR)/stamp

# SYNTHESIS
$(STAMPS)/synth.sum: FORCE $(KIT_DIR)/stamp
	$(call inputs,synth,$(DESIGN_JSON) $(DESIGN_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(KIT_LISTS))

$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(run_synth)
	@tail -4 $(SYNTH_DIR)/cells.rpt | head -1; cat $(SYNTH_DIR)/wns.rpt

synth: $(NETLIST)

# FLOORPLAN
$(STAMPS)/floorplan.sum: FORCE $(NETLIST)
	$(call inputs,floorplan,$(NETLIST) tools/tools.mk flow/floorplan.tcl flow/views.tcl flow/strict_sdc.tcl flow/settings/flow.tcl flow/settings/floorplan.tcl $(SDC_FILES) $(KIT_LISTS))

$(FLOW_DIR)/1_floorplan.def: $(STAMPS)/floorplan.sum
	@mkdir -p $(FLOW_DIR)
	$(call run_stage,floorplan)
	@grep '^floorplan:' $(FLOW_DIR)/floorplan.log

floorplan: $(FLOW_DIR)/1_floorplan.def

# POWER GRID
$(STAMPS)/pdn.sum: FORCE $(FLOW_DIR)/1_floorplan.def
	$(call inputs,pdn,$(FLOW_DIR)/1_floorplan.def tools/tools.mk flow/pdn.tcl flow/settings/floorplan.tcl flow/settings/pdn.tcl)

$(FLOW_DIR)/2_pdn.def: $(STAMPS)/pdn.sum
	$(call run_stage,pdn)
	@grep '^pdn:' $(FLOW_DIR)/pdn.log

pdn: $(FLOW_DIR)/2_pdn.def

# PLACEMENT
$(STAMPS)/place.sum: FORCE $(FLOW_DIR)/2_pdn.def
	$(call inputs,place,$(FLOW_DIR)/2_pdn.def tools/tools.mk flow/place.tcl flow/stitch.tcl flow/views.tcl flow/strict_sdc.tcl flow/settings/flow.tcl flow/settings/floorplan.tcl flow/settings/place.tcl $(SDC_FILES))

$(PLACED_DEF): $(STAMPS)/place.sum
	$(call run_stage,place)
	@grep '^place:' $(FLOW_DIR)/place.log
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) \
	$(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(FLOW_DIR)/image.log 2>&1 \
	|| { tail -20 $(FLOW_DIR)/image.log; exit 1; }

place: $(PLACED_DEF)

# CLOCK TREE
$(STAMPS)/cts.sum: FORCE $(PLACED_DEF)
	$(call inputs,cts,$(PLACED_DEF) tools/tools.mk flow/cts.tcl flow/views.tcl flow/strict_sdc.tcl flow/settings/flow.tcl flow/settings/floorplan.tcl flow/settings/place.tcl flow/settings/cts.tcl $(SDC_FILES))

$(FLOW_DIR)/4_cts.def: $(STAMPS)/cts.sum
	$(call run_stage,cts)
	@grep '^cts:' $(FLOW_DIR)/cts.log

cts: $(FLOW_DIR)/4_cts.def

# ROUTING
$(STAMPS)/route.sum: FORCE $(FLOW_DIR)/4_cts.def
	$(call inputs,route,$(FLOW_DIR)/4_cts.def tools/tools.mk tools/router_hooks.tcl flow/route.tcl flow/views.tcl flow/strict_sdc.tcl flow/settings/flow.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl $(SDC_FILES))

$(FLOW_DIR)/5_route.def: $(STAMPS)/route.sum
	$(call run_stage,route)
	@grep '^route:' $(FLOW_DIR)/route.log

route: $(FLOW_DIR)/5_route.def

# ROUTED REPAIR
$(STAMPS)/eco.sum: FORCE $(FLOW_DIR)/5_route.def
	$(call inputs,eco,$(FLOW_DIR)/5_route.def tools/tools.mk tools/router_hooks.tcl flow/eco.tcl flow/views.tcl flow/strict_sdc.tcl flow/settings/flow.tcl flow/settings/place.tcl flow/settings/route.tcl flow/settings/finish.tcl $(SDC_FILES))

$(FLOW_DIR)/5_2_eco.def: $(STAMPS)/eco.sum
	$(call run_stage,eco)
	@grep '^eco:' $(FLOW_DIR)/eco.log

eco: $(FLOW_DIR)/5_2_eco.def

# SPARE CLUSTERS
$(STAMPS)/spares.sum: FORCE $(FLOW_DIR)/5_2_eco.def
	$(call inputs,spares,$(FLOW_DIR)/5_2_eco.def tools/tools.mk tools/router_hooks.tcl flow/spares.tcl flow/views.tcl flow/strict_sdc.tcl flow/settings/flow.tcl flow/settings/place.tcl flow/settings/route.tcl flow/settings/finish.tcl flow/settings/spares.tcl $(SDC_FILES))

$(FLOW_DIR)/5_3_spares.def: $(STAMPS)/spares.sum
	$(call run_stage,spares)
	@grep '^spares:' $(FLOW_DIR)/spares.log

spares: $(FLOW_DIR)/5_3_spares.def

# FILL AND FINAL VIEWS
$(STAMPS)/finish.sum: FORCE $(FLOW_DIR)/5_3_spares.def
	$(call inputs,finish,$(FLOW_DIR)/5_3_spares.def tools/tools.mk tools/router_hooks.tcl flow/finish.tcl flow/views.tcl flow/strict_sdc.tcl flow/settings/flow.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/settings/finish.tcl $(SDC_FILES))

$(FINAL_DEF): $(STAMPS)/finish.sum
	$(call run_stage,finish)
	@grep '^finish:' $(FLOW_DIR)/finish.log
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) \
	$(OPENROAD) -no_init -no_splash -exit flow/final_image.tcl > $(FLOW_DIR)/final_image.log 2>&1 \
	|| { tail -20 $(FLOW_DIR)/final_image.log; exit 1; }

finish: $(FINAL_DEF) $(FLOW_DIR)/units.png $(FLOW_DIR)/spares.png

# PICTURE OF THE UNITS
$(STAMPS)/units.sum: FORCE $(FINAL_DEF)
	$(call inputs,units,$(FINAL_DEF) flow/unit_image.py $(KIT_DIR)/sram_lef.txt)

$(FLOW_DIR)/units.png: $(STAMPS)/units.sum
	$(PYTHON) flow/unit_image.py --def $(FINAL_DEF) \
	--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $$(cat $(KIT_DIR)/sram_lef.txt) \
	--out $@ > $(FLOW_DIR)/unit_image.log 2>&1 || { tail -20 $(FLOW_DIR)/unit_image.log; exit 1; }
	@grep '^unit_image:' $(FLOW_DIR)/unit_image.log

# PICTURE OF THE SPARE CLUSTERS
$(STAMPS)/spare_image.sum: FORCE $(FINAL_DEF)
	$(call inputs,spare_image,$(FINAL_DEF) flow/spare_image.py $(KIT_DIR)/sram_lef.txt)

$(FLOW_DIR)/spares.png: $(STAMPS)/spare_image.sum
	$(PYTHON) flow/spare_image.py --def $(FINAL_DEF) \
	--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(KIT_DIR)/sram_lef.txt \
	--out $@ > $(FLOW_DIR)/spare_image.log 2>&1 || { tail -20 $(FLOW_DIR)/spare_image.log; exit 1; }
	@grep '^spare_image:' $(FLOW_DIR)/spare_image.log

# ORIGIN OF THE FLOW'S CELLS
cell-origin: $(FINAL_DEF)
	$(PYTHON) scripts/cell_origin.py --flow $(FLOW_DIR) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	--lef $(KIT_DIR)/sram_lef.txt --macro RM_IHPSG13_2P_512x32_c2_bm_bist --out $(BUILD)/cell_origin

# GDS
$(STAMPS)/gds.sum: FORCE $(FINAL_DEF)
	$(call inputs,gds,$(FINAL_DEF) flow/gds.py $(KIT_DIR)/sram_gds.txt)

$(FINAL_GDS): $(STAMPS)/gds.sum
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DEF) --platform $(PLATFORM_DIR) --kit $(KIT_DIR) \
	--out $@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@grep '^gds:' $(FLOW_DIR)/gds.log
	scripts/check_topmetal2.py $@

gds: $(FINAL_GDS) $(FLOW_DIR)/units.png $(FLOW_DIR)/spares.png

# HAND-OFF VIEWS
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast

RUN ?= local

$(STAMPS)/handoff.sum: FORCE $(FINAL_DEF) $(FINAL_GDS)
	@echo $(HANDOFF_VIEW) > $(STAMPS)/handoff_view.txt
	$(call inputs,handoff,$(FINAL_DEF) $(FINAL_GDS) $(FLOW_DIR)/scan_chains.scandef $(STAMPS)/handoff_view.txt tools/tools.mk flow/handoff.tcl flow/views.tcl $(SDC_FILES))

$(HANDOFF_DIR)/stamp: $(STAMPS)/handoff.sum
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/scan_chains.scandef $(HANDOFF_DIR)/$(TOP).scandef
	cp $(FINAL_GDS) $(HANDOFF_DIR)/$(TOP).gds
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call run_handoff,$$corner) || exit 1; \
	done
	@touch $@

# The README names the commit and run of the views, so it is written on every call.
handoff: $(HANDOFF_DIR)/stamp
	$(PYTHON) scripts/handoff_readme.py --dir $(HANDOFF_DIR) --run $(RUN) --config $(CONFIG)

# READ-BACK OF THE HAND-OFF VIEWS
views-check: handoff
	$(PYTHON) scripts/read_views.py --handoff $(HANDOFF_DIR) --flow $(FLOW_DIR) --kit $(KIT_DIR) \
	--platform $(PLATFORM_DIR) --openroad $(OPENROAD) --work $(BUILD)/views

# SIMULATION OF THE FINAL NETLIST
FINAL_NETLIST := $(FLOW_DIR)/6_final.v

scan-sim: $(FINAL_DEF) $(HANDOFF_DIR)/stamp
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --platform $(PLATFORM_DIR) \
	--kit $(KIT_DIR) --work $(BUILD)/scan_sim --simulator "$(SIMULATOR)" \
	--scandef $(HANDOFF_DIR)/$(TOP).scandef

fourstate-sim: $(FINAL_DEF)
	$(PYTHON) scripts/fourstate_sim.py --netlist $(FINAL_NETLIST) --platform $(PLATFORM_DIR) \
	--kit $(KIT_DIR) --work $(BUILD)/fourstate_sim --simulator "$(SIMULATOR)"

# SATURATION RUN
# The testbench's saturate test reads every counter of the block just below saturation, past it and
# after a clear. It runs over half a million clk_core cycles, so it stays out of the bench list.
SATURATION_DIR := $(BUILD)/saturation
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

saturation: $(KIT_DIR)/stamp
	@mkdir -p $(SATURATION_DIR)
	@{ echo $(CELL_MODELS)/sg13g2_stdcell.v; echo $(CELL_MODELS)/sg13g2_udp.v; cat $(KIT_DIR)/sram_verilog.txt; \
	$(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print("\n".join(d["files"] + d["bench"]["files"]))'; \
	} > $(SATURATION_DIR)/files.f
	$(SIMULATOR) $(SATURATION_DIR)/files.f bnd_tb +test=saturate +period_ns=$(CORE_PERIOD) > $(SATURATION_DIR)/saturate.log 2>&1 \
	|| { tail -20 $(SATURATION_DIR)/saturate.log; exit 1; }
	@grep -q '^BENCH PASS' $(SATURATION_DIR)/saturate.log || { tail -20 $(SATURATION_DIR)/saturate.log; exit 1; }
	@grep '^lost words\|^counters saturated\|^BENCH' $(SATURATION_DIR)/saturate.log

# CLOCK TREES AND WORST PATHS
# Both read the sign-off's own parasitics, so that their figures are the sign-off's. The flow's
# extraction, which the hand-off views carry, gives the clock nets about 4% less delay.
clock-report: $(FINAL_DEF)
	$(PYTHON) scripts/clock_report.py --def $(FINAL_DEF) --spef-slow $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	--spef-fast $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef --platform $(PLATFORM_DIR) --kit $(KIT_DIR) \
	--sdc-dir constraints --func-sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --openroad $(OPENROAD) \
	--out $(BUILD)/clock_report

worst-paths: $(FINAL_DEF)
	$(PYTHON) scripts/worst_paths.py --def $(FINAL_DEF) --spef-slow $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	--spef-fast $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef --platform $(PLATFORM_DIR) --kit $(KIT_DIR) \
	--func-sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --out $(BUILD)/worst_paths

# MACRO CYCLE
# The banks' one-cycle read access against the core period, which no timing check shows, on the
# sign-off's own parasitics.
MACRO_CYCLE_ARGS = --def $(FINAL_DEF) --spef $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	--platform $(PLATFORM_DIR) --kit $(KIT_DIR) --openroad $(OPENROAD)

macro-cycle: $(FINAL_DEF)
	$(PYTHON) scripts/macro_cycle.py --config $(SIGNOFF_CONFIG) --sdc $(FUNC_SDC) $(MACRO_CYCLE_ARGS) \
	--out $(BUILD)/macro_cycle

# The check seen failing: the same layout with the core clock at 6.666 ns in the limits and constraints.
MACRO_CYCLE_CASE := $(BUILD)/macro_cycle_case

macro-cycle-case: $(FINAL_DEF)
	@mkdir -p $(MACRO_CYCLE_CASE)
	sed 's/^period_ns = 7.5$$/period_ns = 6.666/' signoff/bnd133.limits.toml > $(MACRO_CYCLE_CASE)/limits.toml
	grep -q '^period_ns = 6.666$$' $(MACRO_CYCLE_CASE)/limits.toml
	printf 'include = ["%s"]\n' $(MACRO_CYCLE_CASE)/limits.toml > $(MACRO_CYCLE_CASE)/config.toml
	printf 'set core_period_ns 6.666\nsource constraints/bnd_func.sdc\n' > $(MACRO_CYCLE_CASE)/func.sdc
	! $(PYTHON) scripts/macro_cycle.py --config $(MACRO_CYCLE_CASE)/config.toml --sdc $(MACRO_CYCLE_CASE)/func.sdc \
	$(MACRO_CYCLE_ARGS) --out $(MACRO_CYCLE_CASE)/out > $(MACRO_CYCLE_CASE)/result.txt
	cat $(MACRO_CYCLE_CASE)/result.txt
	grep -q '^macro_cycle: FAIL 8 macros, .* [1-8] over$$' $(MACRO_CYCLE_CASE)/result.txt

# SLOT
# The abstracts must keep release 1.2's outline, pin names, directions, layers and positions, so that
# either grade fits the chip's slot: the one just built and the grade's committed one. Release 1.0's
# abstract, whose pins lie elsewhere, must fail.
slot-check: handoff
	$(PYTHON) scripts/compare_views.py --same-slot --lef handoff/bnd-1.2.lef $(HANDOFF_DIR)/bnd.lef
	$(PYTHON) scripts/compare_views.py --same-slot --lef handoff/bnd-1.2.lef handoff/bnd.lef
	$(PYTHON) scripts/compare_views.py --same-slot --lef handoff/bnd-1.2.lef handoff/bnd133.lef
	$(PYTHON) scripts/compare_views.py --same-slot --lef handoff/bnd-1.2.lef handoff/bnd-1.6.lef
	$(PYTHON) scripts/compare_views.py --same-slot --lef handoff/bnd-1.2.lef handoff/bnd133-1.6.lef

slot-check-case:
	! $(PYTHON) scripts/compare_views.py --same-slot --lef handoff/bnd-1.2.lef handoff/bnd-1.0.lef

# SPARE CLUSTERS
# Every cluster complete, its inputs tied within the cluster, its outputs open, and every standard
# cell within the reach of a complete cluster. The case run plants faults in copies of the final DEF.
SPARE_CLUSTERS_ARGS = --settings flow/settings/spares.tcl --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

spare-clusters: $(FINAL_DEF)
	$(PYTHON) scripts/spare_clusters.py --def $(FINAL_DEF) $(SPARE_CLUSTERS_ARGS) --out $(BUILD)/spare_clusters

spare-clusters-case: $(FINAL_DEF)
	$(PYTHON) tests/faults/spare_cluster_cases.py --def $(FINAL_DEF) $(SPARE_CLUSTERS_ARGS) \
	--work $(BUILD)/spare_clusters_case

# The spare map of the integration notes, from both grades' final DEFs.
spare-map:
	$(PYTHON) scripts/spare_clusters.py --def 115MHz=build/flow/6_final.def --def 133MHz=build/bnd133/flow/6_final.def \
	$(SPARE_CLUSTERS_ARGS) --out build/spare_map --rst doc/spare_map.rst

# MARGINS
# Hold at the bank inputs, the worst setup endpoints by class, the one-cycle loops against their
# budget and the bank reads, on the sign-off's own parasitics. margins-grades sets the grade's
# figures beside release 1.2's.
MARGINS_COMPARE ?=
MARGINS_ARGS = --def $(FINAL_DEF) --spef-slow $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	--spef-fast $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef --func-sdc $(FUNC_SDC) \
	--platform $(PLATFORM_DIR) --kit $(KIT_DIR) --openroad $(OPENROAD) --label $(MARGINS_LABEL_$(CONFIG))
MARGINS_LABEL_bnd := margins-1.7
MARGINS_LABEL_bnd133 := margins-1.7-bnd133

margins: $(FINAL_DEF)
	$(PYTHON) scripts/margins.py $(MARGINS_ARGS) $(MARGINS_COMPARE) --out $(BUILD)/margins

# The check seen failing: the final layout read with the parasitics of an earlier layout, which lack
# the nets that came after it (the tie nets before the spare stage). The session must stop on the
# loaded drivers without parasitics.
MARGINS_CASE := $(BUILD)/margins_case
MARGINS_CASE_STEM := $(FLOW_DIR)/5_2_eco

margins-case: $(FINAL_DEF)
	@mkdir -p $(MARGINS_CASE)
	! $(PYTHON) scripts/margins.py --def $(FINAL_DEF) \
	--spef-slow $(MARGINS_CASE_STEM)_slow.spef --spef-fast $(MARGINS_CASE_STEM)_fast.spef \
	--func-sdc $(FUNC_SDC) --platform $(PLATFORM_DIR) --kit $(KIT_DIR) --openroad $(OPENROAD) --label margins-case \
	--out $(MARGINS_CASE)/out > $(MARGINS_CASE)/result.txt 2>&1
	grep '^margins: FAIL' $(MARGINS_CASE)/result.txt
	grep -q 'loaded drivers without parasitics in .*$(notdir $(MARGINS_CASE_STEM))_slow\.spef' $(MARGINS_CASE)/out/slow.log
	grep -q 'loaded drivers without parasitics in .*$(notdir $(MARGINS_CASE_STEM))_fast\.spef' $(MARGINS_CASE)/out/fast.log

margins-grades:
	$(MAKE) --no-print-directory margins CONFIG=bnd
	$(MAKE) --no-print-directory margins CONFIG=bnd133 MARGINS_COMPARE="--compare build/margins"

# CLOCK GATE ENABLES
# Setup and hold slack at the GATE pin of every clock gate at both corners, on the sign-off's own
# parasitics. The run fails on a negative slack, an untimed enable or a gate count that differs
# from the netlist's.
GATE_SLACK_COMPARE ?=
GATE_SLACK_LABEL ?= $(RUN)-$(CONFIG)
GATE_SLACK_ARGS = --def $(FINAL_DEF) --spef-slow $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	--spef-fast $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef --func-sdc $(FUNC_SDC) \
	--platform $(PLATFORM_DIR) --kit $(KIT_DIR) --openroad $(OPENROAD) --label $(GATE_SLACK_LABEL)

gate-slack: $(FINAL_DEF)
	$(PYTHON) scripts/gate_slack.py $(GATE_SLACK_ARGS) $(GATE_SLACK_COMPARE) --out $(BUILD)/gate_slack

# CLOCK TREE STRUCTURE
# Buffers above and below the clock gates by size, and the buffer levels to each register, from the
# routed netlist.
tree-structure: $(FINAL_DEF)
	$(PYTHON) scripts/tree_structure.py --netlist $(FLOW_DIR)/6_final.v --label $(RUN)-$(CONFIG) \
	--json $(BUILD)/tree_structure.json

# POWER
# The breakdown reads a sign-off run's per-instance power and the routed netlist. POWER_DIR and
# POWER_NETLIST can name a released layout's run instead of this build's.
POWER_LABEL ?= $(RUN)-$(CONFIG)
POWER_DIR ?= $(SIGNOFF_DIR)
POWER_NETLIST ?= $(FLOW_DIR)/6_final.v
POWER_REPORT_ARGS ?=

power-report:
	$(PYTHON) scripts/power_report.py --instances $(POWER_DIR)/power/instances.tsv --report $(POWER_DIR)/report.json \
	--netlist $(POWER_NETLIST) --label $(POWER_LABEL) --json $(BUILD)/power_report.json $(POWER_REPORT_ARGS)

# ENABLE ACTIVITY AND ESTIMATE
# The probe counts, on release 1.2's RTL at the sign-off workload, how often each register group
# that can hold between writes loads, and how often the data at its inputs changes. The estimate
# sets those shares against the breakdown of the released layout, whose run POWER_DIR must hold.
ACTIVITY_RELEASE := 0d769c4
ACTIVITY_DIR := $(BUILD)/enable_activity

enable-activity: $(KIT_DIR)/stamp
	@rm -rf $(ACTIVITY_DIR) && mkdir -p $(ACTIVITY_DIR)/rtl
	@for file in $(filter rtl/%,$(DESIGN_FILES)); do git show $(ACTIVITY_RELEASE):$$file > $(ACTIVITY_DIR)/$$file || exit 1; done
	@{ echo $(CELL_MODELS)/sg13g2_stdcell.v; echo $(CELL_MODELS)/sg13g2_udp.v; cat $(KIT_DIR)/sram_verilog.txt; \
	for file in $(DESIGN_FILES); do echo $(ACTIVITY_DIR)/$$file; done; \
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))'; \
	echo tests/activity/enable_probe.sv; } > $(ACTIVITY_DIR)/files.f
	$(SIMULATOR) $(ACTIVITY_DIR)/files.f bnd_tb +test=workload +period_ns=$(CORE_PERIOD) > $(ACTIVITY_DIR)/workload.log 2>&1 \
	|| { tail -20 $(ACTIVITY_DIR)/workload.log; exit 1; }
	@grep '^ACTIVITY\|^BENCH' $(ACTIVITY_DIR)/workload.log

power-estimate: enable-activity power-report
	$(PYTHON) scripts/power_estimate.py --activity $(ACTIVITY_DIR)/workload.log --power $(BUILD)/power_report.json \
	--signoff $(POWER_DIR) --period $(CORE_PERIOD) --config $(SIGNOFF_CONFIG) --label $(POWER_LABEL) \
	--json $(BUILD)/power_estimate.json --rst $(BUILD)/power_estimate.rst

# THE TWO GRADES
# The arc table of the integration notes is generated from the committed Liberty of both grades, and
# the check fails when the committed table is stale.
ARC_TABLE_ARGS := --old handoff/bnd-1.2_slow.lib handoff/bnd-1.2_fast.lib \
	--new handoff/bnd133-1.3_slow.lib handoff/bnd133-1.3_fast.lib \
	--old-name 1.2 --new-name 1.3 --run-old release-1.2 --run-new release-1.3
ARC_TABLE_115 := --old handoff/bnd-1.2_slow.lib handoff/bnd-1.2_fast.lib --new handoff/bnd-1.4_slow.lib handoff/bnd-1.4_fast.lib \
	--old-name 1.2 --new-name 1.4 --run-old release-1.2 --run-new release-1.4
ARC_TABLE_133 := --old handoff/bnd133-1.3_slow.lib handoff/bnd133-1.3_fast.lib \
	--new handoff/bnd133-1.4_slow.lib handoff/bnd133-1.4_fast.lib \
	--old-name 1.3 --new-name 1.4 --run-old release-1.3 --run-new release-1.4
ARC_TABLE_1.5_115 := --old handoff/bnd-1.4_slow.lib handoff/bnd-1.4_fast.lib \
	--new handoff/bnd-1.5_slow.lib handoff/bnd-1.5_fast.lib \
	--old-name 1.4 --new-name 1.5 --run-old release-1.4 --run-new release-1.5
ARC_TABLE_1.5_133 := --old handoff/bnd133-1.4_slow.lib handoff/bnd133-1.4_fast.lib \
	--new handoff/bnd133-1.5_slow.lib handoff/bnd133-1.5_fast.lib \
	--old-name 1.4 --new-name 1.5 --run-old release-1.4 --run-new release-1.5
ARC_TABLE_1.6_115 := --old handoff/bnd-1.5_slow.lib handoff/bnd-1.5_fast.lib \
	--new handoff/bnd-1.6_slow.lib handoff/bnd-1.6_fast.lib \
	--old-name 1.5 --new-name 1.6 --run-old release-1.5 --run-new release-1.6
ARC_TABLE_1.6_133 := --old handoff/bnd133-1.5_slow.lib handoff/bnd133-1.5_fast.lib \
	--new handoff/bnd133-1.6_slow.lib handoff/bnd133-1.6_fast.lib \
	--old-name 1.5 --new-name 1.6 --run-old release-1.5 --run-new release-1.6
ARC_TABLE_1.7_115 := --old handoff/bnd-1.6_slow.lib handoff/bnd-1.6_fast.lib --new handoff/bnd_slow.lib handoff/bnd_fast.lib \
	--old-name 1.6 --new-name 1.7 --run-old release-1.6 --run-new release-1.7 --new-arcs rst_mac_n
ARC_TABLE_1.7_133 := --old handoff/bnd133-1.6_slow.lib handoff/bnd133-1.6_fast.lib \
	--new handoff/bnd133_slow.lib handoff/bnd133_fast.lib \
	--old-name 1.6 --new-name 1.7 --run-old release-1.6 --run-new release-1.7 --new-arcs rst_mac_n

arc-table:
	$(PYTHON) scripts/arc_table.py $(ARC_TABLE_ARGS) --out doc/arcs_grades.rst
	$(PYTHON) scripts/arc_table.py $(ARC_TABLE_115) --out doc/arcs_1.4_115.rst
	$(PYTHON) scripts/arc_table.py $(ARC_TABLE_133) --out doc/arcs_1.4_133.rst
	$(PYTHON) scripts/arc_table.py $(ARC_TABLE_1.5_115) --out doc/arcs_1.5_115.rst
	$(PYTHON) scripts/arc_table.py $(ARC_TABLE_1.5_133) --out doc/arcs_1.5_133.rst
	$(PYTHON) scripts/arc_table.py $(ARC_TABLE_1.6_115) --out doc/arcs_1.6_115.rst
	$(PYTHON) scripts/arc_table.py $(ARC_TABLE_1.6_133) --out doc/arcs_1.6_133.rst
	$(PYTHON) scripts/arc_table.py $(ARC_TABLE_1.7_115) --out doc/arcs_1.7_115.rst
	$(PYTHON) scripts/arc_table.py $(ARC_TABLE_1.7_133) --out doc/arcs_1.7_133.rst

arc-table-check:
	$(PYTHON) scripts/arc_table.py $(ARC_TABLE_ARGS) --check doc/arcs_grades.rst
	$(PYTHON) scripts/arc_table.py $(ARC_TABLE_115) --check doc/arcs_1.4_115.rst
	$(PYTHON) scripts/arc_table.py $(ARC_TABLE_133) --check doc/arcs_1.4_133.rst
	$(PYTHON) scripts/arc_table.py $(ARC_TABLE_1.5_115) --check doc/arcs_1.5_115.rst
	$(PYTHON) scripts/arc_table.py $(ARC_TABLE_1.5_133) --check doc/arcs_1.5_133.rst
	$(PYTHON) scripts/arc_table.py $(ARC_TABLE_1.6_115) --check doc/arcs_1.6_115.rst
	$(PYTHON) scripts/arc_table.py $(ARC_TABLE_1.6_133) --check doc/arcs_1.6_133.rst
	$(PYTHON) scripts/arc_table.py $(ARC_TABLE_1.7_115) --check doc/arcs_1.7_115.rst
	$(PYTHON) scripts/arc_table.py $(ARC_TABLE_1.7_133) --check doc/arcs_1.7_133.rst

# Scan chains and banks of both grades, from their built files. Each grade's chains are stitched by
# placement, so only their ports and lengths must agree.
compare-grades:
	$(MAKE) --no-print-directory handoff CONFIG=bnd
	$(MAKE) --no-print-directory handoff CONFIG=bnd133
	@mkdir -p build/compare_grades
	$(PYTHON) scripts/compare_grades.py --order-may-differ --old-name 115MHz --new-name 133MHz \
	--old build/handoff/bnd.scandef build/flow/6_final.def --new build/bnd133/handoff/bnd.scandef \
	build/bnd133/flow/6_final.def > build/compare_grades/report.txt || { cat build/compare_grades/report.txt; exit 1; }
	sed -n '/^Summary/,$$p' build/compare_grades/report.txt

# SIGN-OFF
# Each grade in turn: the release sign-off on its GDS and hand-off views, then the project's own checks
# of what the command does not measure. Every check runs, and the target fails if any of them failed.
SIGNOFF_OWN := check-release check-floorplan check-topmetal2 scan-sim fourstate-sim \
	clock-report worst-paths cell-origin views-check saturation macro-cycle macro-cycle-case slot-check \
	arc-table-check margins margins-case gate-slack power-report tree-structure compare-units compare-units-case \
	spare-clusters spare-clusters-case reset-domains reset-domains-case repairs-bench-case
SIGNOFF_OWN_bnd := reset-domains-release-1.6
SIGNOFF_OWN_bnd133 := compare-grades
SIGNOFF_OWN_CONFIG := $(SIGNOFF_OWN) $(SIGNOFF_OWN_$(CONFIG))
SIGNOFF_RUN_ARGS ?= --release
SIGNOFF_ARGS ?=

signoff:
	@status=0; verdicts=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  if $(MAKE) --no-print-directory signoff-config CONFIG=$$config; then result=passed; else result=failed; status=1; fi; \
	  verdicts="$$verdicts signoff: $$config and its own checks $$result;"; \
	done; \
	echo "$$verdicts" | tr ';' '\n' | sed 's/^ //;/^$$/d'; \
	exit $$status

signoff-config: $(FINAL_GDS) $(FLOW_DIR)/units.png handoff ir-sources
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_OWN_CONFIG); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# IR-drop landing points, from the final DEF
ir-sources: $(FINAL_DEF)
	@mkdir -p $(BUILD)/ir_sources
	$(PYTHON) scripts/ir_sources.py --def $(FINAL_DEF) --out $(BUILD)/ir_sources/bnd_sources.toml

# EXTRA DRC RULES
# A release run leaves the kit's extra rules out above 10,000 cells, so each release's GDS gets a run
# of its own with them, from a copy of its configuration. It takes about an hour on one core.
drc-extra: $(FINAL_GDS)
	@mkdir -p $(BUILD)/drc_extra
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(BUILD)/drc_extra/$(CONFIG).toml
	grep -q '^extra_rules = true$$' $(BUILD)/drc_extra/$(CONFIG).toml
	signoff run $(BUILD)/drc_extra/$(CONFIG).toml --only drc --out $(BUILD)/drc_extra/$(CONFIG)

# STRICTER ANTENNA DECK
# The kit's antenna deck with a diode counted only on its own net at the layer where the ratio is
# taken, on the final GDS, in a run of its own (about half an hour on one core).
antenna-strict: $(FINAL_GDS)
	scripts/antenna_strict.sh $(FINAL_GDS) $(TOP) $(BUILD)/antenna_strict

# The deck run seen failing: a gate on a 100 x 100 um Metal1 plate with no diode must be reported.
antenna-strict-case:
	@mkdir -p $(BUILD)/antenna_case
	$(PYTHON_EXE) tests/cases/antenna_plate.py $(BUILD)/antenna_case/antenna_plate.gds
	! scripts/antenna_strict.sh $(BUILD)/antenna_case/antenna_plate.gds antenna_plate $(BUILD)/antenna_case/out

# PIN TABLE OF THE INTEGRATION NOTES
pin-table: $(FINAL_DEF)
	$(PYTHON) scripts/pin_table.py --def $(FINAL_DEF) --run $(RUN) --out doc/pin_positions.rst

# RELEASED LAYOUTS
# Each release is rebuilt from its own commit in a folder of its own, and its final DEFs compared with
# the released checksums. 'make releases' builds only the layouts that the checksums name, since each
# release's verdicts stand in its release record; RELEASE_MODE=signoff runs each commit's own 'make
# signoff' instead. Release 1.1's layout is its change on release 1.0's, which it builds first, and
# release 1.3's commit builds release 1.2 beside the 133 MHz grade.
RELEASES_DIR := $(BUILD)/releases
RELEASE_MODE ?= layouts
RELEASE_1.0 := 211bd1494f2c0dd138ecf40f91045db8aea992c0
RELEASE_1.1 := dcf7a321e592be6d6cb7c0fed71a120d96ffbff8
RELEASE_1.2 := 0d769c4226ea47e095574a4bcd3a7fbb816d0cdf
RELEASE_1.3 := b612013a768d7132595410700b42703a01287799
RELEASE_1.4 := 5487ed6bb238abc009d53dc6f7a07d5b1bacecbb
RELEASE_1.5 := 99a5c7c553d53e496a422c77bddf27cbc9bf54e9
RELEASE_1.6 := 615149edb50dd9f970820c9a70a68954b32abce3

release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.5 release-1.6: release-%:
	scripts/rebuild_release.sh $* $(RELEASE_$*) runs/release-$*-def.sha256 $(RELEASES_DIR)/$* $(THREADS) $(RELEASE_MODE)

releases:
	@status=0; for release in 1.0 1.1 1.2 1.3 1.4 1.5 1.6; do $(MAKE) --no-print-directory release-$$release || status=1; done; exit $$status

# make signoff-group ONLY=timing runs some groups of the sign-off into a folder of their own.
ONLY ?= timing

signoff-group: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) --only $(ONLY) --out $(BUILD)/signoff-$(subst $(comma),-,$(ONLY))

check-topmetal2: $(FINAL_GDS)
	scripts/check_topmetal2.py $(FINAL_GDS)

# CHECKS
# The kit's view lists are named outright, so that a missing list fails the check.
RELEASE_FILES ?= $(wildcard $(NETLIST) $(FLOW_DIR)/1_floorplan.v $(PLACED_DEF) $(FLOW_DIR)/6_final.v \
	$(FLOW_DIR)/6_final.def $(FLOW_DIR)/*.gds $(addprefix $(HANDOFF_DIR)/,*.gds *.lef *.lib *.v *.spef *.scandef README.txt sdc/*.sdc) handoff/*.*) \
	$(KIT_LISTS)

check-release:
	scripts/check_release.sh $(RELEASE_FILES)

check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings \
	--kit $(KIT_DIR) --platform $(PLATFORM_DIR)

ci-flow:
	$(MAKE) place
	$(MAKE) check-release
	$(MAKE) check-floorplan

# EQUIVALENCE
# The last netlist of the flow (placed, with scan flops stitched) against the RTL.
EQUIV_DIR := $(BUILD)/equiv

equiv: $(PLACED_DEF)
	$(call run_equiv,$(FLOW_DIR)/3_place.v)

# BENCH ON RELEASE 1.6'S RTL
# The bench's runs of the three repairs must fail on release 1.6's RTL, the repairs undone in a copy.
repairs-bench-case: $(KIT_DIR)/stamp
	tests/faults/repairs_bench_on_1.6.sh $(DESIGN_JSON) $(BUILD)/repairs_bench_case "$(SIMULATOR)" $(CELL_MODELS) \
	$(KIT_DIR)/sram_verilog.txt tests/faults/repairs_undone.patch

# RESET DOMAINS
# No register outside a reset's domain may keep a value from logic that the reset clears at its
# assertion, between clock edges. The synthesized netlist must pass, and a planted netlist must fail.
RESET_DOMAINS_DIR := $(BUILD)/reset_domains

reset-domains: $(NETLIST)
	@mkdir -p $(RESET_DOMAINS_DIR)
	$(PYTHON) scripts/reset_domains.py $(NETLIST) > $(RESET_DOMAINS_DIR)/result.txt || { cat $(RESET_DOMAINS_DIR)/result.txt; exit 1; }
	tail -n 5 $(RESET_DOMAINS_DIR)/result.txt

reset-domains-case:
	@mkdir -p $(RESET_DOMAINS_DIR)
	! $(PYTHON) scripts/reset_domains.py tests/cases/reset_domain_bad.v > $(RESET_DOMAINS_DIR)/case_bad.txt
	grep -q '^rst_mac_n: u_config.setting_q.* takes D (data) from logic that rst_mac_n clears asynchronously' $(RESET_DOMAINS_DIR)/case_bad.txt
	grep -q '^reset-domains: FAIL 1 violations$$' $(RESET_DOMAINS_DIR)/case_bad.txt
	$(PYTHON) scripts/reset_domains.py tests/cases/reset_domain_good.v > $(RESET_DOMAINS_DIR)/case_good.txt
	grep -q '^reset-domains: PASS' $(RESET_DOMAINS_DIR)/case_good.txt
	@echo "reset-domains-case: PASS the planted netlist fails and the good one passes"

# Release 1.6's RTL, the repairs undone in a copy, synthesized and checked: the MAC reset must be found
# reaching the settings and descriptors.
RTL_1.6_DIR := $(BUILD)/rtl_1.6

reset-domains-release-1.6: $(KIT_DIR)/stamp
	rm -rf $(RTL_1.6_DIR) && mkdir -p $(RTL_1.6_DIR)/synth
	cp -r rtl $(RTL_1.6_DIR)/
	patch -p1 -s -d $(RTL_1.6_DIR) < tests/faults/repairs_undone.patch
	$(call run_synth_in,$(RTL_1.6_DIR)/synth,$(addprefix $(RTL_1.6_DIR)/,$(DESIGN_FILES)))
	! $(PYTHON) scripts/reset_domains.py $(RTL_1.6_DIR)/synth/$(TOP).v > $(RTL_1.6_DIR)/result.txt
	grep -q '^rst_mac_n: u_config\..*frame_pending_q.* takes D (data) from logic that rst_mac_n clears asynchronously' $(RTL_1.6_DIR)/result.txt
	grep -q '^rst_mac_n: u_config\..*g_slot\[0\]\.tag_q.* takes D (data) from logic that rst_mac_n clears asynchronously' $(RTL_1.6_DIR)/result.txt
	tail -n 3 $(RTL_1.6_DIR)/result.txt
	@echo "reset-domains-release-1.6: PASS release 1.6's RTL fails the check on the settings and descriptors"

# UNIT COMPARISON
# Units that gain clock gates against their release 1.2 RTL, port for port before and after every
# clock edge, on random inputs with resets asserted in mid-run. Where the function has changed since
# release 1.2, a patch in tests/cases brings the reference to it and keeps its ungated structure. The
# MAC clock runs a little off 16 ns so that its edges sweep across clk_core's. The output queue's
# words are masked in some phases so that keys match and tails merge, and each --cover condition
# must hold at least once. COMPARE_RTL can name another copy of the new RTL. The case run must see
# the planted fault.
.PHONY: compare-units compare-units-case
COMPARE_UNITS_DIR := $(BUILD)/compare_units
COMPARE_RTL ?= rtl
COMPARE_UNITS_ARGS = --rtl $(COMPARE_RTL) --simulator "$(SIMULATOR)" --cells $(CELL_MODELS) --cycles 400000
COMPARE_SEEDS := 1 2
CLK_MAC_SWEPT := 16.0031415926
COMPARE_FLUSH = --ref-patch tests/cases/ref_1.7_async_fifo.patch \
	--cover "read_clk:u_reference.read_flush && !u_reference.stored_empty"
COMPARE_WORD_MASK := 800300070007800300070007
COMPARE_lane_context = --unit bnd_lane_context --clock clk=$(CORE_PERIOD) --ref-patch tests/cases/ref_1.7_lane_context.patch
COMPARE_fifo_64x8 = --unit bnd_async_fifo --param WIDTH=64 --param DEPTH=8 \
	--clock write_clk=$(CLK_MAC_SWEPT) --clock read_clk=$(CORE_PERIOD) $(COMPARE_FLUSH)
COMPARE_fifo_16x16 = --unit bnd_async_fifo --param WIDTH=16 --param DEPTH=16 \
	--clock write_clk=$(CORE_PERIOD) --clock read_clk=$(CLK_MAC_SWEPT) $(COMPARE_FLUSH)
COMPARE_reader = --unit bnd_reader --clock clk=$(CORE_PERIOD)
COMPARE_output_queue = --unit bnd_output_queue --clock clk=$(CORE_PERIOD) \
	--ref-patch tests/cases/ref_1.7_output_queue.patch --strobe trellis_word_valid --strobe rs_word_valid \
	--mask trellis_word=$(COMPARE_WORD_MASK) --mask rs_word=$(COMPARE_WORD_MASK) \
	--cover "clk:(u_reference.merge_low || u_reference.merge_high) && u_reference.merge_last > u_reference.tail_last" \
	--cover "clk:u_reference.remaining[1] && !u_reference.remaining[0] && u_reference.tail_rs \
	&& u_reference.rs_word[0][45:33] == u_reference.tail_key && u_reference.rs_word[0][31:16] <= u_reference.tail_last + 1 \
	&& !u_reference.merge_low"
COMPARE_RUNS := lane_context fifo_64x8 fifo_16x16 reader output_queue

compare-units:
	@mkdir -p $(COMPARE_UNITS_DIR)
	@failed=0; $(foreach run,$(COMPARE_RUNS),$(foreach seed,$(COMPARE_SEEDS),\
	$(PYTHON) scripts/compare_units.py $(COMPARE_$(run)) --seed $(seed) --work $(COMPARE_UNITS_DIR)/$(run)_$(seed) \
	$(COMPARE_UNITS_ARGS) > $(COMPARE_UNITS_DIR)/$(run)_$(seed).txt || failed=1; \
	cat $(COMPARE_UNITS_DIR)/$(run)_$(seed).txt;)) exit $$failed

compare-units-case:
	@mkdir -p $(COMPARE_UNITS_DIR)
	$(PYTHON) scripts/compare_units.py $(COMPARE_lane_context) --seed 1 --patch tests/faults/compare_enable_fault.patch \
	--expect-fail --work $(COMPARE_UNITS_DIR)/case $(COMPARE_UNITS_ARGS)

# NETLIST VIEWS
# The crossing and structure checks read only the netlist of the layout view, so an RTL change can be
# judged there without a layout. The RTL is synthesized on its own, linked into the bare outline and
# written as DEF, by default in its own folder. NETLIST_VIEW_DEF can put it over the final DEF of a
# copy of the build.
NETLIST_VIEW_DIR := $(BUILD)/netlist_view
NETLIST_VIEW_DEF ?= $(NETLIST_VIEW_DIR)/$(TOP).def

netlist-view: $(KIT_DIR)/stamp
	@mkdir -p $(NETLIST_VIEW_DIR) $(dir $(NETLIST_VIEW_DEF))
	$(call run_synth_in,$(NETLIST_VIEW_DIR),$(DESIGN_FILES))
	$(call run_netlist_view,$(NETLIST_VIEW_DIR)/$(TOP).v,$(NETLIST_VIEW_DEF),$(NETLIST_VIEW_DIR)/netlist_view.log)
	@grep '^netlist_view:' $(NETLIST_VIEW_DIR)/netlist_view.log

# SIGN-OFF CHECKS IN CI
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# The bench alone on a configuration's RTL.
signoff-bench: $(DESIGN_JSON)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

# The 133 MHz grade's function checks and saturation run, beside the 115 MHz grade's in CI.
signoff-function-bnd133 saturation-bnd133: %-bnd133:
	$(MAKE) --no-print-directory $* CONFIG=bnd133

# CONTINUOUS INTEGRATION
# Each step is a target of its own; .ci/run counts the result lines.
CI_STEPS ?= signoff-function signoff-function-bnd133 repairs-bench-case saturation saturation-bnd133 ci-flow \
	reset-domains reset-domains-case equiv signoff-early

ci:
	@mkdir -p $(BUILD)/ci && rm -f $(BUILD)/ci/results.txt
	@for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then result=passed; else result=failed; fi; \
	  echo "ci-step: $$step $$result" | tee -a $(BUILD)/ci/results.txt; \
	done; ! grep -q ' failed$$' $(BUILD)/ci/results.txt

FORCE:
