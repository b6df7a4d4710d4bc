# The three-tap derivative dpd_3tap has the function of dpd_metal with
# NUM_TAPS at 3. Its tree is another copy with the patches of eco/ and
# eco/metal/ applied, then those of derivative/, which set the default of the
# top's NUM_TAPS and the model's tap count. It is synthesized and laid out
# afresh at the base clocks in folders of its own, with the floorplan rules of
# dpd applied to its own netlist, so its outline and pins are its own.
DERIV := dpd_3tap
DERIV_TAPS := 3
DERIV_DIR ?= build/tap3
DERIV_SRC := $(DERIV_DIR)/src
DERIV_PATCHES := $(sort $(wildcard derivative/*.patch))
DERIV_DESIGN_JSON := $(DERIV_DIR)/design.json

$(DERIV_DIR)/tree.sha256: FORCE
	$(call refresh_stamp,$(ECO_COPIED) $(ECO_PATCHES) $(METAL_PATCHES) $(DERIV_PATCHES) eco/design_json.py,"derivative tree")

$(DERIV_DESIGN_JSON): $(DERIV_DIR)/tree.sha256
	@rm -rf $(DERIV_SRC)
	@mkdir -p $(DERIV_SRC)
	@cp --parents $(ECO_COPIED) $(DERIV_SRC)
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(DERIV_PATCHES); do \
	  echo "derivative: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(DERIV_SRC) < $$patch || exit 1; \
	done
	@grep -q "parameter int unsigned NUM_TAPS = $(DERIV_TAPS)$$" $(DERIV_SRC)/rtl/dpd.sv \
	  || { echo "derivative: the top's NUM_TAPS is not $(DERIV_TAPS) after the patches"; exit 1; }
	@grep -q "localparam int NUM_TAPS = $(DERIV_TAPS);" $(DERIV_SRC)/model/dpd_model.sv \
	  || { echo "derivative: the model's NUM_TAPS is not $(DERIV_TAPS) after the patches"; exit 1; }
	@$(PYTHON) eco/design_json.py --in $(DERIV_SRC)/design.json --prefix $(DERIV_SRC) --out $@

# synthesis, at the tap count that the patched top gives by default
DERIV_SYNTH_DIR := $(DERIV_DIR)/synth
DERIV_NETLIST := $(DERIV_SYNTH_DIR)/$(DESIGN).v

# every make of the derivative's own steps names all of its folders, files
# and constraints, so that no step of it falls back on those of dpd; the
# floorplan is sized from its own netlist
DERIV_RESULTS := $(DERIV_DIR)/flow
DERIV_VARS = DESIGN_JSON=$(DERIV_DESIGN_JSON) SYNTH_DIR=$(DERIV_SYNTH_DIR) SDC_FUNC=$(SDC_FUNC) NUM_TAPS=$(DERIV_TAPS) \
  RESULTS_DIR=$(DERIV_RESULTS) REPORTS_DIR=$(DERIV_RESULTS)/reports LOG_DIR=$(DERIV_RESULTS)/logs \
  SYNTH_NETLIST_FILES=$(DERIV_NETLIST) SDC_FILE=$(SDC_FUNC) FLOORPLAN_SIZES= \
  IMAGE_DIR=$(DERIV_DIR)/images PICTURE_DIR=$(DERIV_DIR)/picture FLOW_BUS_REFERENCE=$(DERIV_BUS_REFERENCE)

# the bus pins keep the offsets of the routed dpd_metal
DERIV_BUS_REFERENCE := $(METAL_RESULTS)/11_metal.def

ifneq ($(SYNTH_DIR),$(DERIV_SYNTH_DIR))
$(DERIV_NETLIST): $(DERIV_DESIGN_JSON) FORCE
	@$(MAKE) --no-print-directory synth $(DERIV_VARS)
endif

.PHONY: tap3-tree tap3-synth tap3-bench
tap3-tree: $(DERIV_DESIGN_JSON)

tap3-synth: $(DERIV_NETLIST)

tap3-bench: $(DERIV_DESIGN_JSON)
	@$(MAKE) --no-print-directory bench $(DERIV_VARS) TB_DIR=$(DERIV_DIR)/tb

# the layout, stage by stage as for dpd
DERIV_FLOW = $(MAKE) --no-print-directory $(DERIV_VARS)

ifneq ($(RESULTS_DIR),$(DERIV_RESULTS))
.PHONY: tap3-place tap3-flow tap3-check tap3-classes tap3-floorplan-image
tap3-place: $(DERIV_NETLIST) $(DERIV_BUS_REFERENCE)
	@$(DERIV_FLOW) flow-timing flow-images flow-check

tap3-flow: $(DERIV_NETLIST)
	@$(DERIV_FLOW) flow-timing flow-images flow-final

tap3-check: $(DERIV_NETLIST) $(DERIV_BUS_REFERENCE)
	@$(DERIV_FLOW) flow-check

tap3-classes: $(DERIV_NETLIST)
	@$(DERIV_FLOW) flow-classes

tap3-floorplan-image: $(DERIV_NETLIST)
	@$(DERIV_FLOW) flow-floorplan-image
endif

# The check must fail on a copy of the placed layout with one bus pin a track
# off and another on the wrong layer.
DERIV_BUS_BAD := $(DERIV_DIR)/bad/bus_offsets

.PHONY: tap3-bus-bad
tap3-bus-bad: tap3-place
	@mkdir -p $(DERIV_BUS_BAD)
	$(PYTHON) tests/cases/bus_offsets/plant_fault.py $(DERIV_RESULTS)/7_place_detail.def $(DERIV_BUS_BAD)/bad.def
	@$(PYTHON) checks/floorplan_check.py --def $(DERIV_BUS_BAD)/bad.def --record $(DERIV_RESULTS)/floorplan.json \
	  --settings flow/settings.tcl --platform $(PLATFORM_DIR) --bus-reference $(DERIV_BUS_REFERENCE) \
	  > $(DERIV_BUS_BAD)/report.txt 2>&1; status=$$?; cat $(DERIV_BUS_BAD)/report.txt; \
	  test $$status -eq 1 || { echo "tap3-bus-bad: the check did not fail as expected (exit $$status)"; exit 1; }; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" $(DERIV_BUS_BAD)/report.txt || { echo "tap3-bus-bad: no line holds '$$line'"; exit 1; }; \
	  done < tests/cases/bus_offsets/expected.txt; \
	  echo "tap3-bus-bad: the check failed for the planted faults"

# the routed netlist against the derivative's rtl
DERIV_EQUIV_DIR := $(DERIV_DIR)/equiv

.PHONY: tap3-equiv tap3-views
tap3-equiv: tap3-flow
	@mkdir -p $(DERIV_EQUIV_DIR)
	@cp $(DERIV_RESULTS)/9_route.v $(DERIV_EQUIV_DIR)/9_route.v
	@$(DERIV_FLOW) equiv EQUIV_NETLIST=$(DERIV_EQUIV_DIR)/9_route.v EQUIV_DIR=$(DERIV_EQUIV_DIR)

# hand-off views
DERIV_VIEWS_DIR := $(DERIV_DIR)/views

tap3-views: tap3-flow
	@$(DERIV_FLOW) views VIEWS_ODB=$(DERIV_RESULTS)/9_route.odb VIEWS_GDS=$(DERIV_RESULTS)/$(DESIGN).gds \
	  VIEWS_DIR=$(DERIV_VIEWS_DIR) VIEWS_FUNC_SDC=$(SDC_FUNC)

# the routed floorplan of the derivative for the README, beside dpd and the grade
runs/floorplan_routed_3tap.png: tap3-floorplan-image
	cp $(DERIV_DIR)/images/floorplan_routed.png $@

.PHONY: tap3-picture
tap3-picture: runs/floorplan_routed_3tap.png

# Static drop with the derivative placed 15.168 um above a dpd_metal in one
# bus row, where the SoC's VDD stripes cross it at 15.632 + 21.6k um in place
# of 9.2 + 21.6k um. A copy of the settings and of the configuration takes
# the other grid, so the signed-off configuration stays as it is.
DERIV_BUSROW_DIR := $(DERIV_DIR)/busrow
DERIV_BUSROW_OFFSET := 15.632

.PHONY: tap3-busrow-ir
tap3-busrow-ir: $(DERIV_RESULTS)/9_route.def
	@mkdir -p $(DERIV_BUSROW_DIR)
	sed 's/^set soc_m8_stripe {\([^ ]*\) \([^ ]*\) \([^ ]*\) [^}]*}/set soc_m8_stripe {\1 \2 \3 $(DERIV_BUSROW_OFFSET)}/' flow/settings.tcl \
	  > $(DERIV_BUSROW_DIR)/settings.tcl
	grep -q "^set soc_m8_stripe {.* $(DERIV_BUSROW_OFFSET)}" $(DERIV_BUSROW_DIR)/settings.tcl
	cp signoff/$(DERIV).toml $(DERIV_BUSROW_DIR)/$(DERIV)_busrow.toml
	$(PYTHON) flow/power_sources.py --settings $(DERIV_BUSROW_DIR)/settings.tcl --def $(DERIV_RESULTS)/9_route.def \
	  --config $(DERIV_BUSROW_DIR)/$(DERIV)_busrow.toml < /dev/null
	$(SIGNOFF) run $(DERIV_BUSROW_DIR)/$(DERIV)_busrow.toml --only power,ir --out build/signoff/tap3-busrow
