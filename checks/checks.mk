# ============================================================================
# checks.mk  project checks beside the sign-off command
# ============================================================================

-include tools/sim_checks.mk

# A simulation target fails where the simulator's commands are missing.
no_simulator = $(if $(value check_simulation),,@echo "FAIL  no simulation command in tools/sim_checks.mk"; exit 1)

CHECKS_DIR   := $(BUILD)/checks

# ----------------------------------------------------------------------------
# Layouts under check
# ----------------------------------------------------------------------------

# Every check reads the final layout of its level, with its extracted SPEF.
# An earlier stage (CHECK_TOP_STAGE=4_place, say) is checked with
# parasitics estimated from placement.
CHECK_SECTOR_STAGE   ?= 8_final
CHECK_TOP_STAGE      ?= final

CHECK_SECTOR_DIR     ?= $(SECTOR_DIR)
CHECK_SECTOR_ODB     ?= $(CHECK_SECTOR_DIR)/$(CHECK_SECTOR_STAGE).odb
CHECK_SECTOR_DEF     ?= $(CHECK_SECTOR_DIR)/$(CHECK_SECTOR_STAGE).def
CHECK_SECTOR_NETLIST ?= $(CHECK_SECTOR_DIR)/$(CHECK_SECTOR_STAGE).v
CHECK_TOP_ODB        ?= $(TOP_DIR)/$(CHECK_TOP_STAGE).odb
CHECK_TOP_DEF        ?= $(TOP_DIR)/$(CHECK_TOP_STAGE).def
CHECK_TOP_NETLIST    ?= $(TOP_DIR)/$(CHECK_TOP_STAGE).v

# The partition is extracted at each corner, the top once.
# $(call sector_spef,corner) and $(call top_spef,corner)
estimate_spef = $(CHECKS_DIR)/estimate/$(1)_$(2).spef
sector_spef   = $(or $(CHECK_SECTOR_SPEF),$(if $(filter 8_final,$(CHECK_SECTOR_STAGE)),\
  $(CHECK_SECTOR_DIR)/8_final_$(1).spef,$(call estimate_spef,pvf_sector,$(CHECK_SECTOR_STAGE))))
top_spef      = $(or $(CHECK_TOP_SPEF),$(if $(filter final,$(CHECK_TOP_STAGE)),\
  $(TOP_DIR)/final.spef,$(call estimate_spef,pvf_top,$(CHECK_TOP_STAGE))))

# Port budgets follow the tree once it is built, from the clock tree stage.
tree_built           = $(if $(filter 2_% 3_% 4_%,$(1)),0,1)
CHECK_TREE_BUILT     ?= $(call tree_built,$(CHECK_TOP_STAGE))

# Spares that a metal-only change of the partition uses, one instance a
# line. The scan and spare checks read them apart from the unused ones.
CHECK_USED_SPARES    ?=
scan_used             = $(if $(CHECK_USED_SPARES),--used pvf_sector=$(CHECK_USED_SPARES))

# Sign-off reports whose ir figures are held to the shared limits
CHECK_SECTOR_REPORT  ?= $(or $(SECTOR_SIGNOFF_OUT),$(BUILD)/signoff/pvf_sector.full)/report.json
CHECK_TOP_REPORT     ?= $(or $(SIGNOFF_TOP_OUT),$(BUILD)/signoff/pvf_top.full)/report.json

CHECK_CORNERS        ?= ss tt ff
CLOCK_LEVELS         ?= sector top
FLAT_CORNERS         ?= ss ff
CHECK_MODES          ?= func shift

SECTOR_SDC_func      := $(SECTOR_FUNC_SDC)
SECTOR_SDC_shift     := $(SECTOR_SHIFT_SDC)
TOP_SDC_func         := $(TOP_FUNC_SDC)
TOP_SDC_shift        := $(TOP_SHIFT_SDC)

PLL_VIEWS            := views/pvf_pll

# $(call corner_libs,ss|tt|ff)
corner_libs = $(call cell_libs,$(shell echo $(1) | tr a-z A-Z)) $(MACRO_LIBS) \
  $(abspath $(PLL_VIEWS)/pvf_pll_$(1).lib)

check_views = TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_THREADS=$(THREADS)
sector_lefs = $(MACRO_LEFS)
top_lefs    = $(MACRO_LEFS) $(abspath $(PLL_VIEWS)/pvf_pll.lef $(TOP_SECTOR_LEF))

# The partition's views that the top was built with, by corner
# $(call sector_lib,ss|tt|ff)
sector_lib  = $(abspath $(dir $(TOP_SECTOR_LIB))pvf_sector_$(1).lib)

.PHONY: scan-shift-sector scan-shift-top reset-x-sector reset-x-top flat-timing \
        pll-keepout lock-readers ir-levels floorplan-targets clock-tree spare-cells signoff-checks \
        view-timing

# ----------------------------------------------------------------------------
# Placement parasitics
# ----------------------------------------------------------------------------

