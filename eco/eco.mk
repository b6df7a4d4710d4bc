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
