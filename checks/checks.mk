CHECKS_DIR ?= build/checks
CHECKS_BAD_DIR := $(CHECKS_DIR)/bad
PYTHON ?= python3

# the routed layout by default, the placed one being 7_place_detail; a % in
# CHECK_TREE_SPEF stands for the corner
CHECK_NETLIST ?= $(RESULTS_DIR)/9_route.v
CHECK_DESIGN_JSON ?= $(DESIGN_JSON)
CHECK_DEF ?= $(RESULTS_DIR)/9_route.def
CHECK_TREE_ODB ?= $(RESULTS_DIR)/9_route.odb
CHECK_TREE_SPEF ?=
CHECK_TREE_CORNERS ?= SS FF
CHECK_TREE_SDC ?= constraints/dpd_func.sdc

CHECK_LIBERTY := $(foreach vt,L R SL,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*))
CHECK_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
MACRO_MODELS := sim/fakeram_256x64.v sim/fakeram7_2048x39.v
RTL_MODELS := sim/ICGx1_ASAP7_75t_L.sv $(MACRO_MODELS)

CHECKS := check-scan-shift check-reset-x check-slvt-share check-utilization check-clock-tree
CHECKS_BAD := $(addsuffix -bad,$(CHECKS))

.PHONY: checks checks-bad $(CHECKS) $(CHECKS_BAD)

# every check runs, and any failure fails
checks checks-bad:
	@failed=0; \
	for check in $(if $(filter checks,$@),$(CHECKS),$(CHECKS_BAD)); do \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "$@: $$check FAILED"; }; \
	done; \
	test $$failed -eq 0

# a check's report is kept beside its output, and its status is the make status
define run_check
	@mkdir -p $(CHECKS_DIR)/$(1)
	@$(2) > $(CHECKS_DIR)/$(1)/report.txt 2>&1; status=$$?; cat $(CHECKS_DIR)/$(1)/report.txt; exit $$status
endef

SCAN_SHIFT = $(PYTHON) checks/scan_shift.py --liberty $(CHECK_LIBERTY) --models $(MACRO_MODELS) \
  --make-models "$(CELL_MODELS)" --simulate "$(SIM_RUN)"
RESET_X = $(PYTHON) checks/reset_x.py --design $(CHECK_DESIGN_JSON) --models $(RTL_MODELS) --simulate "$(SIM_RUN)"
SLVT_SHARE = $(PYTHON) checks/slvt_share.py --max-pct $(SLVT_MAX_PCT)
UTILIZATION = $(PYTHON) checks/utilization.py --lef $(CHECK_LEF) --settings flow/settings.tcl
CLOCK_TREE = PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) checks/clock_tree.tcl < /dev/null

check-scan-shift: $(CHECK_NETLIST)
	$(call run_check,scan_shift,$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --out $(CHECKS_DIR)/scan_shift)

check-reset-x:
	$(call run_check,reset_x,$(RESET_X) --out $(CHECKS_DIR)/reset_x)

check-slvt-share: $(CHECK_NETLIST)
	$(call run_check,slvt_share,$(SLVT_SHARE) --netlist $(CHECK_NETLIST))

check-utilization: $(CHECK_DEF)
	$(call run_check,utilization,$(UTILIZATION) --def $(CHECK_DEF))

# The timer's messages stay in the log of each corner, and the report holds the figures.
check-clock-tree: $(CHECK_TREE_ODB)
	@mkdir -p $(CHECKS_DIR)/clock_tree
	@failed=0; \
	for corner in $(CHECK_TREE_CORNERS); do \
	  rm -f $(CHECKS_DIR)/clock_tree/$$corner.txt; \
	  CLOCK_CORNER=$$corner CLOCK_SDC=$(CHECK_TREE_SDC) CLOCK_ODB=$(CHECK_TREE_ODB) CLOCK_SPEF=$(or $(subst %,$$corner,$(CHECK_TREE_SPEF)),none) CLOCK_OUT=$(CHECKS_DIR)/clock_tree \
	    $(CLOCK_TREE) > $(CHECKS_DIR)/clock_tree/$$corner.log 2>&1 || failed=1; \
	  cat $(CHECKS_DIR)/clock_tree/$$corner.txt 2>/dev/null || { tail -n 5 $(CHECKS_DIR)/clock_tree/$$corner.log; failed=1; }; \
	done; \
	test $$failed -eq 0

