# Hand-off views of both databases
# make views writes the closed database's views to build/views, the kit-update
# ECO'd one's to build/views_eco and the capture-ECO'd one's to
# build/views_capture, each from its own flow's final result.

VIEWS ?= build/views
VIEWS_SOURCE ?= $(RESULTS)/6_final
VIEWS_FILES := tcu.gds tcu.v tcu_func.sdc tcu_shift.sdc tcu.spef tcu.lef tcu_SS.lib tcu_TT.lib tcu_FF.lib
VIEWS_SCRIPTS := flow/views/extract.tcl flow/views/abstract.tcl flow/views/abstract_check.tcl flow/views/timing_model.tcl

# Platform corner of each view
VIEWS_CORNER_SS := WC
VIEWS_CORNER_TT := TC
VIEWS_CORNER_FF := BC

# Each step is one openroad session, run by ORFS with its own work folder so that the
# flow's folders are only read.
VIEWS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(VIEWS)/work \
  DESIGN_JSON=$(abspath $(DESIGN_JSON)) NUM_CORES=$(NUM_CORES) \
  run RUN_SCRIPT=$(CURDIR)/flow/views/$(1).tcl RUN_LOG_NAME_STEM=$(2)

.PHONY: views views-closed views-eco views-capture view-files

views: views-closed views-eco

views-closed: $(STAMPS)/final.done
	$(MAKE) --no-print-directory view-files VIEWS=build/views VIEWS_SOURCE=$(RESULTS)/6_final

# The ECO'd database's views are extracted with the kit update's rules.
views-eco: $(STAMPS)/eco_final.done
	$(MAKE) --no-print-directory view-files VIEWS=build/views_eco VIEWS_SOURCE=$(ECO_RESULTS)/6_final \
	  RCX_RULES=$(CURDIR)/$(KIT)/rcx_kit_update.rules

# The capture-ECO'd database is placed under the kit update too.
views-capture: $(CAPTURE)/final.done
	$(MAKE) --no-print-directory view-files VIEWS=build/views_capture VIEWS_SOURCE=$(CAPTURE_RESULTS)/6_final \
	  RCX_RULES=$(CURDIR)/$(KIT)/rcx_kit_update.rules

view-files: $(addprefix $(VIEWS)/,$(VIEWS_FILES)) $(VIEWS)/tcu.lef.checked
	@echo "views: $(VIEWS_FILES) written to $(VIEWS) from $(VIEWS_SOURCE)"

# Every view is written again when the content of the database, the constraints,
# the view scripts or the extraction rules changes.
$(VIEWS)/inputs.hash: $(VIEWS_SOURCE).odb $(VIEWS_SOURCE).gds $(VIEWS_SOURCE).v FORCE
	@STAMP_EXTRA="$(RCX_RULES)" $(STAMP) $@ "" "" $(VIEWS_SOURCE).odb $(VIEWS_SOURCE).gds $(VIEWS_SOURCE).v \
	  constraints/tcu_func.sdc constraints/tcu_shift.sdc $(VIEWS_SCRIPTS) $(RCX_RULES)

$(VIEWS)/inputs.done: $(VIEWS)/inputs.hash
	touch $@

# Stop on a missing database
$(VIEWS_SOURCE).odb $(VIEWS_SOURCE).gds $(VIEWS_SOURCE).v:
	@echo "views: $@ is missing, so route the block first (make final)" >&2
	@exit 1

# Copy the layout, the netlist and the mode constraints
# The flow writes its final netlist without physical-only cells.
$(VIEWS)/tcu.gds: $(VIEWS)/inputs.done
	@echo "views: copying $(VIEWS_SOURCE).gds to $@"
	cp $(VIEWS_SOURCE).gds $@

$(VIEWS)/tcu.v: $(VIEWS)/inputs.done
	@echo "views: copying $(VIEWS_SOURCE).v to $@"
	cp $(VIEWS_SOURCE).v $@

$(VIEWS)/tcu_%.sdc: $(VIEWS)/inputs.done
	@echo "views: copying constraints/tcu_$*.sdc to $@"
	cp constraints/tcu_$*.sdc $@

# Extract the parasitics
$(VIEWS)/tcu.spef: $(VIEWS)/inputs.done
	@echo "views: extracting $@"
	$(call VIEWS_RUN,extract,extract) VIEWS_ODB=$(abspath $(VIEWS_SOURCE).odb) VIEWS_SPEF=$(CURDIR)/$@

# Write the abstract and read it back into a scratch top
$(VIEWS)/tcu.lef: $(VIEWS)/inputs.done | $(VIEWS)/tcu.spef
	@echo "views: writing $@"
	$(call VIEWS_RUN,abstract,abstract) VIEWS_ODB=$(abspath $(VIEWS_SOURCE).odb) VIEWS_LEF=$(CURDIR)/$@

$(VIEWS)/tcu.lef.checked: $(VIEWS)/tcu.lef
	@echo "views: checking $< in a scratch top"
	$(call VIEWS_RUN,abstract_check,abstract_check) VIEWS_LEF=$(CURDIR)/$< VIEWS_CHECK_DIR=$(CURDIR)/$(VIEWS)/work/scratch_top
	touch $@

# Write one timing model for each corner, in a session of its own
# The order-only prerequisites keep the sessions one after another, even under
# make -j, so that the views never take more than NUM_CORES threads.
$(VIEWS)/tcu_SS.lib: | $(VIEWS)/tcu.lef.checked
$(VIEWS)/tcu_TT.lib: | $(VIEWS)/tcu_SS.lib
$(VIEWS)/tcu_FF.lib: | $(VIEWS)/tcu_TT.lib
$(VIEWS)/tcu_%.lib: $(VIEWS)/tcu.v $(VIEWS)/tcu.spef
	@echo "views: writing $@ at the $(VIEWS_CORNER_$*) libraries"
	$(call VIEWS_RUN,timing_model,timing_model_$*) CORNER=$(VIEWS_CORNER_$*) VIEWS_CORNER=$* \
	  VIEWS_NETLIST=$(CURDIR)/$(VIEWS)/tcu.v VIEWS_SPEF=$(CURDIR)/$(VIEWS)/tcu.spef \
	  VIEWS_SDC=$(CURDIR)/constraints/tcu_func.sdc VIEWS_LIB=$(CURDIR)/$@
