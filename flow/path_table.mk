# ============================================================================
# path_table.mk: worst path of each path group of the plan, at a grade
# ============================================================================
# make path-table times the final base (FINAL_DIR) and the ECO revision
# (ECO_FINAL_DIR, with its PHY and credit budgets) at the slow corner with
# the grade's periods (GRADE, constraints/grades.mk), from their slow-corner
# SPEF, and prints one line per group (flow/path_table.tcl), followed by the
# SRAM macros' clock to output and input setup from their slow Liberty
# (flow/macro_timing.py). PATH_FINAL and PATH_ECO_FINAL name other final
# folders, such as an earlier release's build.

PATH_FINAL     ?= $(FINAL_DIR)
PATH_ECO_FINAL ?= $(ECO_FINAL_DIR)
PATH_TABLE_DIR := build/paths/$(GRADE)

.PHONY: path-table
path-table:
	mkdir -p $(PATH_TABLE_DIR)/base $(PATH_TABLE_DIR)/eco
	INPUT_ODB=$(PATH_FINAL)/$(DESIGN).odb SPEF=$(PATH_FINAL)/$(DESIGN).slow.spef FAST_LIBS= \
	    REPORT_DIR=$(PATH_TABLE_DIR)/base TABLE=$(PATH_TABLE_DIR)/base/table.txt \
	    $(RUN_PNR) flow/path_table.tcl > $(PATH_TABLE_DIR)/base/log.txt 2>&1
	INPUT_ODB=$(PATH_ECO_FINAL)/$(DESIGN).odb SPEF=$(PATH_ECO_FINAL)/$(DESIGN).slow.spef FAST_LIBS= \
	    ECO_SDC=eco/lmx_eco_func.sdc \
	    REPORT_DIR=$(PATH_TABLE_DIR)/eco TABLE=$(PATH_TABLE_DIR)/eco/table.txt \
	    $(RUN_PNR) flow/path_table.tcl > $(PATH_TABLE_DIR)/eco/log.txt 2>&1
	python3 flow/macro_timing.py $(filter %_slow_1p08V_125C.lib,$(filter $(KIT)/sg13g2_sram/%,$(SLOW_LIBS))) \
	    | grep -v BIST > $(PATH_TABLE_DIR)/macros.txt
	cat $(PATH_TABLE_DIR)/base/table.txt $(PATH_TABLE_DIR)/eco/table.txt $(PATH_TABLE_DIR)/macros.txt