# Each check is seen to fail once on a known fault from tests/cases/NAME, and
# the target passes only when the check exits 1 and prints every line of the
# case's expected.txt.
define must_fail
	@mkdir -p $(CHECKS_BAD_DIR)/$(1)
	@$(2) > $(CHECKS_BAD_DIR)/$(1)/report.txt 2>&1; status=$$?; cat $(CHECKS_BAD_DIR)/$(1)/report.txt; \
	  test $$status -eq 1 || { echo "$(1) bad case: the check did not fail as expected (exit $$status)"; exit 1; }; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" $(CHECKS_BAD_DIR)/$(1)/report.txt || { echo "$(1) bad case: no line holds '$$line'"; exit 1; }; \
	  done < tests/cases/$(1)/expected.txt; \
	  echo "$(1) bad case: the check failed for the planted fault"
endef

check-scan-shift-bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_BAD_DIR)/scan_shift
	$(PYTHON) tests/cases/scan_shift/plant_fault.py $(CHECK_NETLIST) $(CHECKS_BAD_DIR)/scan_shift/netlist.v
	$(call must_fail,scan_shift,$(SCAN_SHIFT) --netlist $(CHECKS_BAD_DIR)/scan_shift/netlist.v --out $(CHECKS_BAD_DIR)/scan_shift)

check-reset-x-bad:
	@rm -rf $(CHECKS_BAD_DIR)/reset_x/copy
	@mkdir -p $(CHECKS_BAD_DIR)/reset_x/copy
	@cp -r rtl $(CHECKS_BAD_DIR)/reset_x/copy/
	patch -s -d $(CHECKS_BAD_DIR)/reset_x/copy -p1 < tests/cases/reset_x/unreset_bvalid.patch
	$(call must_fail,reset_x,$(RESET_X) --root $(CHECKS_BAD_DIR)/reset_x/copy --out $(CHECKS_BAD_DIR)/reset_x)

check-slvt-share-bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_BAD_DIR)/slvt_share
	$(PYTHON) tests/cases/slvt_share/plant_slvt.py $(CHECK_NETLIST) $(CHECKS_BAD_DIR)/slvt_share/netlist.v
	$(call must_fail,slvt_share,$(SLVT_SHARE) --netlist $(CHECKS_BAD_DIR)/slvt_share/netlist.v)

check-utilization-bad:
	@mkdir -p $(CHECKS_BAD_DIR)/utilization
	$(PYTHON) tests/cases/utilization/make_bad.py $(CHECKS_BAD_DIR)/utilization/bad.def
	$(call must_fail,utilization,$(UTILIZATION) --def $(CHECKS_BAD_DIR)/utilization/bad.def)

# The skew is planted in the database after the clock tree, whose unrouted
# buffers need no extraction, and it proves something only where that tree passes.
CHECK_TREE_BAD_BASE ?= $(RESULTS_DIR)/8_clock.odb

