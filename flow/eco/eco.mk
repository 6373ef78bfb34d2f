# ============================================================================
# eco.mk  release 1.3.1 metal ECO, views and sign-off
# ============================================================================

# The ECO is made on release 1.3's databases, which these rules read but
# never bring up to date. make signoff builds the release before it.
ECO_DIR            := $(BUILD)/eco
ECO_SOURCE         ?= $(ECO_DIR)/source
ECO_SECTOR_RTL     ?= $(addprefix $(ECO_SOURCE)/,$(SECTOR_RTL))
ECO_TOP_RTL        := $(addprefix $(ECO_SOURCE)/,$(sort $(wildcard rtl/top/*.v)))

# The round's partition (METAL_ECO_DIR, build/eco/pvf_sector), and beside
# it the top's stream and the checks, so that a round made in another
# folder keeps its own.
ECO_SECTOR         := $(METAL_ECO_DIR)
ECO_ROUND          := $(patsubst %/,%,$(dir $(ECO_SECTOR)))
ECO_VIEWS          := $(ECO_SECTOR)/handoff
ECO_TOP            := $(ECO_ROUND)/pvf_top
ECO_CHECKS         := $(ECO_ROUND)/checks
ECO_STAMP          := $(STAMPS)/$(subst /,_,$(patsubst $(BUILD)/%,%,$(ECO_SECTOR)))

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------

# The patched RTL with the release's constraints, cell lists and script. No
# parameter is passed, as the release layout takes the RTL defaults.
ECO_SYNTH          := $(ECO_DIR)/synth/pvf_sector
ECO_NETLIST        := $(ECO_SYNTH)/pvf_sector.v

$(STAMPS)/eco_synth.sha: $(ECO_SOURCE_DONE) $(ECO_SECTOR_RTL) $(SECTOR_FUNC_SDC) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(ECO_SECTOR_RTL) $(SECTOR_FUNC_SDC) $(SYNTH_SCRIPT) $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),$(SYNTH_DONT_USE))

$(ECO_NETLIST): $(STAMPS)/eco_synth.sha
	@mkdir -p $(ECO_SYNTH)/reports
	$(call synthesize,pvf_sector,$(abspath $(ECO_SECTOR_RTL)),$(SECTOR_FUNC_SDC),$(ECO_SYNTH),$(ECO_SYNTH)/reports,)
	@cat $(ECO_SYNTH)/reports/summary.txt

.PHONY: synth-sector-eco
synth-sector-eco: $(ECO_NETLIST)

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# As the release's hand-off views: the functional constraints without the
# driving cell and the scan input constants, and each Liberty corner in a
# session of its own on the round's tree and extracted wires.
ECO_ABSTRACT_SDC   := $(ECO_SECTOR)/abstract.sdc
ECO_VIEW_FILES     := $(addprefix $(ECO_VIEWS)/,pvf_sector.lef pvf_sector.v pvf_sector.gds \
  $(foreach c,$(SECTOR_FINAL_CORNERS),pvf_sector_$(c).lib pvf_sector_$(c).spef))

$(ECO_ABSTRACT_SDC): $(SECTOR_FUNC_SDC)
	@mkdir -p $(@D)
	@grep -q 'set_case_analysis 0 \[get_ports scan_in' $<
	@grep -v 'set_driving_cell\|set_case_analysis 0 \[get_ports scan_in' $< > $@

$(ECO_STAMP)_views.sha: $(METAL_ECO_DEF) $(ECO_ABSTRACT_SDC) FORCE
	$(call stamp,$(METAL_ECO_DEF) $(ECO_ABSTRACT_SDC) $(FLOW_BASE) $(wildcard flow/pvf_sector/abstract_*.tcl),)

eco_view_env = $(sector_env) STAGE_DIR=$(abspath $(ECO_SECTOR)) VIEW_DIR=$(abspath $(ECO_VIEWS)) \
  VIEW_STAGE=$(METAL_ECO_FINAL)

$(ECO_VIEWS)/pvf_sector.lef: $(ECO_STAMP)_views.sha
	@mkdir -p $(@D)
	@$(eco_view_env) $(call layout,flow/pvf_sector/abstract_lef.tcl,$(ECO_SECTOR)/logs/9_abstract_lef.log)

$(ECO_VIEWS)/pvf_sector_%.lib: $(ECO_STAMP)_views.sha
	@mkdir -p $(@D)
	@$(eco_view_env) VIEW_CORNER=$* ABSTRACT_SDC=$(abspath $(ECO_ABSTRACT_SDC)) \
	  CORNER_LIBS='$(call cell_libs,$(shell echo $* | tr a-z A-Z)) $(MACRO_LIBS)' \
	  $(call layout,flow/pvf_sector/abstract_lib.tcl,$(ECO_SECTOR)/logs/9_abstract_$*.log)

$(ECO_VIEWS)/pvf_sector_%.spef: $(METAL_ECO_DEF)
	@mkdir -p $(@D)
	@cp $(ECO_SECTOR)/$(METAL_ECO_FINAL)_$*.spef $@

$(ECO_VIEWS)/pvf_sector.v: $(METAL_ECO_DEF)
	@mkdir -p $(@D)
	@cp $(ECO_SECTOR)/$(METAL_ECO_FINAL).v $@

$(ECO_VIEWS)/pvf_sector.gds: $(METAL_ECO_GDS)
	@mkdir -p $(@D)
	@cp $< $@

.PHONY: views-sector-eco
views-sector-eco: $(ECO_VIEW_FILES)
	@ls -l $(ECO_VIEW_FILES)

# ----------------------------------------------------------------------------
# Top GDS
# ----------------------------------------------------------------------------

# The top's own layout is release 1.3's, read with the patched partition's
# abstract and written as the round's top database, which the sign-off
# judges against the release's. It is streamed there, beside its technology
# file, whose LEF paths count from the DEF's folder, as the top's GDS rule
# does, with the patched partition's layout.
$(ECO_STAMP)_top.sha: $(ECO_VIEWS)/pvf_sector.lef FORCE
	$(call stamp,$(TOP_DIR)/final.def $(ECO_VIEWS)/pvf_sector.lef flow/eco/top_database.tcl,)

$(ECO_TOP)/final.def: $(ECO_STAMP)_top.sha
	@mkdir -p $(@D)/logs
	@TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' \
	  MACRO_LEFS='$(abspath $(ECO_VIEWS)/pvf_sector.lef $(TOP_PLL_LEF))' \
	  TOP_RELEASE_DEF=$(abspath $(TOP_DIR))/final.def ECO_TOP=$(abspath $(@D)) \
	  $(call layout,flow/eco/top_database.tcl,$(@D)/logs/top_database.log)
	@grep '^top_database:' $(@D)/logs/top_database.log

$(ECO_STAMP)_top_gds.sha: $(ECO_TOP)/final.def $(METAL_ECO_GDS) $(ECO_VIEWS)/pvf_sector.lef FORCE
	$(call stamp,$(ECO_TOP)/final.def $(METAL_ECO_GDS) $(ECO_VIEWS)/pvf_sector.lef $(TOP_PLL_LEF) $(TECH_LEF),)

$(ECO_TOP)/final.gds: $(ECO_STAMP)_top_gds.sha
	@mkdir -p $(ECO_TOP)/objects $(ECO_TOP)/logs
	@cp $(TECH_LEF) $(ECO_TOP)/objects/klayout_tech.lef
	@$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO_TOP)/klayout.lyt \
	  --lef-files $(abspath $(ECO_TOP))/objects/klayout_tech.lef $(CELL_LEFS) \
	  $(abspath $(ECO_VIEWS)/pvf_sector.lef $(TOP_PLL_LEF)) --reference-dir $(abspath $(ECO_TOP))
	@cd $(ECO_TOP) && GDS_ALLOW_EMPTY='^(pvf_pll|fakeregfile_.*)$$' QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=pvf_top -rd in_def=final.def \
	  -rd in_files='$(TOP_CELL_GDS) $(abspath $(METAL_ECO_GDS))' \
	  -rd seal_file= -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -n 20 logs/gds.log; rm -f final.gds; exit 1; }
	@grep -i 'error\|warn' $(ECO_TOP)/logs/gds.log | head -n 20 || true

.PHONY: gds-top-eco eco
gds-top-eco: $(ECO_TOP)/final.gds

# The round, its views and the top's stream
eco: synth-sector-eco metal-eco views-sector-eco gds-top-eco

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Each configuration is told the round's folders, so that a round made
# elsewhere (METAL_ECO_DIR) is judged on its own files. The top's levels
# check reads the partition's run at ECO_SECTOR_SIGNOFF_OUT.
ECO_SECTOR_SIGNOFF_OUT  ?= $(BUILD)/signoff/pvf_sector.eco
ECO_TOP_SIGNOFF_OUT     ?= $(BUILD)/signoff/pvf_top.eco
ECO_SECTOR_SIGNOFF_ONLY ?=
ECO_TOP_SIGNOFF_ONLY    ?=

eco_sector_vars = -D round=$(ECO_SECTOR)
eco_top_vars    = -D round=$(ECO_SECTOR) -D top_round=$(ECO_TOP) -D sector_views=$(ECO_VIEWS) \
  -D sector_run=$(ECO_SECTOR_SIGNOFF_OUT)

.PHONY: signoff-sector-eco signoff-top-eco release-eco release-sector-eco release-top-eco
signoff-sector-eco: $(ECO_NETLIST) $(METAL_ECO_GDS)
	signoff run signoff/pvf_sector_eco.toml $(if $(ECO_SECTOR_SIGNOFF_ONLY),--only $(ECO_SECTOR_SIGNOFF_ONLY)) \
	  $(eco_sector_vars) -j $(SIGNOFF_JOBS) --out $(ECO_SECTOR_SIGNOFF_OUT) $(SIGNOFF_ARGS)

signoff-top-eco: $(ECO_TOP)/final.gds $(ECO_VIEW_FILES)
	@python3 flow/pvf_top/check_sources.py $(TOP_DIR)/power_sources.toml signoff/pvf_top_eco.toml
	signoff run signoff/pvf_top_eco.toml $(if $(ECO_TOP_SIGNOFF_ONLY),--only $(ECO_TOP_SIGNOFF_ONLY)) \
	  $(eco_top_vars) -j $(SIGNOFF_JOBS) --out $(ECO_TOP_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# The release bars, after make signoff, in folders of their own
release-eco: release-sector-eco release-top-eco

release-sector-eco:
	signoff run signoff/pvf_sector_eco.toml --release $(eco_sector_vars) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/pvf_sector.eco.release

release-top-eco:
	signoff run signoff/pvf_top_eco.toml --release $(eco_top_vars) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/pvf_top.eco.release
