# The speed grade dpd_1g25 has the function of dpd_metal and is laid out
# afresh at its own period. Its tree is another copy with the patches of eco/
# and eco/metal/ applied, then those of grade/, and it runs the same flow in
# folders of its own, on the outline and columns of dpd.
GRADE := dpd_1g25
GRADE_DIR ?= build/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_DESIGN_JSON := $(GRADE_DIR)/design.json
GRADE_SDC := constraints/$(GRADE).sdc
GRADE_PERIODS := clk=0.8 axi_clk=1.6

$(GRADE_DIR)/tree.sha256: FORCE
	$(call refresh_stamp,$(ECO_COPIED) $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES) eco/design_json.py,"grade tree" "$(GRADE_PERIODS)" "$(GRADE_SDC)")

$(GRADE_DESIGN_JSON): $(GRADE_DIR)/tree.sha256
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	@cp --parents $(ECO_COPIED) $(GRADE_SRC)
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES); do \
	  echo "grade: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	@$(PYTHON) eco/design_json.py --in $(GRADE_SRC)/design.json --prefix $(GRADE_SRC) --out $@ \
	  $(addprefix --period ,$(GRADE_PERIODS)) --sdc $(GRADE_SDC)

# synthesis at the grade's period
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_NETLIST := $(GRADE_SYNTH_DIR)/$(DESIGN).v

# every make of the grade's own steps names all of its folders, files and
# constraints, so that no step of it falls back on those of dpd
GRADE_RESULTS := $(GRADE_DIR)/flow
GRADE_SIZES := $(RESULTS_DIR)/floorplan_sizes.tcl
GRADE_VARS = DESIGN_JSON=$(GRADE_DESIGN_JSON) SYNTH_DIR=$(GRADE_SYNTH_DIR) SDC_FUNC=$(GRADE_SDC) \
  RESULTS_DIR=$(GRADE_RESULTS) REPORTS_DIR=$(GRADE_RESULTS)/reports SYNTH_NETLIST_FILES=$(GRADE_NETLIST) \
  SDC_FILE=$(GRADE_SDC) FLOORPLAN_SIZES=$(GRADE_SIZES) IMAGE_DIR=$(GRADE_DIR)/images PICTURE_DIR=$(GRADE_DIR)/picture

ifneq ($(SYNTH_DIR),$(GRADE_SYNTH_DIR))
$(GRADE_NETLIST): $(GRADE_DESIGN_JSON) FORCE
	@$(MAKE) --no-print-directory synth $(GRADE_VARS)
endif

.PHONY: grade-tree grade-synth grade-bench
grade-tree: $(GRADE_DESIGN_JSON)

grade-synth: $(GRADE_NETLIST)

grade-bench: $(GRADE_DESIGN_JSON)
	@$(MAKE) --no-print-directory bench $(GRADE_VARS) TB_DIR=$(GRADE_DIR)/tb TB_PERIOD_NS=0.8

# the layout, stage by stage as for dpd
GRADE_FLOW = $(MAKE) --no-print-directory $(GRADE_VARS)

ifneq ($(RESULTS_DIR),$(GRADE_RESULTS))
.PHONY: grade-place grade-flow grade-check grade-classes grade-read-paths grade-floorplan-image
grade-place: $(GRADE_NETLIST) $(GRADE_SIZES)
	@$(GRADE_FLOW) flow-timing flow-images flow-check

grade-flow: $(GRADE_NETLIST) $(GRADE_SIZES)
	@$(GRADE_FLOW) flow-timing flow-images flow-final

grade-check: $(GRADE_NETLIST) $(GRADE_SIZES)
	@$(GRADE_FLOW) flow-check

grade-classes: $(GRADE_NETLIST) $(GRADE_SIZES)
	@$(GRADE_FLOW) flow-classes

grade-read-paths: $(GRADE_NETLIST) $(GRADE_SIZES)
	@$(GRADE_FLOW) flow-read-paths

grade-floorplan-image: $(GRADE_NETLIST) $(GRADE_SIZES)
	@$(GRADE_FLOW) flow-floorplan-image
endif

# the routed netlist against the grade's rtl
GRADE_EQUIV_DIR := $(GRADE_DIR)/equiv

.PHONY: grade-equiv grade-views
grade-equiv: grade-flow
	@mkdir -p $(GRADE_EQUIV_DIR)
	@cp $(GRADE_RESULTS)/9_route.v $(GRADE_EQUIV_DIR)/9_route.v
	@$(GRADE_FLOW) equiv EQUIV_NETLIST=$(GRADE_EQUIV_DIR)/9_route.v EQUIV_DIR=$(GRADE_EQUIV_DIR)

# hand-off views at the grade's period
GRADE_VIEWS_DIR := $(GRADE_DIR)/views

grade-views: grade-flow
	@$(GRADE_FLOW) views VIEWS_ODB=$(GRADE_RESULTS)/9_route.odb VIEWS_GDS=$(GRADE_RESULTS)/$(DESIGN).gds \
	  VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEWS_FUNC_SDC=$(GRADE_SDC)

