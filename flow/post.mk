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
$(FLOW_BUILD)/10_eco.odb: $(FLOW_BUILD)/10_route.odb flow/10_extract.tcl flow/10_eco.tcl $(POST_SDC)
	FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/10_extract.log flow/10_extract.tcl
	FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/10_eco.log flow/10_eco.tcl

# fill, final database, netlist and GDS; sign-off reads the synthesized
# netlist from the same folder
$(POST_RESULTS)/6_final.odb: $(FLOW_BUILD)/10_eco.odb flow/11_finish.tcl
	FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/11_finish.log flow/11_finish.tcl

$(POST_RESULTS)/6_final.gds $(POST_RESULTS)/6_final.v: $(POST_RESULTS)/6_final.odb

$(POST_RESULTS)/1_synth.v: $(FLOW_BUILD)/1_synth.v
	mkdir -p $(@D)
	cp $< $@

# hand-off views, one session each
$(POST_VIEWS)/waterbuck_dpc_slow.lib: $(POST_RESULTS)/6_final.odb flow/12_views.tcl $(POST_SDC)
	VIEW=slow FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/12_views_slow.log flow/12_views.tcl

$(POST_VIEWS)/waterbuck_dpc_fast.lib: $(POST_RESULTS)/6_final.odb flow/12_views.tcl $(POST_SDC)
	VIEW=fast FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/12_views_fast.log flow/12_views.tcl

$(POST_VIEWS)/waterbuck_dpc.lef: $(POST_RESULTS)/6_final.odb flow/12_views.tcl $(POST_SDC)
	VIEW=abstract FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/12_views_abstract.log flow/12_views.tcl

flow-stitch: $(FLOW_BUILD)/7_stitch.odb
flow-cts: $(FLOW_BUILD)/8_cts.odb
flow-grt: $(FLOW_BUILD)/9_grt.odb
flow-route: $(FLOW_BUILD)/10_route.odb
flow-eco: $(FLOW_BUILD)/10_eco.odb
flow-finish: $(POST_RESULTS)/6_final.odb $(POST_RESULTS)/1_synth.v
flow-views: $(POST_VIEWS)/waterbuck_dpc_slow.lib $(POST_VIEWS)/waterbuck_dpc_fast.lib $(POST_VIEWS)/waterbuck_dpc.lef

flow-post-clean:
	rm -rf $(POST_RESULTS) $(POST_VIEWS) $(FLOW_BUILD)/7_stitch.odb $(FLOW_BUILD)/8_cts.odb \
	    $(FLOW_BUILD)/9_grt.odb $(FLOW_BUILD)/10_route.odb $(FLOW_BUILD)/10_eco.odb