# Only for a stage before the final one, since the routed levels bring their
# own extracted SPEF.
$(CHECKS_DIR)/estimate/pvf_sector_%.spef: $(SECTOR_DIR)/%.odb
	@mkdir -p $(@D)
	@$(check_views) MACRO_LEFS='$(sector_lefs)' CORNER_LIBS='$(call corner_libs,ss)' \
	  LAYOUT=$(abspath $<) ESTIMATE_SDC=$(abspath $(SECTOR_FUNC_SDC)) SPEF=$(abspath $@) \
	  $(call layout,checks/estimate_spef.tcl,$(@D)/pvf_sector_$*.log)

$(CHECKS_DIR)/estimate/pvf_top_%.spef: $(TOP_DIR)/%.odb
	@mkdir -p $(@D)
	@$(check_views) MACRO_LEFS='$(top_lefs)' \
	  CORNER_LIBS='$(call corner_libs,ss) $(call sector_lib,ss)' \
	  LAYOUT=$(abspath $<) ESTIMATE_SDC=$(abspath $(TOP_FUNC_SDC)) SPEF=$(abspath $@) \
	  $(call layout,checks/estimate_spef.tcl,$(@D)/pvf_top_$*.log)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# The kit's cell models, which cover the clock gate and the lockup latch.
# Netlists are simulated with every cell renamed to its RVT twin, since only
# the RVT models ship and the function is the same in every flavor.
CHECK_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
                    $(PLATFORM_DIR)/verilog/stdcell/empty.v

# $(call scan_shift,level,chains,netlists,extra_models,defines)
define scan_shift
	@rm -rf $(CHECKS_DIR)/scan_$(1) && mkdir -p $(CHECKS_DIR)/scan_$(1)
	@index=0; for netlist in $(3); do \
	  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $$netlist \
	    > $(CHECKS_DIR)/scan_$(1)/netlist_$$index.v || exit 1; \
	  index=$$((index + 1)); \
	done
	@python3 checks/scan_chains.py --top $(1) --chains $(2) $(scan_used) \
	  --json $(CHECKS_DIR)/scan_$(1)/chains.json --header $(CHECKS_DIR)/scan_$(1)/chains.svh \
	  $(CHECKS_DIR)/scan_$(1)/netlist_*.v | tee $(CHECKS_DIR)/scan_$(1)/trace.txt; \
	trace=$${PIPESTATUS[0]}; \
	{ printf '%s\n' $(abspath $(CHECK_CELL_MODELS) $(4)); \
	  ls $(abspath $(CHECKS_DIR)/scan_$(1))/netlist_*.v; echo $(abspath checks/scan_shift_tb.sv); \
	} > $(CHECKS_DIR)/scan_$(1)/files.f; \
	$(MAKE) --no-print-directory scan-shift-run SCAN_JOB=$(CHECKS_DIR)/scan_$(1) SCAN_DEFINES='$(5)' \
	  && test $$trace -eq 0
endef

.PHONY: scan-shift-run
scan-shift-run:
	$(no_simulator)
	$(call check_simulation,$(SCAN_JOB),$(SCAN_JOB)/files.f,scan_shift_tb,$(SCAN_DEFINES),$(SCAN_JOB)/simulation.log,scan shift)

SIM_MACRO_MODELS := rtl/macros/fakeregfile_64x64.v rtl/macros/fakeregfile_128x64.v
SIM_PLL_MODELS   := tb/pvf_pll_tb_pkg.sv $(PLL_VIEWS)/pvf_pll_model.v

scan-shift-sector:
	$(call scan_shift,pvf_sector,4,$(CHECK_SECTOR_NETLIST),$(SIM_MACRO_MODELS),)

scan-shift-top:
	$(call scan_shift,pvf_top,9,$(CHECK_TOP_NETLIST) $(CHECK_SECTOR_NETLIST),$(SIM_MACRO_MODELS) $(SIM_PLL_MODELS),-DLEVEL_TOP)

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

