# Tag check unit build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
# The stages from the clock tree on run at a thread count of their own, pinned so
# that a rerun repeats exactly.
BACK_CORES ?= 12
DESIGN_JSON ?= design.json

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

FLOW_WORK := $(CURDIR)/build/flow
RESULTS := $(FLOW_WORK)/results/asap7/tcu/base
STAMPS := build/stamps
PLACED := build/flow/results/asap7/tcu/base/3_5_place_dp.odb

# The platform overwrites DONT_USE_CELLS from the design's settings, so the list is given here.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  DESIGN_JSON=$(abspath $(DESIGN_JSON)) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE)'

RTL_FILES = $(DESIGN_JSON) $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
STAMP = flow/stamp.sh
BACK = $(ORFS) NUM_CORES=$(BACK_CORES)
RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1) PLACED_ODB=$(CURDIR)/$(PLACED)

.PHONY: synth outline floorplan place scan cts grt route eco ports final bench-source targets hold-report scan-shift pin-order signoff signoff-closed signoff-eco ci ci-flow model checks early timing picture picture-final clean-flow FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/pdn.done
place: $(STAMPS)/checked.done
scan: $(STAMPS)/scan.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
ports: $(STAMPS)/ports.done
final: $(STAMPS)/final.done

# ORFS steps of each stage
SYNTH_STEPS := do-yosys-canonicalize do-yosys do-1_synth
FLOORPLAN_STEPS := do-2_1_floorplan
MACRO_STEPS := do-2_2_floorplan_macro do-2_3_floorplan_tapcell
PDN_STEPS := do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
PLACE_STEPS := do-3_3_place_gp do-3_5_place_dp
CTS_STEPS := do-4_1_cts do-4_cts
GRT_STEPS := do-5_1_grt
ROUTE_STEPS := do-5_2_route
FINAL_STEPS := do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Stage hashes
# Each hash covers the stage above, its own part of flow/config.mk and its own scripts,
# so that an edit reruns the flow from the first stage that reads it.
$(STAMPS)/synth.hash: FORCE
	@STAMP_EXTRA="$(SYNTH_STEPS) $(DONT_USE) $$(yosys -V) $$(openroad -version)" \
	  $(STAMP) $@ "" "Design Corners Synthesis Routing" $(RTL_FILES) constraints/tcu_func.sdc

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.done FORCE
	@STAMP_EXTRA="$(FLOORPLAN_STEPS)" $(STAMP) $@ $(STAMPS)/synth.hash "Floorplan" flow/scan_swap.tcl flow/pins.tcl

$(STAMPS)/macros.hash: $(STAMPS)/floorplan.done FORCE
	@STAMP_EXTRA="$(MACRO_STEPS)" $(STAMP) $@ $(STAMPS)/floorplan.hash "Macros" flow/outline.tcl flow/macros.tcl

$(STAMPS)/pdn.hash: $(STAMPS)/macros.done FORCE
	@STAMP_EXTRA="$(PDN_STEPS)" $(STAMP) $@ $(STAMPS)/macros.hash "Power" flow/pdn.tcl

$(STAMPS)/place.hash: $(STAMPS)/pdn.done FORCE
	@STAMP_EXTRA="$(PLACE_STEPS)" $(STAMP) $@ $(STAMPS)/pdn.hash "Placement" flow/supply_connect.tcl

$(STAMPS)/checked.hash: $(STAMPS)/place.done FORCE
	@$(STAMP) $@ $(STAMPS)/place.hash "" flow/flow_checks.tcl constraints/tcu_func.sdc constraints/tcu_shift.sdc

$(STAMPS)/scan.hash: $(STAMPS)/place.done FORCE
	@$(STAMP) $@ $(STAMPS)/place.hash "Scan" flow/scan_stitch.tcl flow/tcu_flow.sdc constraints/tcu_func.sdc

$(STAMPS)/cts.hash: $(STAMPS)/scan.done FORCE
	@STAMP_EXTRA="$(CTS_STEPS) $(BACK_CORES)" $(STAMP) $@ $(STAMPS)/scan.hash "Clock" flow/cts_pre.tcl flow/cts_post.tcl flow/scan_restitch.tcl flow/input_buffers.tcl

$(STAMPS)/grt.hash: $(STAMPS)/cts.done FORCE
	@STAMP_EXTRA="$(GRT_STEPS) $(BACK_CORES)" $(STAMP) $@ $(STAMPS)/cts.hash "Global" flow/clock_ndr.tcl

$(STAMPS)/route.hash: $(STAMPS)/grt.done FORCE
	@STAMP_EXTRA="$(ROUTE_STEPS) $(BACK_CORES)" $(STAMP) $@ $(STAMPS)/grt.hash "Detailed"

$(STAMPS)/eco.hash: $(STAMPS)/route.done FORCE
	@STAMP_EXTRA="$(BACK_CORES)" $(STAMP) $@ $(STAMPS)/route.hash "" flow/views/extract.tcl flow/eco_setup.tcl flow/tcu_flow.sdc constraints/tcu_func.sdc

