# Kit update ECO on the closed database

KIT := build/eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/tcu/eco
KIT_LIBERTY := $(sort $(filter-out %_FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*)))

# Margins of the ECO's repair
# Repair reads the closed design's extraction, so the margins cover only the nets
# that the ECO changes, which are estimated from placement. Hold keeps at least
# the closed database's 5 ps.
KIT_SETUP_MARGIN := 15
KIT_HOLD_MARGIN := 8
KIT_FIX_MARGIN := 10

# Release 1.1's hold figures for the fix stage
# The top was given them: the least hold slack at FF by port prefix, the floors
# of HOLD_FLOORS below.
KIT_PORT_HOLD := req=21.12 line_=17.80 pol_=28.39 apb_=23.12 scan_in=25.59 scan_apb_in=25.59

# The ECO's stages run on a thread count of their own, pinned so that a rerun
# repeats exactly.
KIT_CORES := 14
ECO = $(ORFS) NUM_CORES=$(KIT_CORES) FLOW_VARIANT=eco TCU_ROOT=$(CURDIR) \
  KIT_BANNED=$(CURDIR)/$(KIT)/banned_cells.txt KIT_PLAN=$(CURDIR)/$(KIT)/replacements.tcl \
  LAYER_PARASITICS_FILE=$(CURDIR)/$(KIT)/setRC_kit_update.tcl \
  RCX_RULES=$(CURDIR)/$(KIT)/rcx_kit_update.rules \
  KIT_SETUP_MARGIN=$(KIT_SETUP_MARGIN) KIT_HOLD_MARGIN=$(KIT_HOLD_MARGIN) KIT_FIX_MARGIN=$(KIT_FIX_MARGIN) \
  KIT_PORT_HOLD="$(KIT_PORT_HOLD)"

.PHONY: kit kit-check eco-replace eco-route eco-fix eco-final eco-baseline picture-eco

kit: $(STAMPS)/kit.done
eco-replace: $(STAMPS)/eco_replace.done
eco-route: $(STAMPS)/eco_route.done
eco-fix: $(STAMPS)/eco_fix.done
eco-final: $(STAMPS)/eco_final.done

# Stage hashes
$(STAMPS)/kit.hash: FORCE
	@mkdir -p $(STAMPS)
	@STAMP_EXTRA="$(KIT_LIBERTY) $(DONT_USE)" $(STAMP) $@ "" "" \
	  flow/eco/banned_cells.py flow/eco/scale_rc.py flow/eco/plan_replacements.py

$(STAMPS)/eco_extract.hash: $(STAMPS)/final.done $(STAMPS)/kit.done FORCE
	@$(STAMP) $@ $(STAMPS)/final.hash "" $(STAMPS)/kit.hash flow/views/extract.tcl

$(STAMPS)/eco_replace.hash: $(STAMPS)/eco_extract.done FORCE
	@STAMP_EXTRA="$(KIT_CORES) $(KIT_SETUP_MARGIN) $(KIT_HOLD_MARGIN)" $(STAMP) $@ $(STAMPS)/eco_extract.hash \
	  "Global" flow/eco/kit_replace.tcl flow/eco/kit_common.tcl flow/tcu_flow.sdc constraints/tcu_func.sdc

$(STAMPS)/eco_route.hash: $(STAMPS)/eco_replace.done FORCE
	@STAMP_EXTRA="$(KIT_CORES)" $(STAMP) $@ $(STAMPS)/eco_replace.hash "" flow/eco/kit_route.tcl flow/reroute.tcl flow/eco/stale_contacts.tcl

$(STAMPS)/eco_fix.hash: $(STAMPS)/eco_route.done FORCE
	@STAMP_EXTRA="$(KIT_CORES) $(KIT_FIX_MARGIN) $(KIT_PORT_HOLD)" $(STAMP) $@ $(STAMPS)/eco_route.hash "" \
	  flow/views/extract.tcl flow/eco/kit_fix.tcl flow/eco/kit_common.tcl

$(STAMPS)/eco_final.hash: $(STAMPS)/eco_fix.done FORCE
	@STAMP_EXTRA="$(FINAL_STEPS)" $(STAMP) $@ $(STAMPS)/eco_fix.hash "Final" flow/final_pre.tcl

# Kit update inputs: the banned cells, the raised layer values and extraction rules,
# and the replacement of each banned cell
$(STAMPS)/kit.done: $(STAMPS)/kit.hash
	mkdir -p $(KIT)
	python3 flow/eco/banned_cells.py --output $(KIT)/banned_cells.txt $(KIT_LIBERTY)
	python3 flow/eco/scale_rc.py --output-dir $(KIT)
	python3 flow/eco/plan_replacements.py --banned $(KIT)/banned_cells.txt \
	  --output $(KIT)/replacements.tcl --dont-use '$(DONT_USE)' $(KIT_LIBERTY)
	touch $@

