# The metal-only change dpd_4tap_metal on the routed four-tap derivative: the
# sticky full-scale flag CLIP (CAPTURE bit 2) and ID level 3. Its tree is
# another copy with the patches of eco/, eco/metal/ and derivative/tap4/
# applied, then those of derivative/tap4_metal/ (RTL, model and bench), so
# that the trees of dpd_4tap and dpd_metal stay as they are. The change is
# made by the metal stage on the routed database of dpd_4tap, with the
# level's metal settings (the changed endpoints that the stage must take
# whatever its random patterns show, and the spare flop of the new register).
TAP4M_DIR := build/tap4m
TAP4M_PATCHES := $(sort $(wildcard derivative/tap4_metal/*.patch))
TAP4M_DESIGN_JSON := $(TAP4M_DIR)/design.json
TAP4M_BASE_PATCHES = $(ECO_PATCHES) $(METAL_PATCHES) $(sort $(wildcard derivative/tap4/*.patch))
TAP4M_SETTINGS := derivative/tap4_metal/metal_settings.tcl

$(TAP4M_DIR)/tree.sha256: FORCE
	$(call refresh_stamp,$(ECO_COPIED) $(TAP4M_BASE_PATCHES) $(TAP4M_PATCHES) eco/design_json.py,"tap4 metal tree")

$(TAP4M_DESIGN_JSON): $(TAP4M_DIR)/tree.sha256
	@rm -rf $(TAP4M_DIR)/src
	@mkdir -p $(TAP4M_DIR)/src
	@cp --parents $(ECO_COPIED) $(TAP4M_DIR)/src
	@for patch in $(TAP4M_BASE_PATCHES) $(TAP4M_PATCHES); do \
	  echo "tap4 metal: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(TAP4M_DIR)/src < $$patch || exit 1; \
	done
	@grep -q "parameter int unsigned NUM_TAPS = 4$$" $(TAP4M_DIR)/src/rtl/dpd.sv \
	  || { echo "tap4 metal: the top's NUM_TAPS is not 4 after the patches"; exit 1; }
	@$(PYTHON) eco/design_json.py --in $(TAP4M_DIR)/src/design.json --prefix $(TAP4M_DIR)/src --out $@

TAP4M_VARS := DESIGN_JSON=$(TAP4M_DESIGN_JSON) SYNTH_DIR=$(TAP4M_DIR)/synth NUM_TAPS=4
TAP4M_NETLIST := $(TAP4M_DIR)/synth/$(DESIGN).v

ifneq ($(SYNTH_DIR),$(TAP4M_DIR)/synth)
$(TAP4M_NETLIST): $(TAP4M_DESIGN_JSON) FORCE
	@$(MAKE) --no-print-directory synth $(TAP4M_VARS)
endif

.PHONY: tap4m-tree tap4m-synth tap4m-bench
tap4m-tree: $(TAP4M_DESIGN_JSON)

tap4m-synth: $(TAP4M_NETLIST)

tap4m-bench: $(TAP4M_DESIGN_JSON)
	@$(MAKE) --no-print-directory bench $(TAP4M_VARS) TB_DIR=$(TAP4M_DIR)/tb

# the change on spares, made on the routed database of dpd_4tap
TAP4M_START := build/tap4/flow/9_route.odb
TAP4M_RESULTS := $(TAP4M_DIR)/flow
TAP4M_REPORTS := $(TAP4M_RESULTS)/reports
TAP4M_LOGS := $(TAP4M_RESULTS)/logs
TAP4M_LAYOUT := $(TAP4M_RESULTS)/11_metal.odb $(TAP4M_RESULTS)/11_metal.def $(TAP4M_RESULTS)/11_metal.v
TAP4M_GDS := $(TAP4M_RESULTS)/$(DESIGN).gds
TAP4M_REPORT_FILES := $(foreach mode,$(FLOW_MODES),$(TAP4M_REPORTS)/timing_metal_$(mode).txt)
TAP4M_FOLDERS = RESULTS_DIR=$(TAP4M_RESULTS) REPORTS_DIR=$(TAP4M_REPORTS)
TAP4M_STAGE = METAL_START=$(TAP4M_START) METAL_NETLIST=$(TAP4M_NETLIST) METAL_SETTINGS=$(TAP4M_SETTINGS) \
  METAL_CONE_SYNTH="$(CONE_SYNTH) liberty {$(SLOW_LIBERTY)}" FLOW_STAGE=metal $(PNR) flow/run.tcl < /dev/null

$(TAP4M_RESULTS)/inputs.sha256: $(TAP4M_NETLIST) $(TAP4M_START) $(FLOW_KIT) FORCE
	$(call refresh_stamp,flow/metal.tcl flow/eco_lib.tcl tools/cone_synth.tcl $(TAP4M_SETTINGS) $(FLOW_COMMON) $(TAP4M_NETLIST) $(TAP4M_START) $(call FLOW_SDC_INPUTS,$(SDC_FILE)) $(SLOW_LIBERTY) $(FLOW_KIT),"tap4 metal" "$(SYNTH_VERSION)" "$(PNR_VERSION)")

$(TAP4M_LAYOUT) &: $(TAP4M_RESULTS)/inputs.sha256
	@mkdir -p $(TAP4M_LOGS) $(TAP4M_REPORTS)
	@echo "flow: tap4 metal"
	@$(TAP4M_FOLDERS) $(TAP4M_STAGE) > $(TAP4M_LOGS)/11_metal.log 2>&1 \
	  || { tail -n 25 $(TAP4M_LOGS)/11_metal.log; echo "flow: tap4 metal failed, see $(TAP4M_LOGS)/11_metal.log"; exit 1; }
	@grep "spares used" $(TAP4M_LOGS)/11_metal.log

$(foreach mode,$(FLOW_MODES),$(TAP4M_REPORTS)/timing_metal_$(mode).sha256): $(TAP4M_REPORTS)/timing_metal_%.sha256: $(TAP4M_RESULTS)/11_metal.odb $(FLOW_KIT) FORCE
	$(call refresh_stamp,flow/report.tcl $(FLOW_COMMON) $(call FLOW_SDC_INPUTS,$(SDC_FILE_$*)) $(FLOW_KIT) $(TAP4M_RESULTS)/11_metal.odb,"report tap4 metal $*" "$(PNR_VERSION)")

$(TAP4M_REPORTS)/timing_metal_%.txt: $(TAP4M_REPORTS)/timing_metal_%.sha256
	@echo "flow: timing after the tap4 metal change in $*"
	@$(TAP4M_FOLDERS) FLOW_STAGE=report FLOW_REPORT=metal FLOW_MODE=$* SDC_FILE=$(SDC_FILE_$*) \
	  FLOW_REPORT_PINS=$(TAP4M_REPORTS)/metal_endpoints.txt $(PNR) flow/run.tcl < /dev/null \
	  > $(TAP4M_LOGS)/report_metal_$*.log 2>&1 || { tail -n 25 $(TAP4M_LOGS)/report_metal_$*.log; exit 1; }
	@sed -n 3,6p $@

$(TAP4M_RESULTS)/gds.sha256: $(TAP4M_RESULTS)/11_metal.def $(FLOW_KIT) FORCE
	$(call gds_stamp,$(TAP4M_RESULTS)/11_metal.def)

$(TAP4M_GDS): $(TAP4M_RESULTS)/gds.sha256
	@echo "flow: tap4 metal gds"
	@$(GDS_PYTHON) flow/gds.py --def $(TAP4M_RESULTS)/11_metal.def --platform $(PLATFORM_DIR) --settings flow/settings.tcl \
	  --top $(DESIGN) --out $@ > $(TAP4M_LOGS)/12_gds.log 2>&1 \
	  || { tail -n 5 $(TAP4M_LOGS)/12_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(TAP4M_LOGS)/12_gds.log

$(TAP4M_RESULTS)/images.sha256: $(TAP4M_RESULTS)/11_metal.def $(FLOW_KIT) FORCE
	$(call refresh_stamp,flow/eco_image.tcl flow/settings.tcl flow/picture.py $(TAP4M_RESULTS)/11_metal.def $(FLOW_KIT),"tap4 metal picture" "$(OPENROAD_VERSION)")

$(TAP4M_DIR)/images/metal_region.png: $(TAP4M_RESULTS)/images.sha256
	@mkdir -p $(TAP4M_DIR)/images
	@echo "flow: tap4 metal picture"
	@rm -f $(TAP4M_RESULTS)/images/metal_region.png
	@$(TAP4M_FOLDERS) IMAGE_STAGE=metal QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init flow/eco_image.tcl < /dev/null \
	  > $(TAP4M_LOGS)/13_metal_image.log 2>&1 || { tail -n 25 $(TAP4M_LOGS)/13_metal_image.log; exit 1; }
	@test -f $(TAP4M_RESULTS)/images/metal_region.png || { tail -n 5 $(TAP4M_LOGS)/13_metal_image.log; exit 1; }
	$(PYTHON) flow/picture.py $(TAP4M_RESULTS)/images/metal_region.png $@

.PHONY: tap4m-flow tap4m-equiv tap4m-views tap4m-check tap4m-power-check tap4m-power-sources tap4m-picture
tap4m-flow: $(TAP4M_LAYOUT) $(TAP4M_REPORT_FILES) $(TAP4M_GDS) $(TAP4M_DIR)/images/metal_region.png

# The routed netlist of the change against the patched rtl. The spare flop
# of the flag takes the register's name in the copy, since the proof finds
# no pairing for it by behaviour alone and ends undecided.
tap4m-equiv: $(TAP4M_LAYOUT)
	@mkdir -p $(TAP4M_DIR)/equiv
	@$(PYTHON) flow/name_spares.py --map $(TAP4M_REPORTS)/metal_registers.txt --netlist $(TAP4M_RESULTS)/11_metal.v \
	  --out $(TAP4M_DIR)/equiv/11_metal.v
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(TAP4M_DIR)/equiv/11_metal.v EQUIV_DIR=$(TAP4M_DIR)/equiv $(TAP4M_VARS)

tap4m-views: $(TAP4M_LAYOUT) $(TAP4M_GDS)
	@$(MAKE) --no-print-directory views VIEWS_ODB=$(TAP4M_RESULTS)/11_metal.odb VIEWS_GDS=$(TAP4M_GDS) VIEWS_DIR=$(TAP4M_DIR)/views

# the floorplan and scan targets on the changed layout, against the record of dpd_4tap
tap4m-check: $(TAP4M_RESULTS)/11_metal.def
	$(PYTHON) checks/floorplan_check.py --def $(TAP4M_RESULTS)/11_metal.def \
	  --record build/tap4/flow/floorplan.json --settings flow/settings.tcl --platform $(PLATFORM_DIR)

# The supply sources are those of dpd_4tap in its bus-row place: the layout's
# grid and pins are those of dpd_4tap, so the sources are written from its
# routed DEF, and the check holds this level's configuration to them.
TAP4M_POWER_SOURCES = $(PYTHON) flow/power_sources.py --settings flow/settings.tcl --def $(TAP4M_RESULTS)/11_metal.def \
  --bus-reference $(DERIV_BUS_REFERENCE)

tap4m-power-sources:
	$(TAP4M_POWER_SOURCES) --config signoff/dpd_4tap_metal.toml < /dev/null

tap4m-power-check: $(TAP4M_RESULTS)/11_metal.def $(DERIV_BUS_REFERENCE)
	$(TAP4M_POWER_SOURCES) --config signoff/dpd_4tap_metal.toml --check < /dev/null

runs/metal_region_4tap.png: $(TAP4M_DIR)/images/metal_region.png
	cp $< $@

tap4m-picture: runs/metal_region_4tap.png

# The stage must stop on each faulty copy of the level's settings in
# tests/cases/metal_settings: a stand-in whose pins do not give the cell's
# function, a changed endpoint that matches nothing, and a new register
# sent to a spare gate.
TAP4M_BAD_DIR := $(TAP4M_DIR)/bad

.PHONY: tap4m-settings-bad
tap4m-settings-bad: $(TAP4M_NETLIST) $(TAP4M_START)
	@while read -r case message; do \
	  rm -rf $(TAP4M_BAD_DIR)/$$case; \
	  mkdir -p $(TAP4M_BAD_DIR)/$$case; \
	  cat $(TAP4M_SETTINGS) tests/cases/metal_settings/$$case.tcl > $(TAP4M_BAD_DIR)/$$case/settings.tcl; \
	  RESULTS_DIR=$(TAP4M_BAD_DIR)/$$case REPORTS_DIR=$(TAP4M_BAD_DIR)/$$case/reports \
	    $(subst METAL_SETTINGS=$(TAP4M_SETTINGS),METAL_SETTINGS=$(TAP4M_BAD_DIR)/$$case/settings.tcl,$(TAP4M_STAGE)) \
	    > $(TAP4M_BAD_DIR)/$$case/11_metal.log 2>&1; status=$$?; \
	  grep -q "FLOW-FAIL: .*$$message" $(TAP4M_BAD_DIR)/$$case/11_metal.log && test $$status -ne 0 \
	    && echo "tap4m-settings-bad: $$case stopped the stage: $$(grep -m1 FLOW-FAIL $(TAP4M_BAD_DIR)/$$case/11_metal.log)" \
	    || { tail -n 5 $(TAP4M_BAD_DIR)/$$case/11_metal.log; echo "tap4m-settings-bad: $$case did not stop the stage"; exit 1; }; \
	done < tests/cases/metal_settings/expected.txt

# set, DAC port, clear and read paths at SS and FF, before and after
.PHONY: tap4m-classes
tap4m-classes: $(TAP4M_RESULTS)/11_metal.odb
	@for database in $(TAP4M_START) $(TAP4M_RESULTS)/11_metal.odb; do \
	  $(TAP4M_FOLDERS) METAL_SETTINGS=$(TAP4M_SETTINGS) METAL_CLASSES_DB=$$database FLOW_STAGE=metal_classes \
	    $(PNR) flow/run.tcl < /dev/null > $(TAP4M_LOGS)/metal_classes_$$(basename $$database .odb).log 2>&1 \
	    || { tail -n 25 $(TAP4M_LOGS)/metal_classes_$$(basename $$database .odb).log; exit 1; }; \
	  cat $(TAP4M_REPORTS)/metal_classes_$$(basename $$database .odb).txt; \
	done
