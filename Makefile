DESIGN := dpd
DESIGN_JSON ?= design.json
NUM_TAPS ?= 5
THREADS ?= 4
SLVT_MAX_PCT ?= 28

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# slow corner, lvt first for the units and the flops, macros last
vt_liberty = $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)VT_SS_nldm_*.lib.gz))
SLOW_LIBERTY := $(call vt_liberty,L) $(call vt_liberty,R) $(call vt_liberty,SL) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_2048x39.lib

SDC_FUNC := constraints/dpd_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))

SYNTH_DIR ?= build/synth
EQUIV_DIR ?= build/eq
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages

include tools/tools.mk

.PHONY: all synth synth-sweep equiv signoff clean FORCE
.DELETE_ON_ERROR:

all: synth equiv

# build/ outlives checkouts, so a stage is redone when the content of its
# inputs changes. A stamp holds their hashes and is rewritten only then.
define refresh_stamp
@mkdir -p $(@D)
@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing" >&2; exit 1; }
@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call refresh_stamp,$(DESIGN_JSON) $(RTL_FILES) $(SDC_FUNC) $(FLOW_SDC_SOURCED) tools/synth.tcl $(SLOW_LIBERTY),"num_taps $(NUM_TAPS)" "slvt_max_pct $(SLVT_MAX_PCT)" "$(SYNTH_VERSION)")

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis of $(DESIGN), NUM_TAPS=$(NUM_TAPS), log in $(SYNTH_DIR)/synth.log"
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/sources.f
	@$(SYNTH) top $(DESIGN) num_taps $(NUM_TAPS) threads $(THREADS) sources $(SYNTH_DIR)/sources.f \
	  liberty "$(SLOW_LIBERTY)" sdc $(SDC_FUNC) slvt_max_pct $(SLVT_MAX_PCT) out $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/reports/cell_count.txt

synth-sweep:
	@for taps in 3 4 5; do \
	  $(MAKE) --no-print-directory synth NUM_TAPS=$$taps SYNTH_DIR=build/synth/num_taps_$$taps || exit 1; \
	done

# equivalence of a netlist with the rtl, the synthesized one by default
equiv: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(DESIGN).v FORCE
	$(call refresh_stamp,$(EQUIV_NETLIST) $(SYNTH_DIR)/$(DESIGN).v $(DESIGN_JSON) $(RTL_FILES) tools/equiv.sh tools/strip_port.py $(SLOW_LIBERTY),"num_taps $(NUM_TAPS)" "$(EQUIV_VERSION)")

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	@echo "equivalence of $(EQUIV_NETLIST) with the rtl, log in $(EQUIV_DIR)/equiv.log"
	@rm -f $@
	@$(EQUIV) netlist=$(EQUIV_NETLIST) out=$(EQUIV_DIR) top=$(DESIGN) num_taps=$(NUM_TAPS) \
	  sources=$(SYNTH_DIR)/sources.f stages=$(EQUIV_STAGES) threads=$(THREADS) liberty="$(SLOW_LIBERTY)" \
	  > $(EQUIV_DIR)/equiv.log 2>&1 || { tail -20 $(EQUIV_DIR)/equiv.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/equiv.log
	@cp $< $@

# the routed netlist of dpd against the rtl. The proof reads a copy, so that
# a new layout written meanwhile cannot change its input halfway.
ROUTE_EQUIV_DIR ?= build/eq_route

.PHONY: route-equiv
route-equiv: flow-route
	@mkdir -p $(ROUTE_EQUIV_DIR)
	@cp $(RESULTS_DIR)/9_route.v $(ROUTE_EQUIV_DIR)/9_route.v
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ROUTE_EQUIV_DIR)/9_route.v EQUIV_DIR=$(ROUTE_EQUIV_DIR)

# filled in by the testbench and sign-off makefiles
signoff:

# continuous integration: the function checks, synthesis, the flow through
# placement with its own checks, equivalence of the placed netlist and the
# early sign-off of the placed layout, then the function checks and early
# sign-off of the ECO level, of the metal level, of the speed grade and of the
# three-tap and four-tap derivatives; every step runs, and any failure fails
CI_STEPS := ci-function ci-synth ci-layout ci-equiv ci-early ci-eco-function ci-eco-early \
  ci-metal-function ci-metal-early ci-grade-function ci-grade-tap-reads ci-grade-early \
  ci-tap3-function ci-tap3-early ci-tap4-function ci-tap4-early ci-tap4m-function ci-tap4m-early ci-docs
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_OUT := build/signoff
CI_LOG_DIR := build/ci

# The six synthesis runs and patched trees come first, one at a time. The
# lanes below then share no file that they write, so they run side by side,
# each on its own steps in order, to keep the whole run near 20 minutes.
CI_PREPARE := ci-synth eco-synth metal-synth grade-synth tap3-synth tap4-synth tap4m-synth
CI_LANES := ci-layout,ci-equiv,ci-early ci-function,ci-docs ci-eco-function,ci-eco-early \
  ci-metal-function,ci-metal-early ci-grade-function,ci-grade-tap-reads,ci-grade-early \
  ci-tap3-function,ci-tap3-early ci-tap4-function,ci-tap4-early ci-tap4m-function,ci-tap4m-early

