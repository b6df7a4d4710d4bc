# The derivatives have the function of dpd_metal with another NUM_TAPS: the
# three-tap dpd_3tap and the four-tap dpd_4tap. The tree of each is another
# copy with the patches of eco/ and eco/metal/ applied, then those of its own
# patch set, which set the default of the top's NUM_TAPS and the model's tap
# count. Each is synthesized and laid out afresh at the base clocks in folders
# of its own, with the floorplan rules of dpd applied to its own netlist, so
# its outline and pins are its own. One set of rules below serves both, with
# the tap count as a setting:
#   $(1) the short name of the make targets and the build folder (tap3, tap4)
#   $(2) the level, named like its sign-off configuration (dpd_3tap)
#   $(3) the tap count
#   $(4) the patch files of the derivative
# The three-tap patch set lies in derivative/ and the four-tap set in
# derivative/tap4/.

# the bus pins keep the offsets of the routed dpd_metal
DERIV_BUS_REFERENCE := $(METAL_RESULTS)/11_metal.def

define derivative_rules
$(1)_DIR := build/$(1)
$(1)_SRC := build/$(1)/src
$(1)_DESIGN_JSON := build/$(1)/design.json

build/$(1)/tree.sha256: FORCE
	$$(call refresh_stamp,$$(ECO_COPIED) $$(ECO_PATCHES) $$(METAL_PATCHES) $(4) eco/design_json.py,"derivative tree")

build/$(1)/design.json: build/$(1)/tree.sha256
	@rm -rf build/$(1)/src
	@mkdir -p build/$(1)/src
	@cp --parents $$(ECO_COPIED) build/$(1)/src
	@$$(foreach patch,$$(ECO_PATCHES) $$(METAL_PATCHES) $(4),echo "derivative: applying $$(patch)"; \
	  patch -p1 --no-backup-if-mismatch -d build/$(1)/src < $$(patch) || exit 1;)
	@grep -q "parameter int unsigned NUM_TAPS = $(3)$$$$" build/$(1)/src/rtl/dpd.sv \
	  || { echo "derivative: the top's NUM_TAPS is not $(3) after the patches"; exit 1; }
	@grep -q "localparam int NUM_TAPS = $(3);" build/$(1)/src/model/dpd_model.sv \
	  || { echo "derivative: the model's NUM_TAPS is not $(3) after the patches"; exit 1; }
	@$$(PYTHON) eco/design_json.py --in build/$(1)/src/design.json --prefix build/$(1)/src --out $$@

# every make of the derivative's own steps names all of its folders, files
# and constraints, so that no step of it falls back on those of dpd; the
# floorplan is sized from its own netlist, at the tap count that the patched
# top gives by default
$(1)_VARS := DESIGN_JSON=build/$(1)/design.json SYNTH_DIR=build/$(1)/synth SDC_FUNC=$$(SDC_FUNC) NUM_TAPS=$(3) \
  RESULTS_DIR=build/$(1)/flow REPORTS_DIR=build/$(1)/flow/reports LOG_DIR=build/$(1)/flow/logs \
  SYNTH_NETLIST_FILES=build/$(1)/synth/$$(DESIGN).v SDC_FILE=$$(SDC_FUNC) FLOORPLAN_SIZES= \
  IMAGE_DIR=build/$(1)/images PICTURE_DIR=build/$(1)/picture FLOW_BUS_REFERENCE=$$(DERIV_BUS_REFERENCE)
$(1)_FLOW = $$(MAKE) --no-print-directory $$($(1)_VARS)

ifneq ($$(SYNTH_DIR),build/$(1)/synth)
build/$(1)/synth/$$(DESIGN).v: build/$(1)/design.json FORCE
	@$$(MAKE) --no-print-directory synth $$($(1)_VARS)
endif

.PHONY: $(1)-tree $(1)-synth $(1)-bench
$(1)-tree: build/$(1)/design.json

$(1)-synth: build/$(1)/synth/$$(DESIGN).v

$(1)-bench: build/$(1)/design.json
	@$$(MAKE) --no-print-directory bench $$($(1)_VARS) TB_DIR=build/$(1)/tb

