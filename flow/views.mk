# Hand-off views

VIEWS ?= build/views
VIEWS_SOURCE ?= $(RESULTS)/6_final
VIEWS_FILES := tcu.gds tcu.v tcu_func.sdc tcu_shift.sdc tcu.spef tcu.lef tcu_SS.lib tcu_TT.lib tcu_FF.lib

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

.PHONY: views

views: $(addprefix $(VIEWS)/,$(VIEWS_FILES)) $(VIEWS)/tcu.lef.checked
	@echo "views: $(VIEWS_FILES) written to $(VIEWS) from $(VIEWS_SOURCE)"

# Stop on a missing database
$(VIEWS_SOURCE).odb $(VIEWS_SOURCE).gds $(VIEWS_SOURCE).v:
	@echo "views: $@ is missing, so route the block first (make final)" >&2
	@exit 1

# Copy the layout, the netlist and the mode constraints
# The flow writes its final netlist without physical-only cells.
$(VIEWS)/tcu.gds: $(VIEWS_SOURCE).gds
	@mkdir -p $(@D)
	@echo "views: copying $< to $@"
	cp $< $@

$(VIEWS)/tcu.v: $(VIEWS_SOURCE).v
	@mkdir -p $(@D)
	@echo "views: copying $< to $@"
	cp $< $@

$(VIEWS)/tcu_%.sdc: constraints/tcu_%.sdc
	@mkdir -p $(@D)
	@echo "views: copying $< to $@"
	cp $< $@

# Extract the parasitics
$(VIEWS)/tcu.spef: $(VIEWS_SOURCE).odb flow/views/extract.tcl
	@mkdir -p $(@D)
	@echo "views: extracting $@"
	$(call VIEWS_RUN,extract,extract) VIEWS_ODB=$(abspath $<) VIEWS_SPEF=$(CURDIR)/$@

# Write the abstract and read it back into a scratch top
$(VIEWS)/tcu.lef: $(VIEWS_SOURCE).odb flow/views/abstract.tcl | $(VIEWS)/tcu.spef
	@echo "views: writing $@"
	$(call VIEWS_RUN,abstract,abstract) VIEWS_ODB=$(abspath $<) VIEWS_LEF=$(CURDIR)/$@

$(VIEWS)/tcu.lef.checked: $(VIEWS)/tcu.lef flow/views/abstract_check.tcl
	@echo "views: checking $< in a scratch top"
	$(call VIEWS_RUN,abstract_check,abstract_check) VIEWS_LEF=$(CURDIR)/$< VIEWS_CHECK_DIR=$(CURDIR)/$(VIEWS)/work/scratch_top
	touch $@

# Write one timing model for each corner, in a session of its own
# The order-only prerequisites keep the sessions one after another, even under
# make -j, so that the views never take more than NUM_CORES threads.
$(VIEWS)/tcu_SS.lib: | $(VIEWS)/tcu.lef.checked
$(VIEWS)/tcu_TT.lib: | $(VIEWS)/tcu_SS.lib
$(VIEWS)/tcu_FF.lib: | $(VIEWS)/tcu_TT.lib
$(VIEWS)/tcu_%.lib: $(VIEWS)/tcu.v $(VIEWS)/tcu.spef constraints/tcu_func.sdc flow/views/timing_model.tcl
	@echo "views: writing $@ at the $(VIEWS_CORNER_$*) libraries"
	$(call VIEWS_RUN,timing_model,timing_model_$*) CORNER=$(VIEWS_CORNER_$*) VIEWS_CORNER=$* \
	  VIEWS_NETLIST=$(CURDIR)/$(VIEWS)/tcu.v VIEWS_SPEF=$(CURDIR)/$(VIEWS)/tcu.spef \
	  VIEWS_SDC=$(CURDIR)/constraints/tcu_func.sdc VIEWS_LIB=$(CURDIR)/$@

# Views of the ECO'd database, extracted with the kit update's rules
.PHONY: views-eco
views-eco: $(STAMPS)/eco_final.done
	$(MAKE) --no-print-directory views VIEWS=build/views_eco VIEWS_SOURCE=$(ECO_RESULTS)/6_final \
	  RCX_RULES=$(CURDIR)/$(KIT)/rcx_kit_update.rules