RESET_RTL_sector  = $(SECTOR_RTL) $(SIM_MACRO_MODELS)
RESET_RTL_top     = $(sort $(COMMON_RTL) $(wildcard rtl/sector/*.v rtl/top/*.v)) $(SIM_MACRO_MODELS) $(SIM_PLL_MODELS)
RESET_NET_sector  = $(CHECK_SECTOR_NETLIST)
RESET_NET_top     = $(CHECK_TOP_NETLIST) $(CHECK_SECTOR_NETLIST)
RESET_DEFINE_top := -DLEVEL_TOP

# The RTL and the netlist both run. The RTL takes the kit's model of the
# clock gate cell that its wrapper instantiates.
#
# $(call reset_x,level)
define reset_x
	@rm -rf $(CHECKS_DIR)/reset_$(1) && mkdir -p $(CHECKS_DIR)/reset_$(1)/rtl $(CHECKS_DIR)/reset_$(1)/netlist
	@index=0; for netlist in $(RESET_NET_$(1)); do \
	  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $$netlist \
	    > $(CHECKS_DIR)/reset_$(1)/netlist/netlist_$$index.v || exit 1; \
	  index=$$((index + 1)); \
	done
	@printf '%s\n' $(abspath $(CHECK_CELL_MODELS) $(RESET_RTL_$(1)) checks/reset_x_tb.sv) \
	  > $(CHECKS_DIR)/reset_$(1)/rtl/files.f
	@{ printf '%s\n' $(abspath $(CHECK_CELL_MODELS) $(SIM_MACRO_MODELS) $(if $(RESET_DEFINE_$(1)),$(SIM_PLL_MODELS))); \
	  ls $(abspath $(CHECKS_DIR)/reset_$(1)/netlist)/*.v; echo $(abspath checks/reset_x_tb.sv); \
	} > $(CHECKS_DIR)/reset_$(1)/netlist/files.f
	@status=0; for view in rtl netlist; do \
	  echo "== $(1) $$view"; \
	  $(MAKE) --no-print-directory reset-x-run RESET_JOB=$(CHECKS_DIR)/reset_$(1)/$$view \
	    RESET_DEFINES='$(RESET_DEFINE_$(1))' || status=1; \
	done; exit $$status
endef

.PHONY: reset-x-run
reset-x-run:
	$(no_simulator)
	$(call check_simulation,$(RESET_JOB),$(RESET_JOB)/files.f,reset_x_tb,$(RESET_DEFINES),$(RESET_JOB)/simulation.log,reset X)

reset-x-sector:
	$(call reset_x,sector)

reset-x-top:
	$(call reset_x,top)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# One session for each mode and corner, because with several corners loaded
# a generated clock's latency mixes them.
#
# The port budgets count from the reference registers that the top's own
# constraints resolve on the top alone, at the corner under check, with the
# partitions as their views. The integrator and the sign-off read the same
# registers. Resolved in the flat session, the mean would take in the
# partitions' registers too and move with the partitions' own trees.
flat-timing: $(sort $(foreach corner,$(FLAT_CORNERS),$(call top_spef,$(corner)) $(call sector_spef,$(corner))))
	@rm -rf $(CHECKS_DIR)/flat && mkdir -p $(CHECKS_DIR)/flat
	@status=0; for mode in $(CHECK_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(MAKE) --no-print-directory flat-timing-run FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    > /dev/null || status=1; \
	  cat $(CHECKS_DIR)/flat/summary_$${mode}_$${corner}.txt 2>/dev/null \
	    || { echo "FAIL  $$mode $$corner did not run, see $(CHECKS_DIR)/flat/$${mode}_$${corner}.log"; status=1; }; \
	done; done; exit $$status

# Before the tree the budgets count from the clock itself, and the source
# constraints are read as they stand.
FLAT_TOP_SDC = $(if $(filter 1,$(CHECK_TREE_BUILT)),$(CHECKS_DIR)/flat/pvf_top_$(FLAT_MODE)_$(FLAT_CORNER).sdc,$(TOP_SDC_$(FLAT_MODE)))

.PHONY: flat-timing-run
flat-timing-run:
ifeq ($(CHECK_TREE_BUILT),1)
	@$(call handoff_sdc_env,$(CHECK_TOP_ODB),$(call top_spef,$(FLAT_CORNER)),$(TOP_SDC_$(FLAT_MODE)),$(FLAT_TOP_SDC)) \
	  MACRO_LEFS='$(top_lefs)' CORNER_LIBS='$(call corner_libs,$(FLAT_CORNER)) $(call sector_lib,$(FLAT_CORNER))' \
	  $(call layout,flow/handoff/write_sdc.tcl,$(CHECKS_DIR)/flat/sdc_$(FLAT_MODE)_$(FLAT_CORNER).log)
	@grep -q 'reference_pin' $(FLAT_TOP_SDC) || { echo "FAIL  no reference register in $(FLAT_TOP_SDC)"; exit 1; }
endif
	@$(check_views) MACRO_LEFS='$(sector_lefs) $(abspath $(PLL_VIEWS)/pvf_pll.lef)' \
	  CORNER_LIBS='$(call corner_libs,$(FLAT_CORNER))' \
	  FLAT_MODE=$(FLAT_MODE) FLAT_CORNER=$(FLAT_CORNER) \
	  FLAT_SUMMARY=$(abspath $(CHECKS_DIR)/flat/summary_$(FLAT_MODE)_$(FLAT_CORNER).txt) \
	  FLAT_TOP_NETLIST=$(abspath $(CHECK_TOP_NETLIST)) FLAT_SECTOR_NETLIST=$(abspath $(CHECK_SECTOR_NETLIST)) \
	  FLAT_TOP_SPEF=$(abspath $(call top_spef,$(FLAT_CORNER))) \
	  FLAT_SECTOR_SPEF=$(abspath $(call sector_spef,$(FLAT_CORNER))) \
	  FLAT_SDC=$(abspath $(FLAT_TOP_SDC)) CLOCK_TREE_BUILT=$(CHECK_TREE_BUILT) \
	  FLAT_SOURCE_SDC=$(abspath $(TOP_SDC_$(FLAT_MODE))) FLAT_SECTOR_SDC=$(abspath $(SECTOR_SDC_$(FLAT_MODE))) \
	  $(call layout,checks/flat_timing.tcl,$(CHECKS_DIR)/flat/$(FLAT_MODE)_$(FLAT_CORNER).log)

# ----------------------------------------------------------------------------
# Top timing view against flat timing
# ----------------------------------------------------------------------------

# The top's Liberty view with its constraints must give every port the slack
# of flat timing within the window. Both read the resolved constraints of the
# corner, so they count the track and result budgets from one reference
# register. The flat session reads the top's sequential copies, in which the
# forwarded clocks' gates pass the rising edge, as the view was written with.
VIEW_CORNERS  ?= ss ff
VIEW_WINDOW   ?= 5
VIEW_LIB_DIR  ?= $(TOP_HANDOFF)

view-timing: $(foreach c,$(VIEW_CORNERS),$(TOP_HANDOFF)/pvf_top_$(c).lib $(TOP_HANDOFF)/pvf_top_view_$(c).sdc)
	@rm -rf $(CHECKS_DIR)/view && mkdir -p $(CHECKS_DIR)/view
	@status=0; for corner in $(VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory view-timing-run VIEW_CORNER=$$corner > /dev/null || status=1; \
	  cat $(CHECKS_DIR)/view/summary_$$corner.txt 2>/dev/null \
	    || { echo "FAIL  $$corner did not run, see $(CHECKS_DIR)/view/"; status=1; }; \
	done; exit $$status

view_slack_env = $(check_views) CORNER_LIBS='$(call top_corner_libs,$(VIEW_CORNER))' \
  SLACK_CORNER=$(VIEW_CORNER) VIEW_INSTANCE=$(VIEW_INSTANCE)

.PHONY: view-timing-run
view-timing-run:
	@$(view_slack_env) SLACK_LEVEL=flat MACRO_LEFS='$(sector_lefs) $(abspath $(PLL_VIEWS)/pvf_pll.lef)' \
	  SLACK_SDC=$(abspath $(TOP_HANDOFF)/pvf_top_func_$(VIEW_CORNER).sdc) \
	  SLACK_FILE=$(abspath $(CHECKS_DIR)/view/flat_$(VIEW_CORNER).txt) \
	  FLAT_TOP_NETLIST=$(abspath $(CHECK_TOP_NETLIST)) FLAT_SECTOR_NETLIST=$(abspath $(CHECK_SECTOR_NETLIST)) \
	  FLAT_TOP_SPEF=$(abspath $(call top_spef,$(VIEW_CORNER))) \
	  FLAT_SECTOR_SPEF=$(abspath $(call sector_spef,$(VIEW_CORNER))) \
	  $(call layout,checks/port_slack.tcl,$(CHECKS_DIR)/view/flat_$(VIEW_CORNER).log)
	@$(view_slack_env) SLACK_LEVEL=view VIEW_LIB=$(abspath $(VIEW_LIB_DIR)/pvf_top_$(VIEW_CORNER).lib) \
	  VIEW_RTL=$(abspath rtl/top/pvf_top.v) SLACK_SDC=$(abspath $(TOP_HANDOFF)/pvf_top_view_$(VIEW_CORNER).sdc) \
	  SLACK_FILE=$(abspath $(CHECKS_DIR)/view/view_$(VIEW_CORNER).txt) \
	  $(call layout,checks/port_slack.tcl,$(CHECKS_DIR)/view/view_$(VIEW_CORNER).log)
	@python3 checks/view_timing.py --flat $(CHECKS_DIR)/view/flat_$(VIEW_CORNER).txt \
	  --view $(CHECKS_DIR)/view/view_$(VIEW_CORNER).txt --corner $(VIEW_CORNER) --window $(VIEW_WINDOW) \
	  > $(CHECKS_DIR)/view/summary_$(VIEW_CORNER).txt

# ----------------------------------------------------------------------------
# PLL keep-out, VDDA and drop
# ----------------------------------------------------------------------------

pll-keepout:
	@mkdir -p $(CHECKS_DIR)
	@$(check_views) MACRO_LEFS='$(top_lefs)' LAYOUT=$(abspath $(CHECK_TOP_ODB)) \
	  PLL_HALO=$(TOP_PLL_HALO) PLL_KEEPOUT_TOP=M6 VDDA_BUMPS=2 \
	  $(call layout,checks/pll_keepout.tcl,$(CHECKS_DIR)/pll_keepout.log) ; status=$$?; \
	  grep '^PASS\|^FAIL\|^NOTE' $(CHECKS_DIR)/pll_keepout.log; exit $$status

# Hold repair may pad the lock flag's net, but nothing may read it beyond the
# first stage of its two synchronizers.
lock-readers:
	@mkdir -p $(CHECKS_DIR)
	@$(check_views) MACRO_LEFS='$(top_lefs)' NETLIST=$(abspath $(CHECK_TOP_NETLIST)) \
	  CORNER_LIBS='$(call corner_libs,ss) $(call sector_lib,ss)' \
	  $(call layout,checks/lock_readers.tcl,$(CHECKS_DIR)/lock_readers.log) ; status=$$?; \
	  grep '^PASS\|^FAIL\|^NOTE' $(CHECKS_DIR)/lock_readers.log; exit $$status

ir-levels:
	python3 checks/ir_levels.py --top-report $(CHECK_TOP_REPORT) --top-layout $(CHECK_TOP_DEF) \
	  --sector-report $(CHECK_SECTOR_REPORT) --sector-layout $(CHECK_SECTOR_DEF)

# ----------------------------------------------------------------------------
# Floorplan targets and clock trees
# ----------------------------------------------------------------------------

floorplan-targets:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for level in sector top; do \
	  $(MAKE) --no-print-directory floorplan-targets-run FLOORPLAN_LEVEL=$$level > /dev/null 2>&1 || status=1; \
	  grep -h '^PASS\|^FAIL\|^Error' $(CHECKS_DIR)/floorplan_$$level.log \
	    || { echo "FAIL  floorplan targets of $$level did not run"; status=1; }; \
	done; exit $$status

FLOORPLAN_ODB_sector  = $(CHECK_SECTOR_ODB)
FLOORPLAN_ODB_top     = $(CHECK_TOP_ODB)

.PHONY: floorplan-targets-run
floorplan-targets-run:
	@$(check_views) MACRO_LEFS='$(CLOCK_LEFS_$(FLOORPLAN_LEVEL))' LAYOUT=$(abspath $(FLOORPLAN_ODB_$(FLOORPLAN_LEVEL))) \
	  LEVEL=pvf_$(FLOORPLAN_LEVEL) \
	  $(call layout,checks/floorplan_targets.tcl,$(CHECKS_DIR)/floorplan_$(FLOORPLAN_LEVEL).log)

clock-tree: $(sort $(foreach corner,$(CHECK_CORNERS),$(foreach level,$(CLOCK_LEVELS),$(call $(level)_spef,$(corner)))))
	@rm -rf $(CHECKS_DIR)/clock && mkdir -p $(CHECKS_DIR)/clock
	@status=0; for level in $(CLOCK_LEVELS); do for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  $(MAKE) --no-print-directory clock-tree-run CLOCK_LEVEL=$$level CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	    > /dev/null || status=1; \
	  cat $(CHECKS_DIR)/clock/summary_$${level}_$${mode}_$${corner}.txt 2>/dev/null \
	    || { echo "FAIL  $$level $$mode $$corner did not run, see $(CHECKS_DIR)/clock/$${level}_$${mode}_$${corner}.log"; status=1; }; \
	done; done; done; exit $$status

CLOCK_ODB_sector  = $(CHECK_SECTOR_ODB)
CLOCK_ODB_top     = $(CHECK_TOP_ODB)
CLOCK_SPEF_sector = $(call sector_spef,$(CLOCK_CORNER))
CLOCK_SPEF_top    = $(call top_spef,$(CLOCK_CORNER))
CLOCK_SDC_sector  = $(SECTOR_SDC_$(CLOCK_MODE))
CLOCK_SDC_top     = $(TOP_SDC_$(CLOCK_MODE))
CLOCK_BUILT_sector = $(call tree_built,$(CHECK_SECTOR_STAGE))
CLOCK_BUILT_top    = $(call tree_built,$(CHECK_TOP_STAGE))
CLOCK_LEFS_sector = $(sector_lefs)
CLOCK_LEFS_top    = $(top_lefs)
CLOCK_LIBS_sector = $(call corner_libs,$(CLOCK_CORNER))
CLOCK_LIBS_top    = $(call corner_libs,$(CLOCK_CORNER)) $(call sector_lib,$(CLOCK_CORNER))
CLOCK_VIEW_top    = $(call sector_lib,$(CLOCK_CORNER))

.PHONY: clock-tree-run
clock-tree-run:
	@$(check_views) MACRO_LEFS='$(CLOCK_LEFS_$(CLOCK_LEVEL))' CORNER_LIBS='$(CLOCK_LIBS_$(CLOCK_LEVEL))' \
	  LEVEL=pvf_$(CLOCK_LEVEL) MODE=$(CLOCK_MODE) CORNER=$(CLOCK_CORNER) \
	  CLOCK_SUMMARY=$(abspath $(CHECKS_DIR)/clock/summary_$(CLOCK_LEVEL)_$(CLOCK_MODE)_$(CLOCK_CORNER).txt) \
	  LAYOUT=$(abspath $(CLOCK_ODB_$(CLOCK_LEVEL))) MODE_SDC=$(abspath $(CLOCK_SDC_$(CLOCK_LEVEL))) \
	  PARASITICS=$(abspath $(CLOCK_SPEF_$(CLOCK_LEVEL))) CLOCK_TREE_BUILT=$(CLOCK_BUILT_$(CLOCK_LEVEL)) \
	  TREE_LATENCY='$(SECTOR_TREE_LATENCY)' SECTOR_VIEW=$(CLOCK_VIEW_$(CLOCK_LEVEL)) \
	  $(call layout,checks/clock_tree.tcl,$(CHECKS_DIR)/clock/$(CLOCK_LEVEL)_$(CLOCK_MODE)_$(CLOCK_CORNER).log)

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------

# Reach of each spare type from every logic cell, ties, open outputs and the
# keep-out, at both levels.
spare_check = python3 checks/spare_cells.py --lef $(CELL_LEFS) $(1) --mix '$(SPARE_MIX)'

spare-cells:
	@status=0; \
	$(call spare_check,$(MACRO_LEFS)) --def $(CHECK_SECTOR_DEF) --level pvf_sector \
	  --reach $(SECTOR_SPARE_REACH) --keep-out 'fakeregfile_*:$(SECTOR_MACRO_HALO)' \
	  $(if $(CHECK_USED_SPARES),--used $(CHECK_USED_SPARES)) || status=1; \
	$(call spare_check,$(top_lefs)) --def $(CHECK_TOP_DEF) --level pvf_top \
	  --reach $(TOP_SPARE_REACH) --keep-out 'pvf_pll:$(TOP_PLL_HALO)' 'pvf_sector:0' --spine || status=1; \
	exit $$status

CHECK_ORDER := scan-shift-sector scan-shift-top reset-x-sector reset-x-top flat-timing \
               pll-keepout lock-readers ir-levels floorplan-targets clock-tree spare-cells

# Every check runs, and the target fails if any check failed.
signoff-checks:
	@mkdir -p $(CHECKS_DIR)/logs; failed=""; \
	for check in $(CHECK_ORDER); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$check > $(CHECKS_DIR)/logs/$$check.log 2>&1 || failed="$$failed $$check"; \
	  printf "%-18s %5d s  %s\n" $$check $$(( $$(date +%s) - start )) \
	    "$$(case " $$failed " in *" $$check "*) echo FAIL;; *) echo PASS;; esac)"; \
	done; \
	for check in $$failed; do echo "== $$check failed"; grep -h '^FAIL\|rror' $(CHECKS_DIR)/logs/$$check.log | head -n 12; done; \
	test -z "$$failed"

# ----------------------------------------------------------------------------
# Equivalence with an earlier release
# ----------------------------------------------------------------------------

# REF names the earlier release's partition netlist, synthesized in a
# checkout of that release with its own settings. The proof runs on this
# checkout's synthesized netlist unless RELEASE_NETLIST names another.
REF             ?=
RELEASE_NETLIST ?= $(SECTOR_NETLIST)
RELEASE_EQ_DIR  := $(CHECKS_DIR)/equivalence_release

.PHONY: equivalence-release
equivalence-release: $(RELEASE_NETLIST)
	@test -n "$(REF)" || { echo "FAIL  no reference netlist: give REF=FILE"; exit 1; }
	@test -f "$(REF)" || { echo "FAIL  no reference netlist $(REF)"; exit 1; }
	@rm -rf $(RELEASE_EQ_DIR) && mkdir -p $(RELEASE_EQ_DIR)/inputs
	@cp $(REF) $(RELEASE_EQ_DIR)/inputs/reference.v
	@cp $(RELEASE_NETLIST) $(RELEASE_EQ_DIR)/inputs/netlist.v
	@printf "%-10s %s\n" reference $(REF) netlist $(RELEASE_NETLIST)
	@cd $(RELEASE_EQ_DIR)/inputs && sha256sum reference.v netlist.v
	$(call netlist_equivalence_job,$(RELEASE_EQ_DIR),pvf_sector,clk clk_ring)
	$(call equivalence,$(RELEASE_EQ_DIR),$(RELEASE_EQ_DIR)/equivalence.log)

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each check runs once on a faulty copy of its input and must fail with the
# expected line. The copies are made from the inputs under check.
FAULTS := $(BUILD)/checks/faults
FAULT  := python3 checks/inject_fault.py

# $(call fault,name,make_copy,check_and_settings,expected_line)
define fault
	@rm -rf $(FAULTS)/$(1) && mkdir -p $(FAULTS)/$(1)
	@$(2) > $(FAULTS)/$(1)/fault.txt
	@if $(MAKE) --no-print-directory $(3) CHECKS_DIR=$(FAULTS)/$(1)/out \
	    > $(FAULTS)/$(1)/check.log 2>&1; then \
	  echo "FAIL  $(1): the check passed on the faulty copy"; exit 1; fi
	@grep -q '$(4)' $(FAULTS)/$(1)/check.log \
	  || { echo "FAIL  $(1): the check failed without '$(4)'"; exit 1; }
	@printf "seen  %-12s %s\n      %s\n" $(1) "$$(cat $(FAULTS)/$(1)/fault.txt)" \
	  "$$(grep -m 1 '$(4)' $(FAULTS)/$(1)/check.log)"
endef

FAULT_NAMES := scan-enable scan-link x-source fast-clock halo-cell wire-over vdda-tie \
               lock-reader ir-missing ir-over utilization channel aspect slvt clock-slew ring-lag \
               tree-offset spare-type spare-chained view-arc gray-bound

.PHONY: checks-faults $(addprefix fault-,$(FAULT_NAMES))
checks-faults:
	@failed=""; for name in $(FAULT_NAMES); do \
	  $(MAKE) --no-print-directory fault-$$name || failed="$$failed $$name"; \
	done; test -z "$$failed" || { echo "faults not seen:$$failed"; exit 1; }

$(FAULTS)/chains.json: $(CHECK_SECTOR_NETLIST) checks/scan_chains.py
	@mkdir -p $(@D)
	@python3 checks/scan_chains.py --top pvf_sector --chains 4 $(scan_used) --json $@ \
	  --header $(@D)/chains.svh $(CHECK_SECTOR_NETLIST) > /dev/null

fault-scan-enable: $(FAULTS)/chains.json
	$(call fault,scan-enable,$(FAULT) scan-enable $(CHECK_SECTOR_NETLIST) $< $(FAULTS)/scan-enable/pvf_sector.v,\
	  scan-shift-sector CHECK_SECTOR_NETLIST=$(FAULTS)/scan-enable/pvf_sector.v,^FAIL  chain 1: )

fault-scan-link: $(FAULTS)/chains.json
	$(call fault,scan-link,$(FAULT) scan-link $(CHECK_SECTOR_NETLIST) $< $(FAULTS)/scan-link/pvf_sector.v,\
	  scan-shift-sector CHECK_SECTOR_NETLIST=$(FAULTS)/scan-link/pvf_sector.v,^FAIL  chain 1: )

fault-x-source:
	$(call fault,x-source,$(FAULT) x-source $(CHECK_SECTOR_NETLIST) hist_ready $(FAULTS)/x-source/pvf_sector.v,\
	  reset-x-sector CHECK_SECTOR_NETLIST=$(FAULTS)/x-source/pvf_sector.v,^FAIL  hist_ready unknown)

fault-fast-clock:
	$(call fault,fast-clock,$(FAULT) fast-clock $(TOP_FUNC_SDC) $(FAULTS)/fast-clock/pvf_top_func.sdc,\
	  flat-timing TOP_SDC_func=$(FAULTS)/fast-clock/pvf_top_func.sdc CHECK_MODES=func FLAT_CORNERS=ss,^FAIL  func ss: setup slack)

fault-gray-bound:
	$(call fault,gray-bound,$(FAULT) gray-bound $(SECTOR_FUNC_SDC) $(FAULTS)/gray-bound/pvf_sector_func.sdc,\
	  flat-timing SECTOR_SDC_func=$(FAULTS)/gray-bound/pvf_sector_func.sdc CHECK_MODES=func FLAT_CORNERS=ss,^FAIL  func ss: u_sector_0 Gray bound)

fault-halo-cell:
	$(call fault,halo-cell,$(FAULT) halo-cell $(CHECK_TOP_DEF) $(FAULTS)/halo-cell/pvf_top.def,\
	  pll-keepout CHECK_TOP_ODB=$(FAULTS)/halo-cell/pvf_top.def,^FAIL  no cell in the PLL)

fault-wire-over:
	$(call fault,wire-over,$(FAULT) wire-over $(CHECK_TOP_DEF) $(FAULTS)/wire-over/pvf_top.def,\
	  pll-keepout CHECK_TOP_ODB=$(FAULTS)/wire-over/pvf_top.def,^FAIL  no signal wire)

fault-vdda-tie:
	$(call fault,vdda-tie,$(FAULT) vdda-tie $(CHECK_TOP_DEF) $(FAULTS)/vdda-tie/pvf_top.def,\
	  pll-keepout CHECK_TOP_ODB=$(FAULTS)/vdda-tie/pvf_top.def,^FAIL  u_pll/VDDA is on VDDA)

fault-lock-reader:
	$(call fault,lock-reader,$(FAULT) lock-reader $(CHECK_TOP_NETLIST) $(FAULTS)/lock-reader/pvf_top.v,\
	  lock-readers CHECK_TOP_NETLIST=$(FAULTS)/lock-reader/pvf_top.v,^FAIL  no other reader of lock)

# $(call ir_fault,fault,case)
ir_fault = $(FAULT) ir-reports $(CHECK_TOP_DEF) $(CHECK_SECTOR_DEF) \
  $(FAULTS)/$(1)/top.json $(FAULTS)/$(1)/sector.json $(2)
ir_reports = ir-levels CHECK_TOP_REPORT=$(FAULTS)/$(1)/top.json CHECK_SECTOR_REPORT=$(FAULTS)/$(1)/sector.json

fault-ir-missing:
	$(call fault,ir-missing,$(call ir_fault,ir-missing,missing-vdda),$(call ir_reports,ir-missing),^FAIL  VDDA: no drop)

fault-ir-over:
	$(call fault,ir-over,$(call ir_fault,ir-over,over),$(call ir_reports,ir-over),^FAIL  VDD: top 2.200)

fault-utilization:
	$(call fault,utilization,$(FAULT) utilization $(CHECK_SECTOR_DEF) $(FAULTS)/utilization/pvf_sector.def,\
	  floorplan-targets CHECK_SECTOR_ODB=$(FAULTS)/utilization/pvf_sector.def,^FAIL  utilization of cells)

fault-channel:
	$(call fault,channel,$(FAULT) channel $(CHECK_TOP_DEF) $(FAULTS)/channel/pvf_top.def,\
	  floorplan-targets CHECK_TOP_ODB=$(FAULTS)/channel/pvf_top.def,^FAIL  channel u_sector_0 to u_sector_1)

fault-aspect:
	$(call fault,aspect,$(FAULT) aspect $(CHECK_TOP_DEF) $(FAULTS)/aspect/pvf_top.def,\
	  floorplan-targets CHECK_TOP_ODB=$(FAULTS)/aspect/pvf_top.def,^FAIL  die )

fault-slvt:
	$(call fault,slvt,$(FAULT) slvt $(CHECK_SECTOR_DEF) $(FAULTS)/slvt/pvf_sector.def,\
	  floorplan-targets CHECK_SECTOR_ODB=$(FAULTS)/slvt/pvf_sector.def,^FAIL  pvf_sector SLVT share)

fault-clock-slew:
	$(call fault,clock-slew,$(FAULT) clock-slew $(SECTOR_FUNC_SDC) 20 $(FAULTS)/clock-slew/pvf_sector_func.sdc,\
	  clock-tree CLOCK_LEVELS=sector CHECK_MODES=func CHECK_CORNERS=ss \
	  SECTOR_SDC_func=$(FAULTS)/clock-slew/pvf_sector_func.sdc,over the limit of 20 ps)

fault-ring-lag:
	$(call fault,ring-lag,$(FAULT) ring-lag $(CHECK_TOP_NETLIST) $(TOP_SHIFT_SDC) 100 $(FAULTS)/ring-lag/pvf_top_shift.sdc,\
	  clock-tree CLOCK_LEVELS=top CHECK_MODES=shift CHECK_CORNERS=ss \
	  TOP_SDC_shift=$(FAULTS)/ring-lag/pvf_top_shift.sdc,^FAIL  clk_ring lags clk)

fault-tree-offset:
	$(call fault,tree-offset,$(FAULT) tree-offset $(CHECK_TOP_NETLIST) $(TOP_FUNC_SDC) 100 $(FAULTS)/tree-offset/pvf_top_func.sdc,\
	  clock-tree CLOCK_LEVELS=top CHECK_MODES=func CHECK_CORNERS=ff \
	  TOP_SDC_func=$(FAULTS)/tree-offset/pvf_top_func.sdc,^FAIL  u_sector_0 clk)

fault-spare-type:
	$(call fault,spare-type,$(FAULT) spare-type $(CHECK_SECTOR_DEF) $(FAULTS)/spare-type/pvf_sector.def,\
	  spare-cells CHECK_SECTOR_DEF=$(FAULTS)/spare-type/pvf_sector.def,^FAIL  xor2: no spare)

fault-spare-chained: $(FAULTS)/chains.json
	$(call fault,spare-chained,$(FAULT) spare-chained $(CHECK_SECTOR_NETLIST) $< $(FAULTS)/spare-chained/pvf_sector.v,\
	  scan-shift-sector CHECK_SECTOR_NETLIST=$(FAULTS)/spare-chained/pvf_sector.v,^FAIL  [0-9]* unused spare flops)

fault-view-arc:
	$(call fault,view-arc,$(FAULT) view-arc $(TOP_HANDOFF)/pvf_top_ss.lib $(FAULTS)/view-arc/pvf_top_ss.lib,\
	  view-timing VIEW_CORNERS=ss VIEW_LIB_DIR=$(FAULTS)/view-arc,^FAIL  ss trk_data\[5\] setup)

# Only a metal-only round's layout has used spares: run it with the round's
# CHECK_SECTOR_DIR and CHECK_USED_SPARES.
.PHONY: fault-spare-used
fault-spare-used:
	$(call fault,spare-used,: > $(FAULTS)/spare-used/used_spares.txt; echo "the list of used spares emptied",\
	  spare-cells CHECK_USED_SPARES=$(FAULTS)/spare-used/used_spares.txt,^FAIL  [0-9]* spare inputs on tie cells)

# Run with the REF of equivalence-release. The gate that reads the last
# stage of the distance limit veto takes another function.
.PHONY: fault-equivalence-release
fault-equivalence-release: $(SECTOR_NETLIST)
	$(call fault,equivalence-release,$(FAULT) gate-function $(SECTOR_NETLIST) 'u_assoc_engine.limit_pipe[6]' \
	  $(FAULTS)/equivalence-release/pvf_sector.v,\
	  equivalence-release RELEASE_NETLIST=$(FAULTS)/equivalence-release/pvf_sector.v,^equivalence exit 1$$)
