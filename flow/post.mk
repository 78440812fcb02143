# Physical flow of waterbuck_dpc after placement, included by the top-level Makefile

POST_RESULTS := $(FLOW_BUILD)/results
POST_VIEWS   := $(FLOW_BUILD)/views
POST_SDC     := constraints/waterbuck_dpc_func.sdc constraints/waterbuck_dpc_ports.sdc \
                constraints/waterbuck_dpc_crossings.sdc

.PHONY: flow-stitch flow-cts flow-grt flow-route flow-eco flow-finish flow-views flow-post-clean

# scan chains
$(FLOW_BUILD)/7_stitch.odb: $(FLOW_BUILD)/6_place.odb flow/7_scan_stitch.tcl
	FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/7_stitch.log flow/7_scan_stitch.tcl

# clock tree and repair
$(FLOW_BUILD)/8_cts.odb: $(FLOW_BUILD)/7_stitch.odb flow/8_cts.tcl $(POST_SDC)
	FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/8_cts.log flow/8_cts.tcl

# routing
$(FLOW_BUILD)/9_grt.odb: $(FLOW_BUILD)/8_cts.odb flow/9_grt.tcl $(POST_SDC)
	FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/9_grt.log flow/9_grt.tcl

$(FLOW_BUILD)/10_route.odb: $(FLOW_BUILD)/9_grt.odb flow/10_drt.tcl
	FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/10_route.log flow/10_drt.tcl

# timing ECO on extracted parasitics
$(FLOW_BUILD)/10_eco.odb: $(FLOW_BUILD)/10_route.odb flow/10_extract.tcl flow/10_eco.tcl flow/eco_swaps.tcl $(POST_SDC)
	FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/10_extract.log flow/10_extract.tcl
	FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/10_eco.log flow/10_eco.tcl

# fill, final database, netlist and GDS; sign-off reads the synthesized
# netlist from the same folder
# The ECO's route can reroute far more than the edited nets, so the ECO's
# database is extracted again and its timing repaired once more by swaps
$(FLOW_BUILD)/10_retime.odb: $(FLOW_BUILD)/10_eco.odb flow/10_extract.tcl flow/10_retime.tcl flow/eco_swaps.tcl $(POST_SDC)
	EXTRACT_STAGE=10_eco FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/10_extract_eco.log flow/10_extract.tcl
	FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/10_retime.log flow/10_retime.tcl

$(POST_RESULTS)/6_final.odb: $(FLOW_BUILD)/10_retime.odb flow/11_finish.tcl
	FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/11_finish.log flow/11_finish.tcl

$(POST_RESULTS)/6_final.gds $(POST_RESULTS)/6_final.v: $(POST_RESULTS)/6_final.odb

$(POST_RESULTS)/1_synth.v: $(FLOW_BUILD)/1_synth.v
	mkdir -p $(@D)
	cp $< $@

# hand-off views, one session each. A session that fails part way takes its
# target with it, so that make runs it again.
POST_VIEW = VIEW=$(1) FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/12_views_$(1).log \
    flow/12_views.tcl || { rm -f $@; exit 1; }

$(POST_VIEWS)/waterbuck_dpc_slow.lib: $(POST_RESULTS)/6_final.odb flow/12_views.tcl $(POST_SDC)
	$(call POST_VIEW,slow)

$(POST_VIEWS)/waterbuck_dpc_fast.lib: $(POST_RESULTS)/6_final.odb flow/12_views.tcl $(POST_SDC)
	$(call POST_VIEW,fast)

$(POST_VIEWS)/waterbuck_dpc_slow_clocks.txt $(POST_VIEWS)/waterbuck_dpc_slow.spef: $(POST_VIEWS)/waterbuck_dpc_slow.lib
$(POST_VIEWS)/waterbuck_dpc_fast_clocks.txt $(POST_VIEWS)/waterbuck_dpc_fast.spef: $(POST_VIEWS)/waterbuck_dpc_fast.lib

# The abstract session also writes the GDS, the netlist and the scan chain table.
$(POST_VIEWS)/waterbuck_dpc.lef: $(POST_RESULTS)/6_final.odb $(POST_RESULTS)/6_final.gds flow/12_views.tcl \
        constraints/waterbuck_dpc_shift.sdc $(POST_SDC)
	$(call POST_VIEW,abstract)

$(POST_VIEWS)/waterbuck_dpc.gds $(POST_VIEWS)/waterbuck_dpc.v $(POST_VIEWS)/waterbuck_dpc_scan_chains.txt: \
        $(POST_VIEWS)/waterbuck_dpc.lef

# Each mode's SDC names its reference registers on the slow corner's parasitics.
$(POST_VIEWS)/waterbuck_dpc_func.sdc: $(POST_VIEWS)/waterbuck_dpc_slow.lib flow/12_views.tcl $(POST_SDC)
	$(call POST_VIEW,func)

$(POST_VIEWS)/waterbuck_dpc_shift.sdc: $(POST_VIEWS)/waterbuck_dpc_slow.lib flow/12_views.tcl $(POST_SDC) \
        constraints/waterbuck_dpc_shift.sdc
	$(call POST_VIEW,shift)

flow-stitch: $(FLOW_BUILD)/7_stitch.odb
flow-cts: $(FLOW_BUILD)/8_cts.odb
flow-grt: $(FLOW_BUILD)/9_grt.odb
flow-route: $(FLOW_BUILD)/10_route.odb
flow-eco: $(FLOW_BUILD)/10_retime.odb
flow-finish: $(POST_RESULTS)/6_final.odb $(POST_RESULTS)/1_synth.v
flow-views: $(POST_VIEWS)/waterbuck_dpc_slow.lib $(POST_VIEWS)/waterbuck_dpc_fast.lib $(POST_VIEWS)/waterbuck_dpc.lef \
    $(POST_VIEWS)/waterbuck_dpc_func.sdc $(POST_VIEWS)/waterbuck_dpc_shift.sdc

flow-post-clean:
	rm -rf $(POST_RESULTS) $(POST_VIEWS) $(FLOW_BUILD)/7_stitch.odb $(FLOW_BUILD)/8_cts.odb \
	    $(FLOW_BUILD)/9_grt.odb $(FLOW_BUILD)/10_route.odb $(FLOW_BUILD)/10_eco.odb $(FLOW_BUILD)/10_retime.odb
