# ============================================================================
# hold_cells.mk  hold cells of the routed levels by class
# ============================================================================

# The routed partition's hold cells at each corner, sorted by the paths
# that they pad and by whether they are still needed. Each mode but func is
# read in a session of its own, since constraints read into a session stay.
.PHONY: hold-cells-sector
hold-cells-sector: $(SECTOR_DIR)/8_final.def
	@for corner in ss ff; do for mode in shift ring ""; do \
	  $(sector_env) STAGE_DB=$(abspath $(SECTOR_DIR))/8_final.odb \
	    SPEF=$(abspath $(SECTOR_DIR))/8_final_$$corner.spef \
	    CORNER_LIBS="$$(case $$corner in ss) echo '$(SS_CELL_LIBS)';; ff) echo '$(FF_CELL_LIBS)';; esac) $(MACRO_LIBS)" \
	    HOLD_MODE_ONLY=$$mode HOLD_SLACK_DIR=$(abspath $(SECTOR_DIR))/reports/hold_slack_$$corner \
	    HOLD_REPORT=$(abspath $(SECTOR_DIR))/reports/hold_cells_$$corner.tsv HOLD_SHIFT_RING_LATE=$(SECTOR_SHIFT_RING_LATE) \
	    $(call layout,flow/common/hold_cells.tcl,$(SECTOR_DIR)/logs/hold_cells_$$corner$${mode:+_$$mode}.log); \
	  done; \
	  echo "== $$corner"; grep "^hold cells" $(SECTOR_DIR)/logs/hold_cells_$$corner.log; \
	done

# The routed top's hold cells at FF and SS, on the final extraction.
.PHONY: hold-cells-top
hold-cells-top: $(TOP_DIR)/final.def
	@for corner in ss ff; do for mode in shift ""; do \
	  $(top_env) STAGE_DB=$(abspath $(TOP_DIR))/final.odb SPEF=$(abspath $(TOP_DIR))/final.spef \
	    CORNER_LIBS="$$(case $$corner in ss) echo '$(abspath $(call top_cell_libs,SS))';; \
	      ff) echo '$(abspath $(call top_cell_libs,FF))';; esac) \
	      $(abspath $(dir $(TOP_SECTOR_LIB)))/pvf_sector_$$corner.lib \
	      $(abspath $(dir $(TOP_PLL_LIB)))/pvf_pll_$$corner.lib $(MACRO_LIBS)" \
	    HOLD_MODE_ONLY=$$mode HOLD_SLACK_DIR=$(abspath $(TOP_DIR))/reports/hold_slack_$$corner \
	    HOLD_REPORT=$(abspath $(TOP_DIR))/reports/hold_cells_$$corner.tsv \
	    $(call layout,flow/common/hold_cells.tcl,$(TOP_DIR)/logs/hold_cells_$$corner$${mode:+_$$mode}.log); \
	  done; \
	  echo "== $$corner"; grep "^hold cells" $(TOP_DIR)/logs/hold_cells_$$corner.log; \
	done
