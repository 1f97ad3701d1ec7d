# SYNTHESIS AND LAYOUT TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
SIMULATOR ?= $(CURDIR)/tools/simulate.sh

# The router's own commands that the layout stages use are wrapped in tools/router_hooks.tcl.
ROUTER_HOOKS := $(CURDIR)/tools/router_hooks.tcl
STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) FLOW_DIR=$(FLOW_DIR) NETLIST=$(NETLIST) ROUTER_HOOKS=$(ROUTER_HOOKS)

# run_synth_in DIR,FILES: netlist, cell and timing reports of the RTL FILES under DIR
define run_synth_in
	$(STAGE_ENV) DESIGN_TOP=$(TOP) SYNTH_DIR=$(1) SYNTH_SDC=$(SYNTH_SDC) THREADS=$(THREADS) \
	DESIGN_FILES="$(2)" \
	$(GATESYN) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }
endef

# run_synth: the same for the design, under $(SYNTH_DIR)
run_synth = $(call run_synth_in,$(SYNTH_DIR),$(DESIGN_FILES))

# run_stage NAME: one layout stage, flow/NAME.tcl, logged to $(FLOW_DIR)/NAME.log
define run_stage
	$(STAGE_ENV) $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit flow/$(1).tcl \
	> $(FLOW_DIR)/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
endef

# run_equiv NETLIST: equivalence of a netlist with the RTL, in $(EQUIV_DIR)
define run_equiv
	$(STAGE_ENV) DESIGN_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) DESIGN_FILES="$(DESIGN_FILES)" \
	tools/equiv.sh $(1) $(EQUIV_DIR)
endef

# run_handoff CORNER: the block's views at one corner, in a session of its own
define run_handoff
	$(STAGE_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) $(LAYPNR) -threads $(THREADS) -no_init -no_splash \
	-exit flow/handoff.tcl > $(HANDOFF_DIR)/handoff_$(1).log 2>&1 || { tail -30 $(HANDOFF_DIR)/handoff_$(1).log; exit 1; }
endef

# run_netlist_view NETLIST,DEF,LOG: a synthesized netlist linked into a bare outline and written as DEF
define run_netlist_view
	PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) NETLIST=$(1) NETLIST_VIEW_DEF=$(2) \
	$(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit flow/netlist_view.tcl > $(3) 2>&1 \
	|| { tail -30 $(3); exit 1; }
endef