# the layout, stage by stage as for dpd
ifneq ($$(RESULTS_DIR),build/$(1)/flow)
.PHONY: $(1)-place $(1)-flow $(1)-check $(1)-classes $(1)-floorplan-image
$(1)-place: build/$(1)/synth/$$(DESIGN).v $$(DERIV_BUS_REFERENCE)
	@$$($(1)_FLOW) flow-timing flow-images flow-check

$(1)-flow: build/$(1)/synth/$$(DESIGN).v
	@$$($(1)_FLOW) flow-timing flow-images flow-final

$(1)-check: build/$(1)/synth/$$(DESIGN).v $$(DERIV_BUS_REFERENCE)
	@$$($(1)_FLOW) flow-check

$(1)-classes: build/$(1)/synth/$$(DESIGN).v
	@$$($(1)_FLOW) flow-classes

$(1)-floorplan-image: build/$(1)/synth/$$(DESIGN).v
	@$$($(1)_FLOW) flow-floorplan-image
endif

# The check must fail on a copy of the placed layout with one bus pin a track
# off and another on the wrong layer.
.PHONY: $(1)-bus-bad
$(1)-bus-bad: $(1)-place
	@mkdir -p build/$(1)/bad/bus_offsets
	$$(PYTHON) tests/cases/bus_offsets/plant_fault.py build/$(1)/flow/7_place_detail.def build/$(1)/bad/bus_offsets/bad.def
	@$$(PYTHON) checks/floorplan_check.py --def build/$(1)/bad/bus_offsets/bad.def --record build/$(1)/flow/floorplan.json \
	  --settings flow/settings.tcl --platform $$(PLATFORM_DIR) --bus-reference $$(DERIV_BUS_REFERENCE) \
	  > build/$(1)/bad/bus_offsets/report.txt 2>&1; status=$$$$?; cat build/$(1)/bad/bus_offsets/report.txt; \
	  test $$$$status -eq 1 || { echo "$(1)-bus-bad: the check did not fail as expected (exit $$$$status)"; exit 1; }; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$$$line" build/$(1)/bad/bus_offsets/report.txt || { echo "$(1)-bus-bad: no line holds '$$$$line'"; exit 1; }; \
	  done < tests/cases/bus_offsets/expected.txt; \
	  echo "$(1)-bus-bad: the check failed for the planted faults"

# the routed netlist against the derivative's rtl, and the hand-off views
.PHONY: $(1)-equiv $(1)-views
$(1)-equiv: $(1)-flow
	@mkdir -p build/$(1)/equiv
	@cp build/$(1)/flow/9_route.v build/$(1)/equiv/9_route.v
	@$$($(1)_FLOW) equiv EQUIV_NETLIST=build/$(1)/equiv/9_route.v EQUIV_DIR=build/$(1)/equiv

$(1)-views: $(1)-flow
	@$$($(1)_FLOW) views VIEWS_ODB=build/$(1)/flow/9_route.odb VIEWS_GDS=build/$(1)/flow/$$(DESIGN).gds \
	  VIEWS_DIR=build/$(1)/views VIEWS_FUNC_SDC=$$(SDC_FUNC)

# Supply crossings in the bus row. In the SoC the derivative stands in one
# bus row with a dpd_metal, its origin as far above that block's as lines up
# their bus pins, and the SoC's M8 stripes (flow/settings.tcl, taken in the
# frame of dpd_metal) cross it there. The sources of its sign-off are written
# for that placement from its routed DEF, which is read as it stands. The
# check fails when the configuration holds other sources, and is seen to
# fail on a copy with the sources of a shift of zero.
$(1)_POWER_SOURCES = $$(PYTHON) flow/power_sources.py --settings flow/settings.tcl --def build/$(1)/flow/9_route.def \
  --bus-reference $$(DERIV_BUS_REFERENCE)

.PHONY: $(1)-power-sources $(1)-power-check $(1)-power-bad
$(1)-power-sources:
	$$($(1)_POWER_SOURCES) --config signoff/$(2).toml < /dev/null

$(1)-power-check: build/$(1)/flow/9_route.def $$(DERIV_BUS_REFERENCE)
	$$($(1)_POWER_SOURCES) --config signoff/$(2).toml --check < /dev/null

