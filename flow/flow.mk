SYNTH_NETLIST_FILES ?= build/synth/dpd.v
SDC_FILE ?= constraints/dpd_func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_HOOK_DIR ?= $(wildcard tools/hooks)
RESULTS_DIR ?= build/flow
REPORTS_DIR ?= $(RESULTS_DIR)/reports
LOG_DIR ?= $(RESULTS_DIR)/logs
IMAGE_DIR ?= runs
PYTHON ?= python3
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

FLOORPLAN_SIZES ?=

export SYNTH_NETLIST_FILES SDC_FILE PLATFORM_DIR FLOW_HOOK_DIR RESULTS_DIR REPORTS_DIR FLOORPLAN_SIZES

FLOW_COMMON := flow/run.tcl flow/lib.tcl flow/settings.tcl $(wildcard $(FLOW_HOOK_DIR)/*.tcl)
FLOW_PLACED := $(RESULTS_DIR)/7_place_detail.odb

# build/ outlives checkouts, so each layout stage is redone when the content
# of its inputs changes, and not when only their dates do. A stamp beside the
# stage's database holds the hashes of its script, the common scripts and
# settings, its constraints with the files that they source, its netlist or
# the database of the stage before it, and the kit's files, with the version
# of each tool that it runs; it is rewritten only when one of these changes,
# and the stage depends on its stamp alone. A stage that comes out the same
# therefore leaves the stages after it as they are.
FLOW_KIT := $(RESULTS_DIR)/kit.sha256
FLOW_KIT_FILES := $(shell find $(PLATFORM_DIR)/ -type f 2>/dev/null | LC_ALL=C sort)
FLOW_SDC_SOURCED := $(sort $(shell sed -n 's/^[[:space:]]*source[[:space:]]\{1,\}\([^[:space:]]*\).*/\1/p' $(SDC_FILES)))
FLOW_SDC_INPUTS = $(1) $(FLOW_SDC_SOURCED)
GDS_VERSION := $(shell $(GDS_PYTHON) -c 'import klayout.db; print("klayout", klayout.db.__version__)' 2>/dev/null)

$(FLOW_KIT): FORCE
	$(call refresh_stamp,$(FLOW_KIT_FILES),"kit $(PLATFORM_DIR)")

# the stamp of a stage of the router: $(1) its name, $(2) the files that it
# reads besides the common ones
define flow_stamp
	$(call refresh_stamp,flow/$(1).tcl $(FLOW_COMMON) $(call FLOW_SDC_INPUTS,$(SDC_FILE)) $(FLOW_KIT) $(2),"$(1)" "$(PNR_VERSION)")
endef

# one layout stage: script, log and database named alike
define flow_stage
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@echo "flow: $(1)"
	@FLOW_STAGE=$(1) $(PNR) flow/run.tcl < /dev/null > $(LOG_DIR)/$(2).log 2>&1 || { tail -n 25 $(LOG_DIR)/$(2).log; echo "flow: $(1) failed, see $(LOG_DIR)/$(2).log"; exit 1; }
endef

$(RESULTS_DIR)/1_setup.sha256: $(SYNTH_NETLIST_FILES) $(FLOW_KIT) FORCE
	$(call flow_stamp,setup,$(SYNTH_NETLIST_FILES))

$(RESULTS_DIR)/1_setup.odb: $(RESULTS_DIR)/1_setup.sha256
	$(call flow_stage,setup,1_setup)

# a speed grade names the base's record of areas in FLOORPLAN_SIZES
$(RESULTS_DIR)/2_floorplan.sha256: $(RESULTS_DIR)/1_setup.odb $(FLOORPLAN_SIZES) $(FLOW_KIT) FORCE
	$(call flow_stamp,floorplan,$(RESULTS_DIR)/1_setup.odb $(FLOORPLAN_SIZES))

$(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/floorplan_sizes.tcl &: $(RESULTS_DIR)/2_floorplan.sha256
	$(call flow_stage,floorplan,2_floorplan)

$(RESULTS_DIR)/3_pins.sha256: $(RESULTS_DIR)/2_floorplan.odb $(FLOW_KIT) FORCE
	$(call flow_stamp,pins,$(RESULTS_DIR)/2_floorplan.odb)

$(RESULTS_DIR)/3_pins.odb: $(RESULTS_DIR)/3_pins.sha256
	$(call flow_stage,pins,3_pins)

$(RESULTS_DIR)/4_pdn.sha256: $(RESULTS_DIR)/3_pins.odb $(FLOW_KIT) FORCE
	$(call flow_stamp,pdn,$(RESULTS_DIR)/3_pins.odb)

$(RESULTS_DIR)/4_pdn.odb: $(RESULTS_DIR)/4_pdn.sha256
	$(call flow_stage,pdn,4_pdn)

$(RESULTS_DIR)/5_place_global.sha256: $(RESULTS_DIR)/4_pdn.odb $(FLOW_KIT) FORCE
	$(call flow_stamp,place_global,flow/dft.tcl $(RESULTS_DIR)/4_pdn.odb)

$(RESULTS_DIR)/5_place_global.odb: $(RESULTS_DIR)/5_place_global.sha256
	$(call flow_stage,place_global,5_place_global)

$(RESULTS_DIR)/5_spares.sha256: $(RESULTS_DIR)/5_place_global.odb $(FLOW_KIT) FORCE
	$(call flow_stamp,spares,flow/dft.tcl $(RESULTS_DIR)/5_place_global.odb)

$(RESULTS_DIR)/5_spares.odb $(RESULTS_DIR)/spares.txt &: $(RESULTS_DIR)/5_spares.sha256
	$(call flow_stage,spares,5_spares)

$(RESULTS_DIR)/6_scan.sha256: $(RESULTS_DIR)/5_spares.odb $(FLOW_KIT) FORCE
	$(call flow_stamp,scan,flow/dft.tcl $(RESULTS_DIR)/5_spares.odb)

$(RESULTS_DIR)/6_scan.odb: $(RESULTS_DIR)/6_scan.sha256
	$(call flow_stage,scan,6_scan)

$(RESULTS_DIR)/7_place_detail.sha256: $(RESULTS_DIR)/6_scan.odb $(FLOW_KIT) FORCE
	$(call flow_stamp,place_detail,$(RESULTS_DIR)/6_scan.odb)

$(FLOW_PLACED) $(RESULTS_DIR)/7_place_detail.def $(RESULTS_DIR)/7_place_detail.v &: $(RESULTS_DIR)/7_place_detail.sha256
	$(call flow_stage,place_detail,7_place_detail)

$(RESULTS_DIR)/8_timing.sha256: $(FLOW_PLACED) $(FLOW_KIT) FORCE
	$(call flow_stamp,timing,$(FLOW_PLACED))

$(REPORTS_DIR)/timing_place.txt: $(RESULTS_DIR)/8_timing.sha256
	$(call flow_stage,timing,8_timing)

$(RESULTS_DIR)/images.sha256: $(RESULTS_DIR)/7_place_detail.def $(FLOW_KIT) FORCE
	$(call refresh_stamp,flow/images.tcl flow/picture.py $(RESULTS_DIR)/7_place_detail.def $(FLOW_KIT),"images" "$(OPENROAD_VERSION)")

$(IMAGE_DIR)/place_layout.png $(IMAGE_DIR)/place_density.png &: $(RESULTS_DIR)/images.sha256
	@mkdir -p $(LOG_DIR) $(IMAGE_DIR)
	@echo "flow: images"
	@QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/images.tcl > $(LOG_DIR)/9_images.log 2>&1 || { tail -n 25 $(LOG_DIR)/9_images.log; exit 1; }
	$(PYTHON) flow/picture.py $(RESULTS_DIR)/images/place_layout.png $(IMAGE_DIR)/place_layout.png
	$(PYTHON) flow/picture.py $(RESULTS_DIR)/images/place_density.png $(IMAGE_DIR)/place_density.png

# clock trees, routing and GDS
FLOW_CLOCKED := $(RESULTS_DIR)/8_clock.odb
FLOW_ROUTED := $(RESULTS_DIR)/9_route.odb
FLOW_GDS := $(RESULTS_DIR)/$(DESIGN).gds
FLOW_MODES := func shift
SDC_FILE_func = $(SDC_FILE)
SDC_FILE_shift ?= constraints/dpd_shift.sdc

$(RESULTS_DIR)/8_clock.sha256: $(FLOW_PLACED) $(FLOW_KIT) FORCE
	$(call flow_stamp,clock,$(FLOW_PLACED))

$(FLOW_CLOCKED): $(RESULTS_DIR)/8_clock.sha256
	$(call flow_stage,clock,8_clock)

$(RESULTS_DIR)/9_route.sha256: $(FLOW_CLOCKED) $(FLOW_KIT) FORCE
	$(call flow_stamp,route,$(FLOW_CLOCKED))

$(FLOW_ROUTED) $(RESULTS_DIR)/9_route.def $(RESULTS_DIR)/9_route.v &: $(RESULTS_DIR)/9_route.sha256
	$(call flow_stage,route,9_route)

# timing of a stage in one mode, at both corners
define flow_report
$(REPORTS_DIR)/timing_$(1)_$(2).sha256: $(3) $(FLOW_KIT) FORCE
	$$(call refresh_stamp,flow/report.tcl $(FLOW_COMMON) $(call FLOW_SDC_INPUTS,$(SDC_FILE_$(2))) $(FLOW_KIT) $(3),"report $(1) $(2)" "$(PNR_VERSION)")

$(REPORTS_DIR)/timing_$(1)_$(2).txt: $(REPORTS_DIR)/timing_$(1)_$(2).sha256
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@echo "flow: timing after $(1) in $(2)"
	@FLOW_STAGE=report FLOW_REPORT=$(1) FLOW_MODE=$(2) SDC_FILE=$(SDC_FILE_$(2)) $(PNR) flow/run.tcl < /dev/null \
	  > $(LOG_DIR)/report_$(1)_$(2).log 2>&1 || { tail -n 25 $(LOG_DIR)/report_$(1)_$(2).log; exit 1; }
	@sed -n 3,6p $$@
endef
$(foreach mode,$(FLOW_MODES),$(eval $(call flow_report,clock,$(mode),$(FLOW_CLOCKED))))
$(foreach mode,$(FLOW_MODES),$(eval $(call flow_report,route,$(mode),$(FLOW_ROUTED))))
FLOW_REPORTS := $(foreach stage,clock route,$(foreach mode,$(FLOW_MODES),$(REPORTS_DIR)/timing_$(stage)_$(mode).txt))

# the GDS merge, redone likewise by content
define gds_stamp
	$(call refresh_stamp,flow/gds.py flow/settings.tcl $(FLOW_KIT) $(1),"gds" "$(GDS_VERSION)")
endef

$(RESULTS_DIR)/gds.sha256: $(RESULTS_DIR)/9_route.def $(FLOW_KIT) FORCE
	$(call gds_stamp,$(RESULTS_DIR)/9_route.def)

$(FLOW_GDS): $(RESULTS_DIR)/gds.sha256
	@echo "flow: gds"
	@$(GDS_PYTHON) flow/gds.py --def $(RESULTS_DIR)/9_route.def --platform $(PLATFORM_DIR) --settings flow/settings.tcl \
	  --top $(DESIGN) --out $@ > $(LOG_DIR)/10_gds.log 2>&1 \
	  || { tail -n 5 $(LOG_DIR)/10_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(LOG_DIR)/10_gds.log

$(RESULTS_DIR)/route_images.sha256: $(RESULTS_DIR)/9_route.def $(FLOW_KIT) FORCE
	$(call refresh_stamp,flow/route_images.tcl flow/picture.py $(RESULTS_DIR)/9_route.def $(FLOW_KIT),"route images" "$(OPENROAD_VERSION)")

$(IMAGE_DIR)/route_layout.png: $(RESULTS_DIR)/route_images.sha256
	@mkdir -p $(LOG_DIR) $(IMAGE_DIR)
	@echo "flow: routed picture"
	@QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/route_images.tcl > $(LOG_DIR)/11_route_images.log 2>&1 || { tail -n 25 $(LOG_DIR)/11_route_images.log; exit 1; }
	$(PYTHON) flow/picture.py $(RESULTS_DIR)/images/route_layout.png $@

.PHONY: flow-cts flow-route flow-reports flow-gds flow-route-image flow-final
flow-cts: $(FLOW_CLOCKED)
flow-route: $(FLOW_ROUTED)
flow-reports: $(FLOW_REPORTS)
flow-gds: $(FLOW_GDS)
flow-route-image: $(IMAGE_DIR)/route_layout.png
flow-final: flow-reports flow-gds flow-route-image

.PHONY: flow flow-setup flow-floorplan flow-pins flow-pdn flow-spares flow-place flow-timing flow-images flow-check flow-check-bad flow-stops-bad flow-clean
flow-setup: $(RESULTS_DIR)/1_setup.odb
flow-floorplan: $(RESULTS_DIR)/2_floorplan.odb
flow-pins: $(RESULTS_DIR)/3_pins.odb
flow-pdn: $(RESULTS_DIR)/4_pdn.odb
flow-spares: $(RESULTS_DIR)/5_spares.odb
flow-place: $(FLOW_PLACED)
flow-timing: $(REPORTS_DIR)/timing_place.txt
flow-images: $(IMAGE_DIR)/place_layout.png
flow: flow-timing flow-images flow-check

# A derivative names the layout whose bus pin offsets it keeps. That layout
# is made by the caller, since a make with the derivative's folders would
# rebuild it from the derivative's netlist.
FLOW_BUS_REFERENCE ?=

flow-check: $(RESULTS_DIR)/7_place_detail.def
	$(PYTHON) checks/floorplan_check.py --def $(RESULTS_DIR)/7_place_detail.def \
	  --record $(RESULTS_DIR)/floorplan.json --settings flow/settings.tcl --platform $(PLATFORM_DIR) \
	  $(if $(FLOW_BUS_REFERENCE),--bus-reference $(FLOW_BUS_REFERENCE))

# the check must reject a layout with known faults
flow-check-bad:
	@mkdir -p $(REPORTS_DIR)
	@$(PYTHON) checks/floorplan_check.py --def tests/cases/floorplan_bad/bad.def \
	  --record tests/cases/floorplan_bad/floorplan.json --settings flow/settings.tcl --platform $(PLATFORM_DIR) \
	  > $(REPORTS_DIR)/floorplan_check_bad.txt 2>&1; status=$$?; cat $(REPORTS_DIR)/floorplan_check_bad.txt; \
	  test $$status -eq 1 || { echo "flow-check-bad: the check did not fail as expected (exit $$status)"; exit 1; }; \
	  for rule in $$(cat tests/cases/floorplan_bad/expected.txt); do \
	    grep -q "^FAIL $$rule" $(REPORTS_DIR)/floorplan_check_bad.txt || { echo "flow-check-bad: $$rule was not caught"; exit 1; }; \
	  done; echo "flow-check-bad: every planted fault was caught"

# the flow must stop on each of these faults
FLOW_BAD_DIR := $(RESULTS_DIR)/bad
define flow_must_stop
	@$(1) $(PNR) $(2) < /dev/null > $(FLOW_BAD_DIR)/$(3).log 2>&1; status=$$?; \
	  grep -q "FLOW-FAIL: .*$(4)" $(FLOW_BAD_DIR)/$(3).log && test $$status -ne 0 \
	  && echo "flow-stops-bad: $(3) stopped the flow: $$(grep -m1 FLOW-FAIL $(FLOW_BAD_DIR)/$(3).log)" \
	  || { tail -n 5 $(FLOW_BAD_DIR)/$(3).log; echo "flow-stops-bad: $(3) did not stop the flow"; exit 1; }
endef

flow-stops-bad: $(RESULTS_DIR)/4_pdn.odb $(RESULTS_DIR)/5_spares.odb
	@mkdir -p $(FLOW_BAD_DIR)
	@cp $(RESULTS_DIR)/4_pdn.odb $(RESULTS_DIR)/5_spares.odb $(RESULTS_DIR)/spares.txt $(FLOW_BAD_DIR)/
	$(call flow_must_stop,FLOW_STAGE=setup RESULTS_DIR=$(FLOW_BAD_DIR) REPORTS_DIR=$(FLOW_BAD_DIR) SDC_FILE=tests/cases/flow_bad/unmatched.sdc,flow/run.tcl,unmatched,match nothing)
	$(call flow_must_stop,FLOW_STAGE=setup RESULTS_DIR=$(FLOW_BAD_DIR) REPORTS_DIR=$(FLOW_BAD_DIR) SDC_FILE=tests/cases/flow_bad/unconstrained.sdc,flow/run.tcl,unconstrained,untimed)
	$(call flow_must_stop,FLOW_FAULT=macro RESULTS_DIR=$(FLOW_BAD_DIR) REPORTS_DIR=$(FLOW_BAD_DIR),tests/cases/flow_bad/broken_layout.tcl,macro,overlap)
	$(call flow_must_stop,FLOW_FAULT=supply RESULTS_DIR=$(FLOW_BAD_DIR) REPORTS_DIR=$(FLOW_BAD_DIR),tests/cases/flow_bad/broken_layout.tcl,supply,supply pins)
	$(call flow_must_stop,FLOW_FAULT=spare RESULTS_DIR=$(FLOW_BAD_DIR) REPORTS_DIR=$(FLOW_BAD_DIR),tests/cases/flow_bad/broken_layout.tcl,spare,spare)

flow-clean:
	rm -rf $(RESULTS_DIR)/*.odb $(RESULTS_DIR)/*.sha256 $(RESULTS_DIR)/spares.txt $(RESULTS_DIR)/7_place_detail.* $(RESULTS_DIR)/9_route.* $(FLOW_GDS) $(RESULTS_DIR)/floorplan.json $(REPORTS_DIR) $(LOG_DIR)

# the floorplan of the routed layout for the README: macros named, cells as
# outlines, pins marked and no wiring. The DEF is copied first, so that a new
# route written meanwhile cannot change it halfway through the drawing.
PICTURE_DIR ?= build/picture

$(PICTURE_DIR)/inputs.sha256: $(RESULTS_DIR)/9_route.def $(FLOW_KIT) FORCE
	$(call refresh_stamp,flow/floorplan_image.tcl flow/settings.tcl flow/picture.py $(RESULTS_DIR)/9_route.def $(FLOW_KIT),"floorplan picture" "$(OPENROAD_VERSION)")

$(IMAGE_DIR)/floorplan_routed.png: $(PICTURE_DIR)/inputs.sha256
	@mkdir -p $(PICTURE_DIR) $(IMAGE_DIR)
	@echo "flow: floorplan picture"
	@cp $(RESULTS_DIR)/9_route.def $(PICTURE_DIR)/9_route.def
	@rm -f $(PICTURE_DIR)/floorplan_routed.png
	@PICTURE_DIR=$(PICTURE_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init flow/floorplan_image.tcl < /dev/null \
	  > $(PICTURE_DIR)/floorplan_image.log 2>&1 || { tail -n 25 $(PICTURE_DIR)/floorplan_image.log; exit 1; }
	@test -f $(PICTURE_DIR)/floorplan_routed.png || { tail -n 5 $(PICTURE_DIR)/floorplan_image.log; exit 1; }
	$(PYTHON) flow/picture.py $(PICTURE_DIR)/floorplan_routed.png $@

.PHONY: flow-floorplan-image
flow-floorplan-image: $(IMAGE_DIR)/floorplan_routed.png

# tap reads after placement: macro outputs into the operands, loop rail into the gates
flow-read-paths: $(FLOW_PLACED)
	$(call flow_stage,read_paths,8_read_paths)
.PHONY: flow-read-paths

# worst setup path to every endpoint, by path class, on one database
CLASSES_DB ?= 7_place_detail.odb
CLASSES_NAME = classes_$(basename $(CLASSES_DB))

.PHONY: flow-classes
flow-classes: $(RESULTS_DIR)/$(CLASSES_DB)
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@echo "flow: path classes of $(CLASSES_DB)"
	@CLASSES_DB=$(CLASSES_DB) FLOW_STAGE=path_classes $(PNR) flow/run.tcl < /dev/null > $(LOG_DIR)/$(CLASSES_NAME).log 2>&1 \
	  || { tail -n 25 $(LOG_DIR)/$(CLASSES_NAME).log; exit 1; }
	@$(PYTHON) flow/path_classes.py $(REPORTS_DIR)/$(CLASSES_NAME).tsv \
	  --extra "loop rail into the tap clock-gate enables=$(REPORTS_DIR)/$(CLASSES_NAME)_rail.tsv" \
	  --extra "tap macros into the operand registers=$(REPORTS_DIR)/$(CLASSES_NAME)_macros.tsv" \
	  > $(REPORTS_DIR)/$(CLASSES_NAME).txt
	@cat $(REPORTS_DIR)/$(CLASSES_NAME).txt
