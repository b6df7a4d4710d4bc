VIEWS_DIR ?= build/views
VIEWS_ODB ?= $(RESULTS_DIR)/9_route.odb
VIEWS_GDS ?= $(RESULTS_DIR)/$(DESIGN).gds
VIEWS_CORNERS := SS TT FF
VIEWS_FUNC_SDC ?= constraints/dpd_func.sdc
VIEWS_LOG_DIR := $(VIEWS_DIR)/logs

# each view is redone when the content of its inputs changes, as the layout
# stages are: $(1) the step, $(2) its constraints
define views_stamp
	$(call refresh_stamp,flow/views.tcl $(FLOW_COMMON) $(VIEWS_ODB) $(call FLOW_SDC_INPUTS,$(2)) $(FLOW_KIT),"views $(1)" "$(PNR_VERSION)")
endef

# one session a view, named like its log
define views_step
	@mkdir -p $(VIEWS_LOG_DIR)
	@echo "views: $(1)"
	@FLOW_STAGE=views VIEWS_STEP=$(1) VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) $(2) $(PNR) flow/run.tcl < /dev/null \
	  > $(VIEWS_LOG_DIR)/$(1).log 2>&1 || { tail -n 25 $(VIEWS_LOG_DIR)/$(1).log; echo "views: $(1) failed, see $(VIEWS_LOG_DIR)/$(1).log"; exit 1; }
endef

$(VIEWS_DIR)/netlist.sha256: $(VIEWS_ODB) $(FLOW_KIT) FORCE
	$(call views_stamp,netlist,$(VIEWS_FUNC_SDC))

$(VIEWS_DIR)/dpd.v $(VIEWS_DIR)/dpd.lef &: $(VIEWS_DIR)/netlist.sha256
	$(call views_step,netlist)

$(VIEWS_DIR)/func.sha256: $(VIEWS_ODB) $(FLOW_KIT) FORCE
	$(call views_stamp,func,$(VIEWS_FUNC_SDC))

$(VIEWS_DIR)/dpd_func.sdc: $(VIEWS_DIR)/func.sha256
	$(call views_step,func,VIEWS_SDC=$(VIEWS_FUNC_SDC))

$(VIEWS_DIR)/shift.sha256: $(VIEWS_ODB) $(FLOW_KIT) FORCE
	$(call views_stamp,shift,constraints/dpd_shift.sdc)

$(VIEWS_DIR)/dpd_shift.sdc: $(VIEWS_DIR)/shift.sha256
	$(call views_step,shift,VIEWS_SDC=constraints/dpd_shift.sdc)

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/corner_$(corner).sha256): $(VIEWS_DIR)/corner_%.sha256: $(VIEWS_ODB) $(FLOW_KIT) FORCE
	$(call views_stamp,$*,$(SDC_FILES))

$(VIEWS_DIR)/dpd_%.lib $(VIEWS_DIR)/dpd_%.spef: $(VIEWS_DIR)/corner_%.sha256
	$(call views_step,$*,VIEWS_SDC=$(VIEWS_FUNC_SDC))

$(VIEWS_DIR)/dpd.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

VIEWS := $(VIEWS_DIR)/dpd.gds $(VIEWS_DIR)/dpd.v $(VIEWS_DIR)/dpd.lef $(VIEWS_DIR)/dpd_func.sdc $(VIEWS_DIR)/dpd_shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dpd_$(corner).lib $(VIEWS_DIR)/dpd_$(corner).spef)

.PHONY: views views-clean
views: $(VIEWS)

views-clean:
	rm -rf $(VIEWS_DIR)