$(1)-power-bad: build/$(1)/flow/9_route.def $$(DERIV_BUS_REFERENCE)
	@mkdir -p build/$(1)/bad/power_row
	cp signoff/$(2).toml build/$(1)/bad/power_row/$(2).toml
	$$(PYTHON) flow/power_sources.py --settings flow/settings.tcl --def build/$(1)/flow/9_route.def \
	  --config build/$(1)/bad/power_row/$(2).toml < /dev/null
	@$$($(1)_POWER_SOURCES) --config build/$(1)/bad/power_row/$(2).toml --check < /dev/null \
	  > build/$(1)/bad/power_row/report.txt 2>&1; status=$$$$?; cat build/$(1)/bad/power_row/report.txt; \
	  test $$$$status -eq 1 || { echo "$(1)-power-bad: the check did not fail as expected (exit $$$$status)"; exit 1; }; \
	  grep -qF "does not hold the sources of this placement" build/$(1)/bad/power_row/report.txt \
	    || { echo "$(1)-power-bad: the report does not name the sources"; exit 1; }; \
	  echo "$(1)-power-bad: the check failed on the sources of a shift of zero"

# Review row D3: a copy of the tree whose AXI decode takes only bits 13:12 of
# the tap index, with every tap index up to 4 mapped, aliases the tap 4 region
# onto tap 0. The register run must fail on it.
.PHONY: $(1)-alias-bad
$(1)-alias-bad: build/$(1)/design.json
	@rm -rf build/$(1)/bad/alias
	@mkdir -p build/$(1)/bad/alias
	@cp -r build/$(1)/src build/$(1)/bad/alias/src
	sed -i -e "s/(tap_index < TAP_LIMIT)/(tap_index < 3'd5)/" -e "s/(tap_index == 3'(k))/(tap_index[1:0] == 2'(k))/" \
	  build/$(1)/bad/alias/src/rtl/dpd_axi.sv
	@grep -q "tap_index\[1:0\] == 2'(k)" build/$(1)/bad/alias/src/rtl/dpd_axi.sv && grep -q "tap_index < 3'd5" build/$(1)/bad/alias/src/rtl/dpd_axi.sv \
	  || { echo "$(1)-alias-bad: the decode was not found to plant the fault"; exit 1; }
	@$$(PYTHON) eco/design_json.py --in build/$(1)/bad/alias/src/design.json --prefix build/$(1)/bad/alias/src \
	  --out build/$(1)/bad/alias/design.json
	@$$(MAKE) --no-print-directory build/$(1)/bad/alias/tb/files.f DESIGN_JSON=build/$(1)/bad/alias/design.json TB_DIR=build/$(1)/bad/alias/tb
	@$$(SIM) -f build/$(1)/bad/alias/tb/files.f --top dpd_tb --seed 1 --timescale 1ns/1ps +test=regs +seed=8 \
	  +period_ns=$$(TB_PERIOD_NS) > build/$(1)/bad/alias/regs.log 2>&1; \
	  grep -m 12 'ERROR\|BENCH' build/$(1)/bad/alias/regs.log; \
	  grep -q '^BENCH PASS' build/$(1)/bad/alias/regs.log && { echo "$(1)-alias-bad: the register run passed"; exit 1; }; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$$$line" build/$(1)/bad/alias/regs.log || { echo "$(1)-alias-bad: no line holds '$$$$line'"; exit 1; }; \
	  done < tests/cases/tap_alias/expected.txt; \
	  echo "$(1)-alias-bad: the register run failed on the aliased decode"

# the routed floorplan for the README, beside dpd and the grade
runs/floorplan_routed_$(3)tap.png: $(1)-floorplan-image
	cp build/$(1)/images/floorplan_routed.png $$@

.PHONY: $(1)-picture
$(1)-picture: runs/floorplan_routed_$(3)tap.png
endef

$(eval $(call derivative_rules,tap3,dpd_3tap,3,$(sort $(wildcard derivative/*.patch))))
$(eval $(call derivative_rules,tap4,dpd_4tap,4,$(sort $(wildcard derivative/tap4/*.patch))))
