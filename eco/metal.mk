# The metal level dpd_metal is built from another copy of the tree, with the
# patches of eco/ applied first and those of eco/metal/ on top, so that the
# copy of dpd_eco in build/eco stays as it is.
METAL_DIR ?= build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_DESIGN_JSON := $(METAL_DIR)/design.json

$(METAL_DIR)/tree.sha256: FORCE
	$(call refresh_stamp,$(ECO_COPIED) $(ECO_PATCHES) $(METAL_PATCHES) eco/design_json.py,"metal tree")

$(METAL_DESIGN_JSON): $(METAL_DIR)/tree.sha256
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	@cp --parents $(ECO_COPIED) $(METAL_SRC)
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  echo "metal: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; \
	done
	@$(PYTHON) eco/design_json.py --in $(METAL_SRC)/design.json --prefix $(METAL_SRC) --out $@

# synthesis of the patched copy, in a make of its own as for dpd_eco
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_NETLIST := $(METAL_SYNTH_DIR)/$(DESIGN).v

ifneq ($(SYNTH_DIR),$(METAL_SYNTH_DIR))
$(METAL_NETLIST): $(METAL_DESIGN_JSON) FORCE
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(METAL_DESIGN_JSON) SYNTH_DIR=$(METAL_SYNTH_DIR)
endif

# every testbench run of the patched copy in the simulator
.PHONY: metal-tree metal-synth metal-bench
metal-tree: $(METAL_DESIGN_JSON)

metal-synth: $(METAL_NETLIST)

metal-bench: $(METAL_DESIGN_JSON)
	@$(MAKE) --no-print-directory bench DESIGN_JSON=$(METAL_DESIGN_JSON) TB_DIR=$(METAL_DIR)/tb

# the change on spares, made on the routed database of dpd_eco
METAL_START := $(ECO_RESULTS)/10_eco.odb
METAL_RESULTS := $(METAL_DIR)/flow
METAL_REPORTS := $(METAL_RESULTS)/reports
METAL_LOGS := $(METAL_RESULTS)/logs
METAL_LAYOUT := $(METAL_RESULTS)/11_metal.odb $(METAL_RESULTS)/11_metal.def $(METAL_RESULTS)/11_metal.v
METAL_GDS := $(METAL_RESULTS)/$(DESIGN).gds
METAL_REPORT_FILES := $(foreach mode,$(FLOW_MODES),$(METAL_REPORTS)/timing_metal_$(mode).txt)
METAL_FOLDERS = RESULTS_DIR=$(METAL_RESULTS) REPORTS_DIR=$(METAL_REPORTS)
METAL_STAGE = METAL_START=$(METAL_START) METAL_NETLIST=$(METAL_NETLIST) \
  METAL_CONE_SYNTH="$(CONE_SYNTH) liberty {$(SLOW_LIBERTY)}" FLOW_STAGE=metal $(PNR) flow/run.tcl < /dev/null

$(METAL_RESULTS)/inputs.sha256: $(METAL_NETLIST) $(METAL_START) $(FLOW_KIT) FORCE
	$(call refresh_stamp,flow/metal.tcl flow/eco_lib.tcl tools/cone_synth.tcl $(FLOW_COMMON) $(METAL_NETLIST) $(METAL_START) $(call FLOW_SDC_INPUTS,$(SDC_FILE)) $(SLOW_LIBERTY) $(FLOW_KIT),"metal" "$(SYNTH_VERSION)" "$(PNR_VERSION)")

$(METAL_LAYOUT) &: $(METAL_RESULTS)/inputs.sha256
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	@echo "flow: metal"
	@$(METAL_FOLDERS) $(METAL_STAGE) > $(METAL_LOGS)/11_metal.log 2>&1 \
	  || { tail -n 25 $(METAL_LOGS)/11_metal.log; echo "flow: metal failed, see $(METAL_LOGS)/11_metal.log"; exit 1; }
	@grep "spares used" $(METAL_LOGS)/11_metal.log

$(foreach mode,$(FLOW_MODES),$(METAL_REPORTS)/timing_metal_$(mode).sha256): $(METAL_REPORTS)/timing_metal_%.sha256: $(METAL_RESULTS)/11_metal.odb $(FLOW_KIT) FORCE
	$(call refresh_stamp,flow/report.tcl $(FLOW_COMMON) $(call FLOW_SDC_INPUTS,$(SDC_FILE_$*)) $(FLOW_KIT) $(METAL_RESULTS)/11_metal.odb,"report metal $*" "$(PNR_VERSION)")

$(METAL_REPORTS)/timing_metal_%.txt: $(METAL_REPORTS)/timing_metal_%.sha256
	@echo "flow: timing after metal in $*"
	@$(METAL_FOLDERS) FLOW_STAGE=report FLOW_REPORT=metal FLOW_MODE=$* SDC_FILE=$(SDC_FILE_$*) \
	  FLOW_REPORT_PINS=$(METAL_REPORTS)/metal_endpoints.txt $(PNR) flow/run.tcl < /dev/null \
	  > $(METAL_LOGS)/report_metal_$*.log 2>&1 || { tail -n 25 $(METAL_LOGS)/report_metal_$*.log; exit 1; }
	@sed -n 3,6p $@

