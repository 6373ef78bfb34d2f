# ============================================================================
# top.mk  pvf_top layout targets
# ============================================================================

include flow/pvf_top/config.mk

TOP_DIR        := $(BUILD)/pvf_top
TOP_COMMON     := $(wildcard flow/common/read_views.tcl flow/common/hooks.tcl \
                    $(FLOW_HOOK_POST_SDC)) flow/pvf_top/config.mk
TOP_FP_FILES   := $(TOP_COMMON) $(addprefix flow/pvf_top/,floorplan.tcl macros.tcl bumps.tcl \
                    pdn.tcl pins.tcl) flow/common/scan_swap.tcl
TOP_GP_FILES   := $(TOP_COMMON) flow/pvf_top/global_place.tcl flow/common/scan_stitch.tcl \
                    flow/common/flow_checks.tcl
TOP_PL_FILES   := $(TOP_COMMON) $(addprefix flow/pvf_top/,place.tcl crossing.tcl report_modes.tcl) \
                    $(wildcard $(FLOW_HOOK_REPORT_PATHS))
TOP_SETTINGS   := $(foreach v,$(sort $(filter TOP_%,$(.VARIABLES))),$(v)=$($(v)))
TOP_VIEWS       = $(TOP_SECTOR_LEF) $(TOP_SECTOR_LIB) $(TOP_PLL_LEF) $(TOP_PLL_LIB)

top_env = DESIGN=pvf_top STAGE_DIR=$(abspath $(TOP_DIR)) TOP_FLOW=$(CURDIR)/flow/pvf_top \
  NETLIST=$(abspath $(TOP_NETLIST)) \
  FUNC_SDC=$(abspath $(TOP_FUNC_SDC)) SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) \
  MACRO_LEFS='$(abspath $(TOP_SECTOR_LEF) $(TOP_PLL_LEF))' \
  CORNER_LIBS='$(SS_CELL_LIBS) $(abspath $(TOP_SECTOR_LIB) $(TOP_PLL_LIB))' \
  SCAN_CHAINS=1 SCAN_FIRST_CHAIN=$(TOP_SCAN_CHAIN) SCAN_STRIPS=$(TOP_SCAN_STRIPS) \
  SCAN_SYNC_FIRST_STAGE='$(TOP_SYNC_FIRST_STAGE)'

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

$(STAMPS)/top_floorplan.sha: $(TOP_NETLIST) FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_FUNC_SDC) $(TOP_VIEWS) $(TOP_FP_FILES),$(TOP_SETTINGS) $(LAYOUT_DONT_USE))

$(TOP_DIR)/2_floorplan.def: $(STAMPS)/top_floorplan.sha
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@$(top_env) $(call layout,flow/pvf_top/floorplan.tcl,$(TOP_DIR)/logs/2_floorplan.log)
	@grep -h '^floorplan:\|^pins:\|^pdn:' $(TOP_DIR)/logs/2_floorplan.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(STAMPS)/top_global_place.sha: $(TOP_DIR)/2_floorplan.def FORCE
	$(call stamp,$< $(TOP_FUNC_SDC) $(TOP_GP_FILES),$(TOP_SETTINGS) $(LAYOUT_DONT_USE))

$(TOP_DIR)/3_global_place.def: $(STAMPS)/top_global_place.sha
	@$(top_env) $(call layout,flow/pvf_top/global_place.tcl,$(TOP_DIR)/logs/3_global_place.log)

$(STAMPS)/top_place.sha: $(TOP_DIR)/3_global_place.def FORCE
	$(call stamp,$< $(TOP_SHIFT_SDC) $(TOP_PL_FILES),$(TOP_SETTINGS) $(LAYOUT_DONT_USE))

$(TOP_DIR)/4_place.def: $(STAMPS)/top_place.sha
	@$(top_env) $(call layout,flow/pvf_top/place.tcl,$(TOP_DIR)/logs/4_place.log)
	@$(top_env) REPORT_STAGE=4_place REPORT_MODE=func REPORT_SDC=$(abspath $(TOP_FUNC_SDC)) \
	  $(call layout,flow/pvf_top/report_modes.tcl,$(TOP_DIR)/logs/4_report_func.log)
	@$(top_env) REPORT_STAGE=4_place REPORT_MODE=shift REPORT_SDC=$(abspath $(TOP_SHIFT_SDC)) \
	  $(call layout,flow/pvf_top/report_modes.tcl,$(TOP_DIR)/logs/4_report_shift.log)
	@cat $(TOP_DIR)/reports/4_place_func.txt $(TOP_DIR)/reports/4_place_shift.txt \
	  $(TOP_DIR)/reports/4_place_route.txt

$(TOP_DIR)/4_place.png: $(TOP_DIR)/4_place.def flow/pvf_top/picture.tcl
	DEF=$(abspath $<) IMAGE=$(abspath $@) MACRO_LEFS='$(abspath $(TOP_SECTOR_LEF) $(TOP_PLL_LEF))' \
	  $(call layout_picture,flow/pvf_top/picture.tcl,$(TOP_DIR)/logs/picture.log)

.PHONY: floorplan-top global-place-top place-top picture-top clean-top
floorplan-top: $(TOP_DIR)/2_floorplan.def
global-place-top: $(TOP_DIR)/3_global_place.def
place-top: $(TOP_DIR)/4_place.def
picture-top: $(TOP_DIR)/4_place.png

clean-top:
	rm -rf $(TOP_DIR)/*.odb $(TOP_DIR)/*.def $(TOP_DIR)/*.v $(TOP_DIR)/*.png \
	  $(TOP_DIR)/bumps.tcl $(TOP_DIR)/power_sources.toml $(TOP_DIR)/logs $(TOP_DIR)/reports \
	  $(STAMPS)/top_*