check-clock-tree-bad: $(CHECK_TREE_BAD_BASE)
	@mkdir -p $(CHECKS_BAD_DIR)/clock_tree
	@CLOCK_CORNER=SS CLOCK_ODB=$(CHECK_TREE_BAD_BASE) CLOCK_OUT=$(CHECKS_BAD_DIR)/clock_tree $(CLOCK_TREE) \
	  > $(CHECKS_BAD_DIR)/clock_tree/base.log 2>&1 \
	  || { grep -E '^(PASS|FAIL)' $(CHECKS_BAD_DIR)/clock_tree/base.log; \
	       echo "clock_tree bad case: $(CHECK_TREE_BAD_BASE) does not pass, so no planted fault can be judged"; exit 1; }
	@rm -f $(CHECKS_BAD_DIR)/clock_tree/skew.odb
	PLANT_IN=$(CHECK_TREE_BAD_BASE) PLANT_OUT=$(CHECKS_BAD_DIR)/clock_tree/skew.odb $(PNR) tests/cases/clock_tree/plant_skew.tcl \
	  < /dev/null > $(CHECKS_BAD_DIR)/clock_tree/plant.log 2>&1 && test -f $(CHECKS_BAD_DIR)/clock_tree/skew.odb \
	  || { tail -n 5 $(CHECKS_BAD_DIR)/clock_tree/plant.log; exit 1; }
	$(call must_fail,clock_tree,CLOCK_CORNER=SS CLOCK_ODB=$(CHECKS_BAD_DIR)/clock_tree/skew.odb CLOCK_OUT=$(CHECKS_BAD_DIR)/clock_tree $(CLOCK_TREE))

