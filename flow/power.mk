POWER_CONFIG ?= signoff/$(DESIGN).toml
POWER_DEF ?= $(RESULTS_DIR)/9_route.def
POWER_BAD_DIR := $(RESULTS_DIR)/bad/power_sources
POWER_SOURCES = $(PYTHON) flow/power_sources.py --settings flow/settings.tcl
IR_RUN ?= build/signoff/$(DESIGN)

.PHONY: power-sources power-sources-bad power-map power-breakdown

# the routed DEF is read as it stands, since a rule on it would rebuild the layout
power-sources:
	$(POWER_SOURCES) --def $(POWER_DEF) --config $(POWER_CONFIG) < /dev/null

# the script must refuse every planted fault and leave the configuration as it was
power-sources-bad:
	@mkdir -p $(POWER_BAD_DIR)
	@while read -r fault message; do \
	  $(PYTHON) tests/cases/power_sources/plant_fault.py $$fault $(POWER_DEF) $(POWER_BAD_DIR)/$$fault.def < /dev/null || exit 1; \
	  cp $(POWER_CONFIG) $(POWER_BAD_DIR)/$$fault.toml; \
	  $(POWER_SOURCES) --def $(POWER_BAD_DIR)/$$fault.def --config $(POWER_BAD_DIR)/$$fault.toml < /dev/null > $(POWER_BAD_DIR)/$$fault.txt 2>&1; status=$$?; \
	  cat $(POWER_BAD_DIR)/$$fault.txt; \
	  test $$status -ne 0 || { echo "power-sources-bad: $$fault was not refused"; exit 1; }; \
	  grep -qF -- "$$message" $(POWER_BAD_DIR)/$$fault.txt || { echo "power-sources-bad: $$fault gave no line with '$$message'"; exit 1; }; \
	  cmp -s $(POWER_CONFIG) $(POWER_BAD_DIR)/$$fault.toml || { echo "power-sources-bad: $$fault changed the configuration"; exit 1; }; \
	  rm -f $(POWER_BAD_DIR)/$$fault.def; \
	done < tests/cases/power_sources/expected.txt; \
	echo "power-sources-bad: every planted fault was refused"

# drop map of one sign-off run, on the layout and configuration that it read
power-map:
	$(PYTHON) flow/ir_map.py --ir $(IR_RUN)/ir --def $(POWER_DEF) --config $(POWER_CONFIG) \
	  --platform $(PLATFORM_DIR) --out runs/ir_drop_$(notdir $(IR_RUN)).png

# power of one sign-off run by unit and kind of cell, on the layout that it read
POWER_TABLES ?= build/power
power-breakdown:
	@mkdir -p $(POWER_TABLES)
	$(PYTHON) flow/power_breakdown.py --instances $(IR_RUN)/power/instances.tsv --def $(POWER_DEF) \
	  --platform $(PLATFORM_DIR) --report $(IR_RUN)/report.json --label $(notdir $(IR_RUN)) --buffers --slvt \
	  --out $(POWER_TABLES)/$(notdir $(IR_RUN)).rst --tsv $(POWER_TABLES)/$(notdir $(IR_RUN)).tsv