.PHONY: ci $(CI_STEPS)
ci:
	@rm -rf $(CI_LOG_DIR)
	@mkdir -p $(CI_LOG_DIR)
	@failed=0; \
	for step in $(CI_PREPARE); do \
	  $(MAKE) --no-print-directory $$step > $(CI_LOG_DIR)/$$step.log 2>&1; status=$$?; echo $$status > $(CI_LOG_DIR)/$$step.status; \
	  cat $(CI_LOG_DIR)/$$step.log; test $$status -eq 0 || failed=1; \
	done; \
	test $$failed -eq 0 || { echo "ci: a synthesis or tree failed, so no lane ran"; exit 1; }
	@for lane in $(CI_LANES); do \
	  ( for step in $$(echo $$lane | tr , ' '); do \
	      $(MAKE) --no-print-directory $$step > $(CI_LOG_DIR)/$$step.log 2>&1; echo $$? > $(CI_LOG_DIR)/$$step.status; \
	    done ) & \
	done; \
	wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; cat $(CI_LOG_DIR)/$$step.log 2>/dev/null; \
	  if [ "$$(cat $(CI_LOG_DIR)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/ci-function

ci-synth: synth

ci-layout: flow-place flow-timing flow-check flow-check-bad flow-stops-bad

ci-equiv: flow-place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(RESULTS_DIR)/7_place_detail.v EQUIV_DIR=$(EQUIV_DIR)/placed

ci-early: flow-place
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(RESULTS_DIR)/7_place_detail.def --out $(CI_OUT)/ci-early

# the ECO level: function checks on the patched copy, and its constraints on
# the synthesized netlist, since CI does not run the change on a routed layout
ci-eco-function: eco-tree
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/ci-eco-function

ci-eco-early: eco-synth
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml --early build/eco/synth/$(DESIGN).v --out $(CI_OUT)/ci-eco-early

# the metal level, likewise on its own patched copy
ci-metal-function: metal-tree
	$(SIGNOFF) run signoff/$(DESIGN)_metal.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/ci-metal-function

ci-metal-early: metal-synth
	$(SIGNOFF) run signoff/$(DESIGN)_metal.toml --early build/metal/synth/$(DESIGN).v --out $(CI_OUT)/ci-metal-early

# the speed grade on its own tree and its synthesis at 800 ps
ci-grade-function: grade-tree
	$(SIGNOFF) run signoff/$(DESIGN)_1g25.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/ci-grade-function

ci-grade-tap-reads: grade-tap-reads grade-tap-reads-bad

ci-grade-early: grade-synth
	$(SIGNOFF) run signoff/$(DESIGN)_1g25.toml --early build/grade/synth/$(DESIGN).v --out $(CI_OUT)/ci-grade-early

# Every document must build without a warning. The check is seen to fail on
# a document with a short title underline and a malformed table.
DOCS_PYTHON ?= /usr/bin/python3
DOCS := $(shell git ls-files '*.rst' ':!tests/cases' 2>/dev/null || find doc runs tools -name '*.rst')
DOCS_DIR := build/docs

.PHONY: docs docs-bad ci-docs
docs:
	@test -n "$(DOCS)" || { echo "docs: no document found"; exit 1; }
	@mkdir -p $(DOCS_DIR)
	@failed=0; \
	for document in $(DOCS); do \
	  $(DOCS_PYTHON) -m docutils --halt=2 --report=2 $$document /dev/null > $(DOCS_DIR)/report.txt 2>&1 \
	    || { cat $(DOCS_DIR)/report.txt; echo "docs: $$document does not build cleanly"; failed=1; }; \
	done; \
	test $$failed -eq 0 && echo "docs: $(words $(DOCS)) documents build without a warning"

docs-bad:
	@mkdir -p $(DOCS_DIR)
	@$(DOCS_PYTHON) -m docutils --halt=5 --report=2 tests/cases/docs/bad.rst /dev/null > $(DOCS_DIR)/bad.txt 2>&1; \
	  cat $(DOCS_DIR)/bad.txt; \
	  $(MAKE) --no-print-directory docs DOCS=tests/cases/docs/bad.rst > /dev/null 2>&1 && { echo "docs-bad: the check passed a bad document"; exit 1; }; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" $(DOCS_DIR)/bad.txt || { echo "docs-bad: no line holds '$$line'"; exit 1; }; \
	  done < tests/cases/docs/expected.txt; \
	  echo "docs-bad: the check failed on the bad document"

ci-docs: docs docs-bad

# the three-tap derivative on its own tree and its synthesis
ci-tap3-function: tap3-tree
	$(SIGNOFF) run signoff/$(DESIGN)_3tap.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/ci-tap3-function

ci-tap3-early: tap3-synth
	$(SIGNOFF) run signoff/$(DESIGN)_3tap.toml --early build/tap3/synth/$(DESIGN).v --out $(CI_OUT)/ci-tap3-early

# the four-tap derivative likewise
ci-tap4-function: tap4-tree
	$(SIGNOFF) run signoff/$(DESIGN)_4tap.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/ci-tap4-function

ci-tap4-early: tap4-synth
	$(SIGNOFF) run signoff/$(DESIGN)_4tap.toml --early build/tap4/synth/$(DESIGN).v --out $(CI_OUT)/ci-tap4-early

# the metal change of the four-tap derivative, on its own patched copy
ci-tap4m-function: tap4m-tree
	$(SIGNOFF) run signoff/$(DESIGN)_4tap_metal.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/ci-tap4m-function

ci-tap4m-early: tap4m-synth
	$(SIGNOFF) run signoff/$(DESIGN)_4tap_metal.toml --early build/tap4m/synth/$(DESIGN).v --out $(CI_OUT)/ci-tap4m-early

-include flow/flow.mk
-include flow/power.mk
-include tb/tb.mk
-include flow/views.mk
-include checks/checks.mk
-include eco/eco.mk
-include eco/metal.mk
-include grade/grade.mk
-include derivative/derivative.mk
-include derivative/tap4_metal.mk

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR)