# Sign-off rebuilds every result and stops at the first build step that
# fails, since nothing after it would mean anything. The levels are then
# signed off one at a time with the release bars, because a whole run takes
# most of the machine, and the own checks run on the routed layout of each
# level. All of these run, and any failure fails.
SIGNOFF_CONFIGS ?= $(filter-out %.limits.toml,$(wildcard signoff/*.toml))
SIGNOFF_ARGS ?= --release
SIGNOFF_BUILD ?= synth flow-final views route-equiv eco-flow eco-views eco-equiv metal-flow metal-views metal-equiv \
  grade-flow grade-views grade-equiv tap3-flow tap3-views tap3-equiv tap4-flow tap4-views tap4-equiv \
  tap4m-flow tap4m-views tap4m-equiv
SIGNOFF_LAYOUT := CHECK_TREE_SPEF=$(VIEWS_DIR)/dpd_%.spef
SIGNOFF_CHECKS := $(CHECKS) flow-check
SIGNOFF_ECO_LAYOUT := CHECK_DESIGN_JSON=build/eco/design.json CHECKS_DIR=build/checks/eco \
  CHECK_NETLIST=build/eco/flow/10_eco.v CHECK_DEF=build/eco/flow/10_eco.def \
  CHECK_TREE_ODB=build/eco/flow/10_eco.odb CHECK_TREE_SPEF=build/eco/views/dpd_%.spef
SIGNOFF_ECO_CHECKS := $(CHECKS) eco-flow-check
SIGNOFF_METAL_LAYOUT := CHECK_DESIGN_JSON=build/metal/design.json CHECKS_DIR=build/checks/metal \
  CHECK_NETLIST=build/metal/flow/11_metal.v CHECK_DEF=build/metal/flow/11_metal.def \
  CHECK_TREE_ODB=build/metal/flow/11_metal.odb CHECK_TREE_SPEF=build/metal/views/dpd_%.spef
SIGNOFF_METAL_CHECKS := $(CHECKS) metal-flow-check
SIGNOFF_GRADE_LAYOUT := CHECK_DESIGN_JSON=build/grade/design.json CHECKS_DIR=build/checks/grade \
  CHECK_NETLIST=build/grade/flow/9_route.v CHECK_DEF=build/grade/flow/9_route.def \
  CHECK_TREE_ODB=build/grade/flow/9_route.odb CHECK_TREE_SPEF=build/grade/views/dpd_%.spef \
  CHECK_TREE_SDC=constraints/dpd_1g25.sdc
SIGNOFF_GRADE_CHECKS := $(CHECKS) grade-check grade-tap-reads
SIGNOFF_TAP3_LAYOUT := CHECK_DESIGN_JSON=build/tap3/design.json CHECKS_DIR=build/checks/tap3 \
  CHECK_NETLIST=build/tap3/flow/9_route.v CHECK_DEF=build/tap3/flow/9_route.def \
  CHECK_TREE_ODB=build/tap3/flow/9_route.odb CHECK_TREE_SPEF=build/tap3/views/dpd_%.spef
SIGNOFF_TAP3_CHECKS := $(CHECKS) tap3-check tap3-bus-bad tap3-power-check tap3-power-bad tap3-alias-bad
SIGNOFF_TAP4_LAYOUT := CHECK_DESIGN_JSON=build/tap4/design.json CHECKS_DIR=build/checks/tap4 \
  CHECK_NETLIST=build/tap4/flow/9_route.v CHECK_DEF=build/tap4/flow/9_route.def \
  CHECK_TREE_ODB=build/tap4/flow/9_route.odb CHECK_TREE_SPEF=build/tap4/views/dpd_%.spef
SIGNOFF_TAP4_CHECKS := $(CHECKS) tap4-check tap4-bus-bad tap4-power-check tap4-power-bad tap4-alias-bad
SIGNOFF_TAP4M_LAYOUT := CHECK_DESIGN_JSON=build/tap4m/design.json CHECKS_DIR=build/checks/tap4m \
  CHECK_NETLIST=build/tap4m/flow/11_metal.v CHECK_DEF=build/tap4m/flow/11_metal.def \
  CHECK_TREE_ODB=build/tap4m/flow/11_metal.odb CHECK_TREE_SPEF=build/tap4m/views/dpd_%.spef
SIGNOFF_TAP4M_CHECKS := $(CHECKS) tap4m-check tap4m-power-check tap4m-settings-bad

.PHONY: signoff-all eco-flow-check metal-flow-check
signoff: signoff-all

# the floorplan and scan targets on the changed layout, against the frozen record
eco-flow-check: build/eco/flow/10_eco.def
	$(PYTHON) checks/floorplan_check.py --def build/eco/flow/10_eco.def \
	  --record $(RESULTS_DIR)/floorplan.json --settings flow/settings.tcl --platform $(PLATFORM_DIR)

metal-flow-check: build/metal/flow/11_metal.def
	$(PYTHON) checks/floorplan_check.py --def build/metal/flow/11_metal.def \
	  --record $(RESULTS_DIR)/floorplan.json --settings flow/settings.tcl --platform $(PLATFORM_DIR)

signoff-all:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD)
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "signoff: $$config"; \
	  $(SIGNOFF) run $$config $(SIGNOFF_ARGS) || { failed=$$((failed + 1)); echo "signoff: $$config FAILED"; }; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_LAYOUT) || { failed=$$((failed + 1)); echo "signoff: $$check FAILED"; }; \
	done; \
	for check in $(SIGNOFF_ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_ECO_LAYOUT) || { failed=$$((failed + 1)); echo "signoff: $$check FAILED on dpd_eco"; }; \
	done; \
	for check in $(SIGNOFF_METAL_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_METAL_LAYOUT) || { failed=$$((failed + 1)); echo "signoff: $$check FAILED on dpd_metal"; }; \
	done; \
	for check in $(SIGNOFF_GRADE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_GRADE_LAYOUT) || { failed=$$((failed + 1)); echo "signoff: $$check FAILED on dpd_1g25"; }; \
	done; \
	for check in $(SIGNOFF_TAP3_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_TAP3_LAYOUT) || { failed=$$((failed + 1)); echo "signoff: $$check FAILED on dpd_3tap"; }; \
	done; \
	for check in $(SIGNOFF_TAP4_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_TAP4_LAYOUT) || { failed=$$((failed + 1)); echo "signoff: $$check FAILED on dpd_4tap"; }; \
	done; \
	for check in $(SIGNOFF_TAP4M_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_TAP4M_LAYOUT) || { failed=$$((failed + 1)); echo "signoff: $$check FAILED on dpd_4tap_metal"; }; \
	done; \
	echo "signoff: $$failed failed"; \
	test $$failed -eq 0