$(STAMPS)/ports.hash: $(STAMPS)/eco.done FORCE
	@STAMP_EXTRA="$(BACK_CORES)" $(STAMP) $@ $(STAMPS)/eco.hash "" flow/port_buffers.tcl flow/input_buffers.tcl flow/reroute.tcl flow/eco/stale_contacts.tcl

$(STAMPS)/final.hash: $(STAMPS)/ports.done FORCE
	@STAMP_EXTRA="$(FINAL_STEPS)" $(STAMP) $@ $(STAMPS)/ports.hash "Final" flow/final_pre.tcl

# Stages
$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) $(SYNTH_STEPS)
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	$(ORFS) $(FLOORPLAN_STEPS)
	touch $@

$(STAMPS)/macros.done: $(STAMPS)/macros.hash
	$(ORFS) $(MACRO_STEPS)
	touch $@

$(STAMPS)/pdn.done: $(STAMPS)/pdn.hash
	$(ORFS) $(PDN_STEPS)
	touch $@

# Placement runs on to legal positions, since global placement leaves cells a few
# microns inside the notch and the checks hold the notch to be empty. Every pin is
# placed at the floorplan and timing-driven placement leaves the resizer nothing to
# repair, so the ORFS steps around global placement pass the database on unchanged.
$(STAMPS)/place.done: $(STAMPS)/place.hash
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp
	touch $@

# Scan stitching writes the flow's placed result, which the clock tree stage reads.
$(STAMPS)/scan.done: $(STAMPS)/scan.hash
	$(call RUN,scan_stitch)
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	$(BACK) $(CTS_STEPS)
	touch $@

$(STAMPS)/grt.done: $(STAMPS)/grt.hash
	$(BACK) $(GRT_STEPS)
	touch $@

# The router's result is kept apart, so that the ECO always starts from it.
$(STAMPS)/route.done: $(STAMPS)/route.hash
	$(BACK) $(ROUTE_STEPS)
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb
	touch $@

# The setup ECO swaps cells on the routed design in place. Its parasitics are
# extracted in a session of their own.
$(STAMPS)/eco.done: $(STAMPS)/eco.hash
	$(BACK) run RUN_SCRIPT=$(CURDIR)/flow/views/extract.tcl RUN_LOG_NAME_STEM=eco_extract \
	  VIEWS_ODB=$(RESULTS)/5_2_route_drt.odb VIEWS_SPEF=$(RESULTS)/5_2_route_eco.spef
	$(BACK) run RUN_SCRIPT=$(CURDIR)/flow/eco_setup.tcl RUN_LOG_NAME_STEM=eco_setup
	touch $@

# A buffer at each input port that meets logic directly, with its nets routed
# again, written under the router's name, which the fill step reads
$(STAMPS)/ports.done: $(STAMPS)/ports.hash
	$(BACK) run RUN_SCRIPT=$(CURDIR)/flow/port_buffers.tcl RUN_LOG_NAME_STEM=port_buffers
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.hash
	$(BACK) $(FINAL_STEPS)
	touch $@

# The placed design must have no unconstrained endpoint, no constraint that matches
# nothing, no illegal macro and no open supply pin, in either mode.
$(STAMPS)/checked.done: $(STAMPS)/checked.hash
	$(call RUN,flow_checks) CHECK_SDC=$(CURDIR)/constraints/tcu_func.sdc
	$(call RUN,flow_checks) CHECK_SDC=$(CURDIR)/constraints/tcu_shift.sdc
	touch $@

# Outline sizing from the synthesized netlist
outline: synth
	$(call RUN,size_outline)

# Floorplan and scan targets on the placed design
checks: place
	$(call RUN,check_floorplan)

# Constraints and taps by the sign-off command
early: place bench-source
	signoff run signoff/tcu.toml --early $(PLACED)

# Placed timing at the slow corner
timing: place
	$(call RUN,placed_timing)

# Layout picture of the placed design
picture: place
	QT_QPA_PLATFORM=offscreen PLACED_ODB=$(CURDIR)/$(PLACED) PICTURE_FILE=$(CURDIR)/runs/tcu_placed.png \
	  openroad -no_splash -exit flow/picture.tcl

# Layout picture of the routed design
picture-final: final
	QT_QPA_PLATFORM=offscreen PLACED_ODB=$(RESULTS)/6_final.odb PICTURE_FILE=$(CURDIR)/runs/tcu_final.png \
	  PICTURE_ROUTING=1 openroad -no_splash -exit flow/picture.tcl

# Flow of every landing: through placement, the floorplan check and the early sign-off
ci-flow: place
	$(MAKE) --no-print-directory checks early

# Targets that the sign-off command does not measure
targets: final
	tests/targets.sh

# Pin order of the routed block, kept in doc/
pin-order: final
	$(call RUN,pin_order) PIN_ORDER_ODB=$(RESULTS)/6_final.odb PIN_ORDER_FILE=$(CURDIR)/doc/pin_order.txt

