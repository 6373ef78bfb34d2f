# ============================================================================
# source.mk  patched copy of the sources for the ECO
# ============================================================================

# The frozen rtl/, tb/, model/ and tests/ stay as released. The ECO's changes
# are the patches in eco/, applied in name order to a copy, whose own
# generator then writes its case folders again.
ECO_SOURCE        := $(BUILD)/eco/source
ECO_SOURCE_DIRS   := rtl tb model tests
ECO_SOURCE_FILES  := $(sort $(shell find $(ECO_SOURCE_DIRS) -type f -not -path '*/__pycache__/*'))
ECO_PATCHES       := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_DONE   := $(ECO_SOURCE)/source.done

# Patched partition RTL, for the ECO's synthesis and checks. A rule that
# reads it depends on $(ECO_SOURCE_DONE).
ECO_SECTOR_RTL    := $(addprefix $(ECO_SOURCE)/,$(SECTOR_RTL))

# ----------------------------------------------------------------------------
# Copy, patch and regenerate
# ----------------------------------------------------------------------------

$(STAMPS)/eco_source.sha: $(ECO_SOURCE_FILES) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_SOURCE_FILES) $(ECO_PATCHES),$(ECO_PATCHES))

# The copy is built beside its place and moved in only when every patch has
# applied and the model has passed, so a failed attempt leaves no copy.
$(ECO_SOURCE_DONE): $(STAMPS)/eco_source.sha
	@rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new && mkdir -p $(ECO_SOURCE).new
	@tar -cf - --exclude=__pycache__ $(ECO_SOURCE_DIRS) | tar -xf - -C $(ECO_SOURCE).new
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-source: $$patch"; \
	  patch -d $(ECO_SOURCE).new -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch \
	    -i $(CURDIR)/$$patch || exit 1; \
	done
	@rm -rf $(ECO_SOURCE).new/tests/cases/*/
	cd $(ECO_SOURCE).new && python3 model/test_model.py
	cd $(ECO_SOURCE).new && python3 model/gen_cases.py
	@mv $(ECO_SOURCE).new $(ECO_SOURCE)
	@touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE_DONE)

# ----------------------------------------------------------------------------
# Checks of the copy
# ----------------------------------------------------------------------------

.PHONY: check-model-eco
check-model-eco: $(ECO_SOURCE_DONE)
	cd $(ECO_SOURCE) && python3 model/test_model.py
	cd $(ECO_SOURCE) && python3 model/gen_cases.py --check --quiet

.PHONY: function-sector-eco
function-sector-eco: $(ECO_SOURCE_DONE)
	signoff run signoff/pvf_sector_eco.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/pvf_sector.eco.function