# directed test of the tap read skip, on one tap with its wrappers and models
GRADE_TAP_READS_DIR := $(GRADE_DIR)/tap_reads
GRADE_TAP_READS_BAD := $(GRADE_DIR)/bad/tap_reads
GRADE_TAP_READS_BENCH := $(abspath checks/tap_reads_tb.sv)
GRADE_TAP_READS_RTL := dpd_clock_gate.sv dpd_sram_256x64.sv dpd_multiplier.sv dpd_tap.sv
GRADE_TAP_READS_MODELS := $(abspath $(addprefix $(GRADE_SRC)/sim/,ICGx1_ASAP7_75t_L.sv fakeram_256x64.v))
GRADE_TAP_READS_FAULTS := $(sort $(wildcard tests/cases/tap_reads/*.patch))
GRADE_TAP_READS_TIMEOUT := 600

.PHONY: grade-tap-reads grade-tap-reads-bad

# The bench goes first in the list, so that its time scale holds for the
# files after it.
grade-tap-reads: $(GRADE_DESIGN_JSON)
	@mkdir -p $(GRADE_TAP_READS_DIR)
	@printf '%s\n' $(GRADE_TAP_READS_BENCH) $(abspath $(addprefix $(GRADE_SRC)/rtl/,$(GRADE_TAP_READS_RTL))) $(GRADE_TAP_READS_MODELS) \
	  > $(GRADE_TAP_READS_DIR)/files.f
	@timeout $(GRADE_TAP_READS_TIMEOUT) $(SIM_RUN) tap_reads_tb $(GRADE_TAP_READS_DIR)/files.f 1 \
	  > $(GRADE_TAP_READS_DIR)/simulation.log 2>&1; status=$$?; \
	  cat $(GRADE_TAP_READS_DIR)/simulation.log; \
	  test $$status -eq 0 || { echo "grade-tap-reads: the simulation exited with $$status"; exit 1; }; \
	  grep -q '^TAP READS PASS' $(GRADE_TAP_READS_DIR)/simulation.log \
	    || { echo "grade-tap-reads: the log holds no TAP READS PASS"; exit 1; }

# Each planted fault of tests/cases/tap_reads is applied to a copy of the
# grade's rtl, and the bench must exit 1 and print every line that
# expected.txt gives for the fault, as "FAULT: TEXT".
grade-tap-reads-bad: $(GRADE_DESIGN_JSON)
	@test -n "$(GRADE_TAP_READS_FAULTS)" || { echo "grade-tap-reads-bad: tests/cases/tap_reads holds no fault"; exit 1; }
	@for fault in $(GRADE_TAP_READS_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  run=$(GRADE_TAP_READS_BAD)/$$name; \
	  rm -rf $$run; \
	  mkdir -p $$run; \
	  cp -r $(GRADE_SRC)/rtl $$run/; \
	  patch -s -d $$run -p1 < $$fault || { echo "tap_reads bad case $$name: the fault does not apply"; exit 1; }; \
	  printf '%s\n' $(GRADE_TAP_READS_BENCH) $(addprefix $(abspath $(GRADE_TAP_READS_BAD))/$$name/rtl/,$(GRADE_TAP_READS_RTL)) \
	    $(GRADE_TAP_READS_MODELS) > $$run/files.f; \
	  timeout $(GRADE_TAP_READS_TIMEOUT) $(SIM_RUN) tap_reads_tb $$run/files.f 1 > $$run/simulation.log 2>&1; status=$$?; \
	  echo "tap_reads bad case $$name:"; \
	  grep -E 'FAIL|TAP READS' $$run/simulation.log; \
	  test $$status -eq 1 || { echo "tap_reads bad case $$name: the bench did not fail as expected (exit $$status)"; exit 1; }; \
	  sed -n "s/^$$name: //p" tests/cases/tap_reads/expected.txt > $$run/expected.txt; \
	  test -s $$run/expected.txt || { echo "tap_reads bad case $$name: expected.txt has no line for it"; exit 1; }; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" $$run/simulation.log || { echo "tap_reads bad case $$name: no line holds '$$line'"; exit 1; }; \
	  done < $$run/expected.txt; \
	  echo "tap_reads bad case $$name: the bench failed for the planted fault"; \
	done
	@for name in $$(sed -n 's/^\([^:]*\): .*/\1/p' tests/cases/tap_reads/expected.txt | sort -u); do \
	  test -f tests/cases/tap_reads/$$name.patch || { echo "tap_reads bad case $$name: expected.txt names no existing fault"; exit 1; }; \
	done

# the routed floorplan of the grade for the README, beside that of dpd
runs/floorplan_routed_1g25.png: grade-floorplan-image
	cp $(GRADE_DIR)/images/floorplan_routed.png $@

.PHONY: grade-picture
grade-picture: runs/floorplan_routed_1g25.png
