# Release 1.1: functional ECO of the host table on release 1.0's routed database before fill

# The patched RTL is synthesized by a second make with the release's synthesis rule, which
# these rules would shadow.
ifndef ECO1_INNER

ECO1          := build/eco1
ECO1_SRC      := $(ECO1)/src
ECO1_FLOW     := $(ECO1)/flow
ECO1_SYNTH    := $(ECO1)/synth
ECO1_RESYNTH  := $(ECO1)/resynth
ECO1_WORK     := $(ECO1)/eco
ECO1_STAMPS   := $(ECO1)/stamps
ECO1_CONFIG   := signoff/waterbuck_dpc_eco1.toml
ECO1_PATCHES  := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/tb.patch
ECO1_OPENROAD = /usr/bin/time -f "$(@F): %e s, %M kB" openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
ECO1_LEFS     = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    fakeregfile_128x64.lef fakeregfile_64x64.lef fakeram7_64x256.lef)

.PHONY: eco1_src eco1_function eco1_four_state eco1_synth eco1_resynth eco1_eco eco1_views eco1_scan_test eco1_measure eco1_signoff \
        eco1_release eco1_old_rtl

$(ECO1_STAMPS)/src: $(sort $(wildcard rtl/*.v tb/* model/*.sv)) design.json $(ECO1_PATCHES) \
        eco/eco1/design_json.py FORCE
	$(flow_stamp)
$(ECO1_STAMPS)/patch: eco/eco1/host_patch.v eco/eco1/patch_synth.tcl rtl/dpc_trk_first_one.v FORCE
	$(flow_stamp)
$(ECO1_STAMPS)/probe: build/flow/10_eco.odb eco/eco1/probe.tcl eco/eco1/boundary.tcl eco/eco1/sweep.tcl FORCE
	$(flow_stamp)

# patched copy of the RTL, model and bench, and its design description
$(ECO1_SRC)/applied: $(ECO1_STAMPS)/src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 eco/eco1/design_json.py design.json $(ECO1_SRC) $(ECO1)/design.json
	touch $@

eco1_src: $(ECO1_SRC)/applied

eco1_function: $(ECO1_SRC)/applied
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco1_function

eco1_four_state: $(ECO1_SRC)/applied
	FOUR_STATE_RTL=$(abspath $(ECO1_SRC)/rtl) FOUR_STATE_WORK=$(ECO1)/four_state bash tests/four_state/run.sh

# The bench of release 1.1 on release 1.0's RTL: the new cases must fail there.
eco1_old_rtl: $(ECO1_SRC)/applied
	rm -rf $(ECO1)/old_rtl
	mkdir -p $(ECO1)/old_rtl
	cp -r $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1)/old_rtl/
	cp -r rtl $(ECO1)/old_rtl/
	python3 eco/eco1/design_json.py design.json $(ECO1)/old_rtl $(ECO1)/old_rtl/design.json
	sed 's|build/eco1/design.json|build/eco1/old_rtl/design.json|' $(ECO1_CONFIG) > $(ECO1)/old_rtl.toml
	signoff run $(ECO1)/old_rtl.toml --only bench --out $(SIGNOFF_OUT)/eco1_old_rtl

# The equivalence check takes release 1.0's synthesized netlist with the same change. A full
# synthesis of the patched RTL with the release's settings stays as a target of its own, since
# the check cannot decide its ECRC against the layout (runs/eco1.rst).
$(ECO1_SYNTH)/1_synth.v: build/flow/1_synth.v $(ECO1_WORK)/edits.tcl eco/eco1/netlist.tcl eco/eco1/edit.tcl \
        eco/eco1/boundary.tcl eco/eco1/sweep.tcl
	mkdir -p $(@D) $(ECO1_FLOW)/logs
	ECO_DIR=$(ECO1_WORK) ECO_NETLIST=build/flow/1_synth.v ECO_OUT=$@ \
	    $(ECO1_OPENROAD) -log $(ECO1_FLOW)/logs/eco1_netlist.log eco/eco1/netlist.tcl

eco1_synth: $(ECO1_SYNTH)/1_synth.v

$(ECO1_RESYNTH)/1_synth.v: $(ECO1_SRC)/applied
	$(MAKE) ECO1_INNER=1 FLOW_BUILD=$(ECO1_RESYNTH) FLOW_RTL="$(sort $(wildcard $(ECO1_SRC)/rtl/*.v))" $@

eco1_resynth: $(ECO1_RESYNTH)/1_synth.v

# the change, mapped to cells
$(ECO1_WORK)/patch.json: $(ECO1_STAMPS)/patch
	mkdir -p $(@D)
	printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > $(ECO1_WORK)/abc.constr
	PATCH_RTL=eco/eco1/host_patch.v FIRST_ONE_RTL=rtl/dpc_trk_first_one.v PATCH_CONSTR=$(ECO1_WORK)/abc.constr \
	    PATCH_STAT=$(ECO1_WORK)/patch_stat.txt PATCH_JSON=$@ PATCH_NETLIST=$(ECO1_WORK)/patch.v \
	    yosys -q -l $(ECO1_WORK)/patch_synth.log -c eco/eco1/patch_synth.tcl

# its nets in the start database, the start layout, and the sites of the new cells
$(ECO1_WORK)/boundary.json: $(ECO1_STAMPS)/probe
	mkdir -p $(@D) $(ECO1_FLOW)/logs
	ECO_DIR=$(ECO1_WORK) ECO_START=build/flow/10_eco.odb \
	    $(ECO1_OPENROAD) -log $(ECO1_FLOW)/logs/eco1_probe.log eco/eco1/probe.tcl

$(ECO1_WORK)/edits.tcl: $(ECO1_WORK)/boundary.json $(ECO1_WORK)/patch.json eco/eco1/place.py
	python3 eco/eco1/place.py --def $(ECO1_WORK)/start.def --lef $(ECO1_LEFS) --patch $(ECO1_WORK)/patch.json \
	    --boundary $(ECO1_WORK)/boundary.json --edits $@ --report $(ECO1_WORK)/place_report.txt

# netlist change and new cells on the start database; the changed nets lose their wires
$(ECO1_STAMPS)/edit: $(ECO1_WORK)/edits.tcl eco/eco1/edit_db.tcl eco/eco1/edit.tcl eco/eco1/boundary.tcl \
        eco/eco1/sweep.tcl build/flow/post_tmp/10_route.spef constraints/waterbuck_dpc_func.sdc FORCE
	$(flow_stamp)
$(ECO1_WORK)/edited.def: $(ECO1_STAMPS)/edit
	mkdir -p $(ECO1_FLOW)/logs
	ECO_DIR=$(ECO1_WORK) ECO_START=build/flow/10_eco.odb ECO_SPEF=build/flow/post_tmp/10_route.spef \
	    $(ECO1_OPENROAD) -log $(ECO1_FLOW)/logs/eco1_edit.log eco/eco1/edit_db.tcl

# the start technology's layer and via resistances, which a database read from DEF lacks
$(ECO1_WORK)/tech_rc.txt: build/flow/10_eco.odb eco/eco1/tech_rc.tcl
	mkdir -p $(@D)
	ECO_START=build/flow/10_eco.odb ECO_TECH_RC=$@ $(ECO1_OPENROAD) eco/eco1/tech_rc.tcl

# route of those nets alone, every other wire held as a special wire, in sessions from the DEF,
# then the slow nets again (eco/eco1/route.sh)
$(ECO1_STAMPS)/route: $(ECO1_WORK)/edited.def $(ECO1_WORK)/tech_rc.txt eco/eco1/route_held.tcl eco/eco1/route.sh \
        eco/eco1/shorts.py eco/eco1/slew_check.tcl eco/eco1/splice.py eco/eco1/merge.tcl FORCE
	$(flow_stamp)
$(ECO1_WORK)/routed.def: $(ECO1_STAMPS)/route
	mkdir -p $(ECO1_FLOW)/logs
	ECO_DIR=$(ECO1_WORK) ECO_FLOW=$(ECO1_FLOW) \
	    OPENROAD="openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit" eco/eco1/route.sh
	test -f $@

# their wiring in the edited layout, read back into a database, and the spacing repair of that
# database, where every net is regular (eco/eco1/repair.sh): the held-net sessions' router does
# not judge corner spacing and end-of-line rules against the held wires
$(ECO1_STAMPS)/repair: eco/eco1/repair.sh eco/eco1/repair_route.tcl eco/eco1/wire_guides.py eco/eco1/shorts.py \
        flow/settings.tcl FORCE
	$(flow_stamp)
$(ECO1_FLOW)/10_route.odb: $(ECO1_WORK)/routed.def $(ECO1_WORK)/tech_rc.txt eco/eco1/splice.py eco/eco1/merge.tcl \
        $(ECO1_STAMPS)/repair
	python3 eco/eco1/splice.py --edited $(ECO1_WORK)/edited.def --routed $(ECO1_WORK)/routed.def \
	    --nets $(ECO1_WORK)/reports/routed_nets.txt --out $(ECO1_WORK)/spliced.def
	ECO_DIR=$(ECO1_WORK) $(ECO1_OPENROAD) -log $(ECO1_FLOW)/logs/eco1_merge.log eco/eco1/merge.tcl
	ECO_DIR=$(ECO1_WORK) ECO_FLOW=$(ECO1_FLOW) \
	    OPENROAD="openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit" eco/eco1/repair.sh
	cp $(ECO1_WORK)/repaired.odb $@

# extraction and the release's threshold-voltage repair, which must insert no cell
$(ECO1_FLOW)/10_eco.odb: $(ECO1_FLOW)/10_route.odb flow/10_extract.tcl flow/10_eco.tcl $(POST_SDC)
	FLOW_BUILD=$(ECO1_FLOW) $(ECO1_OPENROAD) -log $(ECO1_FLOW)/logs/10_extract.log flow/10_extract.tcl
	FLOW_BUILD=$(ECO1_FLOW) $(ECO1_OPENROAD) -log $(ECO1_FLOW)/logs/10_eco.log flow/10_eco.tcl
	grep -q '^eco: 0 delay cells in front of hold misses' $(ECO1_FLOW)/logs/10_eco.log || \
	    { echo "eco1: the repair inserted delay cells"; rm -f $@; exit 1; }

# slack of the changed paths before and after, both modes, SS and FF
$(ECO1_FLOW)/reports/eco1_timing.txt: $(ECO1_FLOW)/10_eco.odb eco/eco1/timing.tcl $(POST_SDC) \
        constraints/waterbuck_dpc_shift.sdc
	rm -f $@.new
	for mode in func shift; do \
	    ECO_DB=build/flow/10_eco.odb ECO_SPEF=build/flow/post_tmp/10_route.spef ECO_MODE=$$mode \
	        ECO_LABEL="release 1.0 (start database)" ECO_REPORT=$@.new \
	        $(ECO1_OPENROAD) -log $(ECO1_FLOW)/logs/eco1_timing_before_$$mode.log eco/eco1/timing.tcl || exit 1; \
	    ECO_DB=$(ECO1_FLOW)/10_eco.odb ECO_SPEF=$(ECO1_FLOW)/post_tmp/10_route.spef ECO_MODE=$$mode \
	        ECO_LABEL="release 1.1 (ECO database before fill)" ECO_REPORT=$@.new \
	        $(ECO1_OPENROAD) -log $(ECO1_FLOW)/logs/eco1_timing_after_$$mode.log eco/eco1/timing.tcl || exit 1; \
	done
	mv $@.new $@

eco1_eco: $(ECO1_FLOW)/10_eco.odb $(ECO1_FLOW)/reports/eco1_timing.txt

# fill, GDS and the hand-off views, by the release's stage scripts
$(ECO1_FLOW)/results/6_final.odb: $(ECO1_FLOW)/10_eco.odb flow/11_finish.tcl
	FLOW_BUILD=$(ECO1_FLOW) $(ECO1_OPENROAD) -log $(ECO1_FLOW)/logs/11_finish.log flow/11_finish.tcl

ECO1_VIEW = VIEW=$(1) FLOW_BUILD=$(ECO1_FLOW) $(ECO1_OPENROAD) -log $(ECO1_FLOW)/logs/12_views_$(1).log \
    flow/12_views.tcl || { rm -f $@; exit 1; }
ECO1_VIEWS := $(ECO1_FLOW)/views

$(ECO1_FLOW)/reports/scan_chains.txt: build/flow/reports/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

$(ECO1_VIEWS)/waterbuck_dpc_slow.lib: $(ECO1_FLOW)/results/6_final.odb flow/12_views.tcl $(POST_SDC)
	$(call ECO1_VIEW,slow)
$(ECO1_VIEWS)/waterbuck_dpc_fast.lib: $(ECO1_FLOW)/results/6_final.odb flow/12_views.tcl $(POST_SDC)
	$(call ECO1_VIEW,fast)
$(ECO1_VIEWS)/waterbuck_dpc.lef: $(ECO1_FLOW)/results/6_final.odb flow/12_views.tcl constraints/waterbuck_dpc_shift.sdc \
        $(POST_SDC) $(ECO1_FLOW)/reports/scan_chains.txt
	$(call ECO1_VIEW,abstract)
$(ECO1_VIEWS)/waterbuck_dpc_func.sdc: $(ECO1_VIEWS)/waterbuck_dpc_slow.lib flow/12_views.tcl $(POST_SDC)
	$(call ECO1_VIEW,func)
$(ECO1_VIEWS)/waterbuck_dpc_shift.sdc: $(ECO1_VIEWS)/waterbuck_dpc_slow.lib flow/12_views.tcl $(POST_SDC) \
        constraints/waterbuck_dpc_shift.sdc
	$(call ECO1_VIEW,shift)

eco1_views: $(ECO1_VIEWS)/waterbuck_dpc_slow.lib $(ECO1_VIEWS)/waterbuck_dpc_fast.lib $(ECO1_VIEWS)/waterbuck_dpc.lef \
    $(ECO1_VIEWS)/waterbuck_dpc_func.sdc $(ECO1_VIEWS)/waterbuck_dpc_shift.sdc $(ECO1_SYNTH)/1_synth.v \
    $(ECO1_FLOW)/reports/eco1_timing.txt $(ECO1_SRC)/applied

# scan shift and the project's own measurements on the ECO database; the ECO adds no flop, so
# the release's chain table and start database serve
eco1_scan_test:
	SCAN_NETLIST=$(ECO1_FLOW)/results/6_final.v SCAN_CHAINS=build/flow/reports/scan_chains.txt \
	    SCAN_WORK=$(ECO1)/scan_shift bash tests/scan/run.sh

eco1_measure:
	status=0; \
	CLOCK_DB=$(ECO1_FLOW)/results/6_final.odb CLOCK_SPEF=$(ECO1_VIEWS)/waterbuck_dpc_slow.spef \
	    CLOCK_REPORT=$(ECO1_FLOW)/reports/clock_summary.txt \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl || status=1; \
	SHARES_DB=$(ECO1_FLOW)/results/6_final.odb SHARES_START_DB=build/flow/5_scan.odb \
	    openroad -no_init -no_splash -exit scripts/cell_shares.tcl || status=1; \
	exit $$status

# Release 1.0's database first, then the ECO, its sign-off recorded in runs/signoff.csv, and the
# project's scripts. The scripts run whatever the verdict.
eco1_signoff: eco1_views
	status=0; \
	signoff run $(ECO1_CONFIG) --record --out $(SIGNOFF_OUT)/eco1_full || status=1; \
	$(MAKE) eco1_scan_test || status=1; \
	$(MAKE) eco1_measure || status=1; \
	exit $$status

eco1_release: eco1_views
	signoff run $(ECO1_CONFIG) --release --out $(SIGNOFF_OUT)/eco1_release

endif