# Compare one net's extraction under the kit's rules and the update's
kit-check: $(STAMPS)/kit.done final
	cd build/eco && CHECK_ODB=$(RESULTS)/6_final.odb openroad -no_splash -no_init -exit $(CURDIR)/flow/eco/check_rc_scale.tcl

# Extract the closed database with the update's rules
$(STAMPS)/eco_extract.done: $(STAMPS)/eco_extract.hash
	mkdir -p $(ECO_RESULTS)
	$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/views/extract.tcl RUN_LOG_NAME_STEM=kit_extract \
	  VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_SPEF=$(ECO_RESULTS)/closed_kit.spef
	touch $@

# Replace the banned cells and repair timing
$(STAMPS)/eco_replace.done: $(STAMPS)/eco_replace.hash
	$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco/kit_replace.tcl RUN_LOG_NAME_STEM=kit_replace \
	  KIT_SPEF=$(ECO_RESULTS)/closed_kit.spef
	touch $@

# Route the changed nets
$(STAMPS)/eco_route.done: $(STAMPS)/eco_route.hash
	$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco/kit_route.tcl RUN_LOG_NAME_STEM=kit_route \
	  KIT_ROUTE_IN=5_eco_1_replace.odb KIT_ROUTE_OUT=5_2_route_drt
	cp $(RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	touch $@

# Swap threshold voltage on the paths that miss setup after routing, and write the
# result under the router's name, which the fill step reads. The parasitics are
# extracted in a session of their own.
$(STAMPS)/eco_fix.done: $(STAMPS)/eco_fix.hash
	$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/views/extract.tcl RUN_LOG_NAME_STEM=kit_extract_routed \
	  VIEWS_ODB=$(ECO_RESULTS)/5_2_route_drt.odb VIEWS_SPEF=$(ECO_RESULTS)/5_2_route_drt.spef
	$(ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco/kit_fix.tcl RUN_LOG_NAME_STEM=kit_fix \
	  KIT_SPEF=$(ECO_RESULTS)/5_2_route_drt.spef
	touch $@

# Fill, final report, netlist and GDS
$(STAMPS)/eco_final.done: $(STAMPS)/eco_final.hash
	$(ECO) $(FINAL_STEPS)
	touch $@

# Closed database under the kit update, before any edit: banned instances by
# master and timing with the raised capacitance in both modes
eco-baseline: $(STAMPS)/kit.done final bench-source
	if tests/eco/check_banned.sh $(KIT)/banned_cells.txt $(RESULTS)/6_final.odb $(RESULTS)/6_final.v; then \
	  echo "eco-baseline: the closed database holds no banned instance"; fi
	signoff run signoff/tcu_eco.toml -D variant=base -j $(SIGNOFF_JOBS) --only timing --out build/signoff/eco_baseline

# Hold margins promised to the chip top
# The top was given release 1.1's figures, so each interface keeps at least the
# hold slack that release 1.1's ECO'd database gave at FF in the functional mode,
# the inside of the block keeps 6 ps in both modes, and the port registers' mean
# clock arrival stays within 5 ps of 1.1's.
HOLD_FLOORS := --interface "request lanes=21.12" --interface "line-tag port=17.80" \
  --interface "policy link=28.39" --interface "APB=23.12" --interface "scan inputs=25.59" --inside 6 \
  --arrival clk=SS:328.4,TT:239.3,FF:189.3 --arrival pclk=SS:87.8,TT:63.4,FF:49.8

# Sign-off of the ECO'd database, its targets and scan chains, and the own checks
# of the update against the closed database
signoff-eco: eco-final bench-source
	status=0; \
	signoff run signoff/tcu_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	RESULTS=$(ECO_RESULTS) PLACED_ODB=$(RESULTS)/3_5_place_dp.odb TARGETS_WORK=$(CURDIR)/build/targets_eco/work \
	  tests/targets.sh || status=1; \
	tests/scan_shift.sh --work build/scan_shift/eco $(ECO_RESULTS)/6_final.v $(RESULTS)/scan_chains_tree.txt || status=1; \
	tests/eco/check_banned.sh $(KIT)/banned_cells.txt $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v || status=1; \
	tests/eco/check_frozen_grid.sh $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb || status=1; \
	tests/eco/check_moved.sh $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_1_changes.txt || status=1; \
	tests/hold_margins.py build/signoff/tcu_eco $(HOLD_FLOORS) || status=1; \
	exit $$status

# Layout picture of the ECO'd design
picture-eco: $(STAMPS)/eco_final.done
	QT_QPA_PLATFORM=offscreen PLACED_ODB=$(ECO_RESULTS)/6_final.odb PICTURE_FILE=$(CURDIR)/runs/tcu_eco_final.png \
	  PICTURE_ROUTING=1 openroad -no_splash -exit flow/picture.tcl
