# The ECO level is built from a copy of the tree with the patches of eco/
# applied, so that the frozen design's files stay as they are and still
# rebuild dpd. The copy is redone when a patch or a copied file changes.
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json $(wildcard rtl/*.sv sim/*.v sim/*.sv model/*.sv tb/*.sv)
ECO_DESIGN_JSON := $(ECO_DIR)/design.json

$(ECO_DIR)/tree.sha256: FORCE
	$(call refresh_stamp,$(ECO_COPIED) $(ECO_PATCHES) eco/design_json.py,"eco tree")

$(ECO_DESIGN_JSON): $(ECO_DIR)/tree.sha256
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@$(PYTHON) eco/design_json.py --in $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $@

.PHONY: eco-tree
eco-tree: $(ECO_DESIGN_JSON)

# synthesis of the patched copy
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

# The rule runs synthesis in a make of its own, where the Makefile's rule
# makes the same file, so it stands only outside that make.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_NETLIST): $(ECO_DESIGN_JSON) FORCE
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR)
endif

# the change, made on the frozen routed database
ECO_RESULTS := $(ECO_DIR)/flow
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_LAYOUT := $(ECO_RESULTS)/10_eco.odb $(ECO_RESULTS)/10_eco.def $(ECO_RESULTS)/10_eco.v
ECO_GDS := $(ECO_RESULTS)/$(DESIGN).gds
ECO_REPORT_FILES := $(foreach mode,$(FLOW_MODES),$(ECO_REPORTS)/timing_eco_$(mode).txt)
ECO_FOLDERS = RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS)

$(ECO_RESULTS)/inputs.sha256: $(ECO_NETLIST) $(FLOW_ROUTED) $(FLOW_KIT) FORCE
	$(call refresh_stamp,flow/eco.tcl flow/eco_lib.tcl $(FLOW_COMMON) $(ECO_NETLIST) $(FLOW_ROUTED) $(RESULTS_DIR)/spares.txt $(call FLOW_SDC_INPUTS,$(SDC_FILE)) $(FLOW_KIT),"eco" "$(PNR_VERSION)")

$(ECO_LAYOUT) &: $(ECO_RESULTS)/inputs.sha256
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "flow: eco"
	@$(ECO_FOLDERS) ECO_START=$(FLOW_ROUTED) ECO_NETLIST=$(ECO_NETLIST) FLOW_STAGE=eco $(PNR) flow/run.tcl < /dev/null \
	  > $(ECO_LOGS)/10_eco.log 2>&1 || { tail -n 25 $(ECO_LOGS)/10_eco.log; echo "flow: eco failed, see $(ECO_LOGS)/10_eco.log"; exit 1; }
	@grep "placed cells (" $(ECO_LOGS)/10_eco.log

$(foreach mode,$(FLOW_MODES),$(ECO_REPORTS)/timing_eco_$(mode).sha256): $(ECO_REPORTS)/timing_eco_%.sha256: $(ECO_RESULTS)/10_eco.odb $(FLOW_KIT) FORCE
	$(call refresh_stamp,flow/report.tcl $(FLOW_COMMON) $(call FLOW_SDC_INPUTS,$(SDC_FILE_$*)) $(FLOW_KIT) $(ECO_RESULTS)/10_eco.odb,"report eco $*" "$(PNR_VERSION)")

$(ECO_REPORTS)/timing_eco_%.txt: $(ECO_REPORTS)/timing_eco_%.sha256
	@echo "flow: timing after eco in $*"
	@$(ECO_FOLDERS) FLOW_STAGE=report FLOW_REPORT=eco FLOW_MODE=$* SDC_FILE=$(SDC_FILE_$*) $(PNR) flow/run.tcl < /dev/null \
	  > $(ECO_LOGS)/report_eco_$*.log 2>&1 || { tail -n 25 $(ECO_LOGS)/report_eco_$*.log; exit 1; }
	@sed -n 3,6p $@

$(ECO_RESULTS)/gds.sha256: $(ECO_RESULTS)/10_eco.def $(FLOW_KIT) FORCE
	$(call gds_stamp,$(ECO_RESULTS)/10_eco.def)

$(ECO_GDS): $(ECO_RESULTS)/gds.sha256
	@echo "flow: eco gds"
	@$(GDS_PYTHON) flow/gds.py --def $(ECO_RESULTS)/10_eco.def --platform $(PLATFORM_DIR) --settings flow/settings.tcl \
	  --top $(DESIGN) --out $@ > $(ECO_LOGS)/11_gds.log 2>&1 \
	  || { tail -n 5 $(ECO_LOGS)/11_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_LOGS)/11_gds.log

# Highlighting needs the viewer's own window, so this runs with -gui
# offscreen. The viewer then exits with status 0 even after an error, so the
# picture is removed first and looked for afterwards.
$(ECO_RESULTS)/images.sha256: $(ECO_RESULTS)/10_eco.def $(FLOW_KIT) FORCE
	$(call refresh_stamp,flow/eco_image.tcl flow/settings.tcl flow/picture.py $(ECO_RESULTS)/10_eco.def $(FLOW_KIT),"eco picture" "$(OPENROAD_VERSION)")

$(IMAGE_DIR)/eco_region.png: $(ECO_RESULTS)/images.sha256
	@mkdir -p $(IMAGE_DIR)
	@echo "flow: eco picture"
	@rm -f $(ECO_RESULTS)/images/eco_region.png
	@$(ECO_FOLDERS) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init flow/eco_image.tcl < /dev/null \
	  > $(ECO_LOGS)/12_eco_image.log 2>&1 || { tail -n 25 $(ECO_LOGS)/12_eco_image.log; exit 1; }
	@test -f $(ECO_RESULTS)/images/eco_region.png || { tail -n 5 $(ECO_LOGS)/12_eco_image.log; exit 1; }
	$(PYTHON) flow/picture.py $(ECO_RESULTS)/images/eco_region.png $@

# the routed netlist of the change against the patched rtl
ECO_EQUIV_DIR := $(ECO_DIR)/equiv

.PHONY: eco-synth eco-flow eco-equiv
eco-synth: $(ECO_NETLIST)

eco-flow: $(ECO_LAYOUT) $(ECO_REPORT_FILES) $(ECO_GDS) $(IMAGE_DIR)/eco_region.png

eco-equiv: $(ECO_LAYOUT)
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_RESULTS)/10_eco.v EQUIV_DIR=$(ECO_EQUIV_DIR) \
	  DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR)

# hand-off views of the changed block, written as those of dpd
ECO_VIEWS_DIR := $(ECO_DIR)/views

.PHONY: eco-views
eco-views: $(ECO_LAYOUT) $(ECO_GDS)
	@$(MAKE) --no-print-directory views VIEWS_ODB=$(ECO_RESULTS)/10_eco.odb VIEWS_GDS=$(ECO_GDS) VIEWS_DIR=$(ECO_VIEWS_DIR)
