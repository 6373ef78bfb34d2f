# ============================================================================
# eco_timing.mk  slack of a metal-only change, before and after
# ============================================================================

# make eco-timing times the release partition and the patched one at SS and
# FF in both modes, each corner and mode in a session of its own, and
# compares every sink of the clock nets that the patch joins, every net that
# the router moved without a change of pins, and the patch's own ends.
ECO_TIMING_BEFORE ?= $(SECTOR_DIR)
ECO_TIMING_AFTER  ?= $(METAL_ECO_DIR)
ECO_TIMING_PATCH  ?= $(PATCH)
ECO_TIMING_DIR    ?= $(ECO_TIMING_AFTER)/timing

# $(call eco_slack,DIR,CORNER,MODE,OUT)
define eco_slack
	@$(sector_env) SLACK_DB=$(abspath $(1))/8_final.odb \
	  SLACK_SPEF=$(abspath $(1))/8_final_$(shell echo $(2) | tr A-Z a-z).spef \
	  SLACK_SDC=$(abspath $(SECTOR_$(shell echo $(3) | tr a-z A-Z)_SDC)) \
	  SLACK_NETS=$(abspath $(ECO_TIMING_DIR))/moved.txt SLACK_OUT=$(abspath $(4)) \
	  CORNER_LIBS='$(call cell_libs,$(2)) $(MACRO_LIBS)' \
	  $(call layout,flow/common/eco_slack.tcl,$(ECO_TIMING_DIR)/logs/$(notdir $(basename $(4))).log)

endef

.PHONY: eco-timing
eco-timing:
	@test -n "$(ECO_TIMING_PATCH)" || { echo "eco-timing: PATCH=FILE is needed"; exit 1; }
	@rm -rf $(ECO_TIMING_DIR) && mkdir -p $(ECO_TIMING_DIR)/logs
	@python3 flow/common/eco_timing.py moved $(ECO_TIMING_BEFORE)/8_final.def \
	  $(ECO_TIMING_AFTER)/8_final.def $(ECO_TIMING_DIR)/moved.txt
	$(foreach corner,SS FF,$(foreach mode,func shift,\
	  $(call eco_slack,$(ECO_TIMING_BEFORE),$(corner),$(mode),$(ECO_TIMING_DIR)/before_$(corner)_$(mode).txt)\
	  $(call eco_slack,$(ECO_TIMING_AFTER),$(corner),$(mode),$(ECO_TIMING_DIR)/after_$(corner)_$(mode).txt)))
	@python3 flow/common/eco_timing.py report --before-def $(ECO_TIMING_BEFORE)/8_final.def \
	  --after-def $(ECO_TIMING_AFTER)/8_final.def --patch $(ECO_TIMING_PATCH) \
	  --moved $(ECO_TIMING_DIR)/moved.txt --dir $(ECO_TIMING_DIR) --out $(ECO_TIMING_DIR)/eco_timing.txt