$(METAL_RESULTS)/gds.sha256: $(METAL_RESULTS)/11_metal.def $(FLOW_KIT) FORCE
	$(call gds_stamp,$(METAL_RESULTS)/11_metal.def)

$(METAL_GDS): $(METAL_RESULTS)/gds.sha256
	@echo "flow: metal gds"
	@$(GDS_PYTHON) flow/gds.py --def $(METAL_RESULTS)/11_metal.def --platform $(PLATFORM_DIR) --settings flow/settings.tcl \
	  --top $(DESIGN) --out $@ > $(METAL_LOGS)/12_gds.log 2>&1 \
	  || { tail -n 5 $(METAL_LOGS)/12_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(METAL_LOGS)/12_gds.log

# highlighting needs the viewer's window, as for the ECO picture
$(METAL_RESULTS)/images.sha256: $(METAL_RESULTS)/11_metal.def $(FLOW_KIT) FORCE
	$(call refresh_stamp,flow/eco_image.tcl flow/settings.tcl flow/picture.py $(METAL_RESULTS)/11_metal.def $(FLOW_KIT),"metal picture" "$(OPENROAD_VERSION)")

$(IMAGE_DIR)/metal_region.png: $(METAL_RESULTS)/images.sha256
	@mkdir -p $(IMAGE_DIR)
	@echo "flow: metal picture"
	@rm -f $(METAL_RESULTS)/images/metal_region.png
	@$(METAL_FOLDERS) IMAGE_STAGE=metal QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init flow/eco_image.tcl < /dev/null \
	  > $(METAL_LOGS)/13_metal_image.log 2>&1 || { tail -n 25 $(METAL_LOGS)/13_metal_image.log; exit 1; }
	@test -f $(METAL_RESULTS)/images/metal_region.png || { tail -n 5 $(METAL_LOGS)/13_metal_image.log; exit 1; }
	$(PYTHON) flow/picture.py $(METAL_RESULTS)/images/metal_region.png $@

.PHONY: metal-flow metal-equiv metal-views metal-stops-bad
metal-flow: $(METAL_LAYOUT) $(METAL_REPORT_FILES) $(METAL_GDS) $(IMAGE_DIR)/metal_region.png

# the routed netlist of the change against the patched rtl
METAL_EQUIV_DIR := $(METAL_DIR)/equiv

metal-equiv: $(METAL_LAYOUT)
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(METAL_RESULTS)/11_metal.v EQUIV_DIR=$(METAL_EQUIV_DIR) \
	  DESIGN_JSON=$(METAL_DESIGN_JSON) SYNTH_DIR=$(METAL_SYNTH_DIR)

# hand-off views of the changed block, written as those of dpd
METAL_VIEWS_DIR := $(METAL_DIR)/views

metal-views: $(METAL_LAYOUT) $(METAL_GDS)
	@$(MAKE) --no-print-directory views VIEWS_ODB=$(METAL_RESULTS)/11_metal.odb VIEWS_GDS=$(METAL_GDS) VIEWS_DIR=$(METAL_VIEWS_DIR)

# The stage must stop on each case of tests/cases/metal_stops, which a hook
# of the named step plants beside the flow's own hooks.
METAL_BAD_DIR := $(METAL_DIR)/bad

metal-stops-bad: $(METAL_NETLIST) $(METAL_START)
	@while read -r case hook message; do \
	  rm -rf $(METAL_BAD_DIR)/$$case; \
	  mkdir -p $(METAL_BAD_DIR)/$$case/hooks; \
	  cp $(FLOW_HOOK_DIR)/*.tcl $(METAL_BAD_DIR)/$$case/hooks/; \
	  cat tests/cases/metal_stops/$$case.tcl >> $(METAL_BAD_DIR)/$$case/hooks/$$hook.tcl; \
	  RESULTS_DIR=$(METAL_BAD_DIR)/$$case REPORTS_DIR=$(METAL_BAD_DIR)/$$case/reports FLOW_HOOK_DIR=$(METAL_BAD_DIR)/$$case/hooks \
	    $(METAL_STAGE) > $(METAL_BAD_DIR)/$$case/11_metal.log 2>&1; status=$$?; \
	  grep -q "FLOW-FAIL: .*$$message" $(METAL_BAD_DIR)/$$case/11_metal.log && test $$status -ne 0 \
	    && echo "metal-stops-bad: $$case stopped the stage: $$(grep -m1 FLOW-FAIL $(METAL_BAD_DIR)/$$case/11_metal.log)" \
	    || { tail -n 5 $(METAL_BAD_DIR)/$$case/11_metal.log; echo "metal-stops-bad: $$case did not stop the stage"; exit 1; }; \
	done < tests/cases/metal_stops/expected.txt
