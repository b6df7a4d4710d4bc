VIEWS_DIR ?= build/views
VIEWS_ODB ?= $(RESULTS_DIR)/9_route.odb
VIEWS_GDS ?= $(RESULTS_DIR)/$(DESIGN).gds
VIEWS_CORNERS := SS TT FF
VIEWS_LOG_DIR := $(VIEWS_DIR)/logs
VIEWS_INPUTS := flow/views.tcl $(FLOW_COMMON) $(VIEWS_ODB) $(SDC_FILES)

# one session a view, named like its log
define views_step
	@mkdir -p $(VIEWS_LOG_DIR)
	@echo "views: $(1)"
	@FLOW_STAGE=views VIEWS_STEP=$(1) VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) $(2) $(PNR) flow/run.tcl < /dev/null \
	  > $(VIEWS_LOG_DIR)/$(1).log 2>&1 || { tail -n 25 $(VIEWS_LOG_DIR)/$(1).log; echo "views: $(1) failed, see $(VIEWS_LOG_DIR)/$(1).log"; exit 1; }
endef

$(VIEWS_DIR)/dpd.v $(VIEWS_DIR)/dpd.lef &: $(VIEWS_INPUTS)
	$(call views_step,netlist)

$(VIEWS_DIR)/dpd_func.sdc: $(VIEWS_INPUTS)
	$(call views_step,func,VIEWS_SDC=constraints/dpd_func.sdc)

$(VIEWS_DIR)/dpd_shift.sdc: $(VIEWS_INPUTS)
	$(call views_step,shift,VIEWS_SDC=constraints/dpd_shift.sdc)

$(VIEWS_DIR)/dpd_%.lib $(VIEWS_DIR)/dpd_%.spef: $(VIEWS_INPUTS)
	$(call views_step,$*,VIEWS_SDC=constraints/dpd_func.sdc)

$(VIEWS_DIR)/dpd.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

VIEWS := $(VIEWS_DIR)/dpd.gds $(VIEWS_DIR)/dpd.v $(VIEWS_DIR)/dpd.lef $(VIEWS_DIR)/dpd_func.sdc $(VIEWS_DIR)/dpd_shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/dpd_$(corner).lib $(VIEWS_DIR)/dpd_$(corner).spef)

.PHONY: views views-clean
views: $(VIEWS)

views-clean:
	rm -rf $(VIEWS_DIR)