# Hold buffers of the signed-off database, with the last sign-off run's parasitics
SIGNOFF_PARASITICS ?= build/signoff/tcu/parasitics
hold-report:
	for corner in FF SS; do \
	  HOLD_ODB=$(RESULTS)/6_final.odb HOLD_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef HOLD_CORNER=$$corner \
	    openroad -no_splash -threads $(NUM_CORES) -exit flow/report_hold_buffers.tcl || exit 1; \
	done

# Scan shift simulation of the final netlist
scan-shift: final
	tests/scan_shift.sh

# Full sign-off from the committed files
# Both databases are built, and each is signed off against the same limits: the
# closed one as soon as its flow has ended, beside the ECO that takes the kit
# update on it, and the ECO'd one after the ECO. The closed sign-off runs on
# SIGNOFF_SIDE_JOBS jobs there, so that it and the ECO's 14 threads share the
# cores without changing the ECO's thread count. A sign-off runs even when the
# other fails, so that one build gives every miss; the ECO'd database is judged
# only if its flow ended. Outside a release the command's records go to
# runs/signoff.csv. A run that is cut resumes from the stamps.
# A release run (make signoff RELEASE=1) adds the command's release bars and
# compares its figures with runs/signoff.csv instead of writing them, since the
# command writes the record only in a run of its own.
SIGNOFF_JOBS ?= 12
SIGNOFF_SIDE_JOBS ?= 4
SIGNOFF_FLAGS = -j $(SIGNOFF_JOBS) $(if $(RELEASE),--release,--record)
signoff:
	@mkdir -p build
	$(MAKE) --no-print-directory final || { echo "signoff: the closed flow failed"; exit 1; }
	status=0; eco=1; \
	$(MAKE) --no-print-directory signoff-closed SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) > build/signoff_closed.log 2>&1 & closed=$$!; \
	$(MAKE) --no-print-directory eco-final || { status=1; eco=0; echo "signoff: the ECO flow failed"; }; \
	wait $$closed || status=1; \
	echo "signoff: log of the closed sign-off, which ran beside the ECO"; \
	cat build/signoff_closed.log; \
	if [ $$eco -eq 1 ]; then $(MAKE) --no-print-directory signoff-eco || status=1; \
	else echo "signoff: the ECO'd database is not judged"; fi; \
	exit $$status

signoff-closed: final bench-source
	status=0; \
	signoff run signoff/tcu.toml $(SIGNOFF_FLAGS) || status=1; \
	tests/targets.sh || status=1; \
	tests/scan_shift.sh || status=1; \
	tests/four_state.sh || status=1; \
	tests/hold_margins.py build/signoff/tcu || status=1; \
	exit $$status

# Checks of every landing
# The sign-off command's checks and the four-state runs go beside the flow, each on
# its own pinned thread count, and print their log when both have ended. They
# cover the RTL with the bench's added checks and the patched copy of release
# 1.2's capture. The patched copies and the kit update's extraction rules, which
# the capture's corners name, are made first, so that the flow's early sign-off
# finds them too.
ci:
	@mkdir -p build
	$(MAKE) --no-print-directory bench-source capture-source kit
	status=0; \
	( checks=0; \
	  signoff run signoff/tcu.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci || checks=1; \
	  tests/four_state.sh || checks=1; \
	  signoff run signoff/tcu_capture.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/ci_capture || checks=1; \
	  tests/four_state.sh --design $(CAPTURE_DESIGN) --out build/four_state_capture || checks=1; \
	  exit $$checks ) > build/ci_checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	wait $$checks || status=1; \
	cat build/ci_checks.log; \
	if [ $$status -ne 0 ]; then echo "ci: failed"; exit 1; fi; \
	echo "ci: sign-off checks, four-state runs and flow checks passed"

# Bench with the checks added since release 1.1
# tb/tcu_tb.sv stays as released, so the added checks are a patch applied to a copy,
# and the copy's design.json names it as the bench.
BENCH := build/bench
BENCH_PATCH := tb/added_checks.patch

bench-source: $(BENCH)/source.done

$(BENCH)/source.hash: FORCE
	@mkdir -p $(BENCH)
	@$(STAMP) $@ "" "" design.json tb/tcu_tb.sv $(BENCH_PATCH)

$(BENCH)/source.done: $(BENCH)/source.hash
	rm -rf $(BENCH)/tb
	mkdir -p $(BENCH)/tb
	cp tb/tcu_tb.sv $(BENCH)/tb/
	echo "bench: applying $(BENCH_PATCH)"
	patch -d $(BENCH) -p1 --forward --no-backup-if-mismatch < $(BENCH_PATCH)
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(BENCH)
	touch $@

# Protocol models and the reference model's self-test, outside CI
model:
	$(MAKE) -C model model
	python3 model/tcu_model.py --selftest

clean-flow:
	rm -rf $(FLOW_WORK) $(STAMPS)

FORCE:

# Hand-off views
include flow/eco.mk
include flow/capture.mk
include flow/views.mk
