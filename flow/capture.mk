# Fault capture ECO in the kit-update ECO's session

# The capture is inserted on the kit-update ECO's replaced database, before its
# route, so that one route serves both. Chained after the kit route instead, on
# the routed database that release 1.1 hands over, the capture route had not
# ended after 2 h 47 min, where the release run leaves about 1 h 35 min for the
# whole capture (run 35). The capture-ECO'd database is therefore held against
# the closed database, and make eco-final still builds release 1.1's kit-update
# ECO'd database without the capture.

CAPTURE := build/capture
CAPTURE_SOURCE := $(CAPTURE)/source
CAPTURE_PATCHES := tb/added_checks.patch $(sort $(wildcard eco/capture/*.patch))
CAPTURE_DESIGN := $(CAPTURE)/design.json

.PHONY: capture-source

capture-source: $(CAPTURE)/source.done

# Patched copy of the RTL, bench, model and test cases
# The copy's design.json names its files from the project's root, where the
# sign-off command and the bench run.
$(CAPTURE)/source.hash: FORCE
	@mkdir -p $(CAPTURE)
	@$(STAMP) $@ "" "" design.json $(CAPTURE_PATCHES) \
	  $(shell git ls-files rtl tb model tests/cases 2>/dev/null || find rtl tb model tests/cases -type f)

$(CAPTURE)/source.done: $(CAPTURE)/source.hash
	rm -rf $(CAPTURE_SOURCE)
	mkdir -p $(CAPTURE_SOURCE)/tests
	cp -r rtl tb model design.json $(CAPTURE_SOURCE)/
	cp -r tests/cases $(CAPTURE_SOURCE)/tests/
	for patch in $(CAPTURE_PATCHES); do \
	  echo "capture: applying $$patch"; \
	  patch -d $(CAPTURE_SOURCE) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	  root = sys.argv[1]; design = json.load(open(root + "/design.json")); \
	  design["files"] = [root + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [root + "/" + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [root + "/" + name for name in design["bench"]["data"]]; \
	  design["model"] = root + "/" + design["model"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(CAPTURE_SOURCE) $(CAPTURE_DESIGN)
	touch $@

# The capture's stages run on the kit update's layer values, extraction rules and
# thread count, pinned so that a rerun repeats exactly.
CAPTURE_CORES := $(KIT_CORES)
CAPTURE_RESULTS := $(FLOW_WORK)/results/asap7/tcu/capture
CAPTURE_FLOW = $(ORFS) NUM_CORES=$(CAPTURE_CORES) FLOW_VARIANT=capture TCU_ROOT=$(CURDIR) \
  KIT_BANNED=$(CURDIR)/$(KIT)/banned_cells.txt \
  LAYER_PARASITICS_FILE=$(CURDIR)/$(KIT)/setRC_kit_update.tcl \
  RCX_RULES=$(CURDIR)/$(KIT)/rcx_kit_update.rules \
  KIT_SETUP_MARGIN=$(KIT_SETUP_MARGIN) KIT_HOLD_MARGIN=$(KIT_HOLD_MARGIN) KIT_FIX_MARGIN=$(KIT_FIX_MARGIN) \
  KIT_PORT_HOLD="$(KIT_PORT_HOLD)"

.PHONY: capture-taps

capture-taps: $(CAPTURE)/taps.done

$(CAPTURE)/taps.hash: $(STAMPS)/eco_replace.done FORCE
	@mkdir -p $(CAPTURE)
	@$(STAMP) $@ $(STAMPS)/eco_replace.hash "" flow/capture/taps.tcl

# Tap nets of the capture's inputs on the kit-replaced database
$(CAPTURE)/taps.done: $(CAPTURE)/taps.hash
	mkdir -p $(CAPTURE_RESULTS)
	$(CAPTURE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/capture/taps.tcl RUN_LOG_NAME_STEM=capture_taps \
	  CAPTURE_TAPS=$(CURDIR)/$(CAPTURE)/taps.txt
	touch $@

# Synthesis of the capture alone, on its tapped nets
# Its registers take the names that the synthesis of the whole patched RTL gives
# them, which the proof of the ECO'd netlist matches.
# The kit update's banned cells are kept out, as in the ECO that it is placed by.
CAPTURE_SYNTH_RESULTS := $(FLOW_WORK)/results/asap7/tcu/capture_synth
CAPTURE_REFERENCE := $(FLOW_WORK)/results/asap7/tcu/capture_reference
CAPTURE_SYNTH_FILES = $(CURDIR)/$(CAPTURE)/tcu_fault_capture_eco.sv \
  $(CURDIR)/$(CAPTURE_SOURCE)/rtl/tcu_fault_capture.sv $(CURDIR)/$(CAPTURE_SOURCE)/rtl/tcu_clock_gate.sv

.PHONY: capture-synth

capture-synth: $(CAPTURE)/synth.done

$(CAPTURE)/synth.hash: $(CAPTURE)/taps.done $(CAPTURE)/reference.done $(STAMPS)/kit.done FORCE
	@$(STAMP) $@ $(CAPTURE)/taps.hash "Synthesis" $(CAPTURE)/reference.hash $(STAMPS)/kit.hash \
	  flow/capture/prepare.py flow/capture/capture.sdc

$(CAPTURE)/synth.done: $(CAPTURE)/synth.hash
	python3 flow/capture/prepare.py --taps $(CAPTURE)/taps.txt --wrapper $(CAPTURE)/tcu_fault_capture_eco.sv
	rm -rf $(CAPTURE_SYNTH_RESULTS)
	$(ORFS) FLOW_VARIANT=capture_synth DESIGN_NAME=tcu_fault_capture_eco \
	  VERILOG_FILES='$(CAPTURE_SYNTH_FILES)' SDC_FILE=$(CURDIR)/flow/capture/capture.sdc \
	  DONT_USE_CELLS='$(DONT_USE) $(shell cat $(KIT)/banned_cells.txt 2>/dev/null)' \
	  do-yosys-canonicalize do-yosys
	python3 flow/capture/prepare.py --taps $(CAPTURE)/taps.txt \
	  --netlist $(CAPTURE_SYNTH_RESULTS)/1_2_yosys.v --cells $(CAPTURE)/cells.tcl \
	  --reference $(CAPTURE_REFERENCE)/1_2_yosys.v
	touch $@

# Insertion, placement, scan, clock and repair on the kit-replaced database
.PHONY: capture-insert

capture-insert: $(CAPTURE)/insert.done

$(CAPTURE)/insert.hash: $(CAPTURE)/synth.done FORCE
	@STAMP_EXTRA="$(CAPTURE_CORES) $(KIT_SETUP_MARGIN) $(KIT_HOLD_MARGIN)" $(STAMP) $@ $(CAPTURE)/synth.hash "Global" \
	  $(CAPTURE)/cells.tcl flow/capture/insert.tcl flow/capture/ruled_halo.tcl flow/eco/kit_common.tcl flow/tcu_flow.sdc constraints/tcu_func.sdc

$(CAPTURE)/insert.done: $(CAPTURE)/insert.hash
	$(CAPTURE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/capture/insert.tcl RUN_LOG_NAME_STEM=capture_insert \
	  CAPTURE_CELLS=$(CURDIR)/$(CAPTURE)/cells.tcl CAPTURE_SPEF=$(ECO_RESULTS)/closed_kit.spef \
	  CAPTURE_CHAINS_IN=$(RESULTS)/scan_chains_tree.txt CAPTURE_CHAINS_OUT=$(CAPTURE_RESULTS)/scan_chains.txt
	touch $@

# Route the nets that the kit update and the capture changed
.PHONY: capture-route capture-fix capture-final

capture-route: $(CAPTURE)/route.done
capture-fix: $(CAPTURE)/fix.done
capture-final: $(CAPTURE)/final.done

$(CAPTURE)/route.hash: $(CAPTURE)/insert.done FORCE
	@STAMP_EXTRA="$(CAPTURE_CORES)" $(STAMP) $@ $(CAPTURE)/insert.hash "" flow/eco/kit_route.tcl flow/eco/stale_contacts.tcl

$(CAPTURE)/route.done: $(CAPTURE)/route.hash
	$(CAPTURE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/kit_route.tcl RUN_LOG_NAME_STEM=capture_route \
	  KIT_ROUTE_IN=5_cap_1_insert.odb KIT_ROUTE_OUT=5_2_route_drt
	cp $(RESULTS)/5_1_grt.sdc $(CAPTURE_RESULTS)/5_1_grt.sdc
	touch $@

# Swap threshold voltage on the paths that miss setup after routing
$(CAPTURE)/fix.hash: $(CAPTURE)/route.done FORCE
	@STAMP_EXTRA="$(CAPTURE_CORES) $(KIT_FIX_MARGIN) $(KIT_PORT_HOLD)" $(STAMP) $@ $(CAPTURE)/route.hash "" \
	  flow/views/extract.tcl flow/eco/kit_fix.tcl flow/eco/kit_common.tcl

$(CAPTURE)/fix.done: $(CAPTURE)/fix.hash
	$(CAPTURE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views/extract.tcl RUN_LOG_NAME_STEM=capture_extract_routed \
	  VIEWS_ODB=$(CAPTURE_RESULTS)/5_2_route_drt.odb VIEWS_SPEF=$(CAPTURE_RESULTS)/5_2_route_drt.spef
	$(CAPTURE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/kit_fix.tcl RUN_LOG_NAME_STEM=capture_fix \
	  KIT_SPEF=$(CAPTURE_RESULTS)/5_2_route_drt.spef
	touch $@

# Fill, final report, netlist and GDS
$(CAPTURE)/final.hash: $(CAPTURE)/fix.done FORCE
	@STAMP_EXTRA="$(FINAL_STEPS)" $(STAMP) $@ $(CAPTURE)/fix.hash "Final" flow/final_pre.tcl

$(CAPTURE)/final.done: $(CAPTURE)/final.hash
	$(CAPTURE_FLOW) $(FINAL_STEPS)
	touch $@

# Synthesis of the whole patched RTL, which the ECO'd netlist is proved against
# It is made as the closed flow's synthesis is, so that registers keep the names
# that the closed netlist gives them.
.PHONY: capture-reference

capture-reference: $(CAPTURE)/reference.done

# Its stamp reads the patched RTL alone, so that a change of the bench or model
# patch leaves the physical stages as they are.
$(CAPTURE)/reference.hash: $(CAPTURE)/source.done FORCE
	@STAMP_EXTRA="$(SYNTH_STEPS) $(DONT_USE) $$(yosys -V)" $(STAMP) $@ "" \
	  "Design Corners Synthesis" constraints/tcu_func.sdc $(CAPTURE_DESIGN) $(sort $(wildcard $(CAPTURE_SOURCE)/rtl/*.sv))

$(CAPTURE)/reference.done: $(CAPTURE)/reference.hash
	$(ORFS) FLOW_VARIANT=capture_reference DESIGN_JSON=$(CURDIR)/$(CAPTURE_DESIGN) $(SYNTH_STEPS)
	touch $@

# Hold margins promised to the chip top by release 1.1
# Each interface keeps at least the hold slack that release 1.1's ECO'd database
# gave at FF in the functional mode, the inside of the block keeps 6 ps in both
# modes, and the port registers' mean clock arrival stays within 5 ps of 1.1's.
CAPTURE_HOLD_FLOORS := --interface "request lanes=21.12" --interface "line-tag port=17.80" \
  --interface "policy link=28.39" --interface "APB=23.12" --interface "scan inputs=25.59" --inside 6 \
  --arrival clk=SS:328.4,TT:239.3,FF:189.3 --arrival pclk=SS:87.8,TT:63.4,FF:49.8

# Sign-off of the capture-ECO'd database, its targets and scan chains, and the own
# checks of both ECOs against the closed database
.PHONY: signoff-capture

signoff-capture: $(CAPTURE)/final.done $(CAPTURE)/reference.done $(CAPTURE)/source.done
	status=0; \
	signoff run signoff/tcu_capture.toml $(SIGNOFF_FLAGS) || status=1; \
	RESULTS=$(CAPTURE_RESULTS) PLACED_ODB=$(RESULTS)/3_5_place_dp.odb TARGETS_WORK=$(CURDIR)/build/targets_capture/work \
	  tests/targets.sh || status=1; \
	tests/scan_shift.sh --work build/scan_shift/capture $(CAPTURE_RESULTS)/6_final.v $(CAPTURE_RESULTS)/scan_chains.txt || status=1; \
	tests/four_state.sh --design $(CAPTURE_DESIGN) --out build/four_state_capture || status=1; \
	tests/eco/check_banned.sh $(KIT)/banned_cells.txt $(CAPTURE_RESULTS)/6_final.odb $(CAPTURE_RESULTS)/6_final.v || status=1; \
	tests/eco/check_frozen_grid.sh $(RESULTS)/6_final.odb $(CAPTURE_RESULTS)/6_final.odb || status=1; \
	cat $(ECO_RESULTS)/5_eco_1_changes.txt $(CAPTURE_RESULTS)/5_cap_1_changes.txt > $(CAPTURE_RESULTS)/changes.txt; \
	tests/eco/check_moved.sh $(RESULTS)/6_final.odb $(CAPTURE_RESULTS)/6_final.odb $(CAPTURE_RESULTS)/changes.txt || status=1; \
	tests/hold_margins.py build/signoff/tcu_capture $(CAPTURE_HOLD_FLOORS) || status=1; \
	RULED_HALO_ODB=$(CAPTURE_RESULTS)/6_final.odb openroad -no_splash -exit -threads 1 tests/capture/ruled_halo.tcl || status=1; \
	exit $$status

# Layout picture of the capture-ECO'd design
.PHONY: picture-capture

picture-capture: $(CAPTURE)/final.done
	QT_QPA_PLATFORM=offscreen PLACED_ODB=$(CAPTURE_RESULTS)/6_final.odb PICTURE_FILE=$(CURDIR)/runs/tcu_capture_final.png \
	  PICTURE_ROUTING=1 openroad -no_splash -exit flow/picture.tcl
