# ---------------------------------------------------------------
# reports.mk  Power reports at three loads and IR-drop maps
# ---------------------------------------------------------------

REPORTS_DIR   := $(BUILD)/reports
PICTURES_DIR  := runs/pictures
REPORT_LEVELS := ring_stop chobe_ring
REPORT_LOADS  := idle quarter full
RAILS         := VDD VSS

# Limits of the specification
IR_SCALE       := 1.25
IR_MAX_PCT     := 3.0
IR_SHARE_ring_stop  := 0.6
IR_SHARE_chobe_ring := 1.8

power-reports ir-maps: THREADS := $(CHECK_THREADS)

# ---------------------------------------------------------------
# Power by group and unit
# ---------------------------------------------------------------
# The activity is that of the power check: its instance reports from
# the bench's idle, quarter and workload runs on both final netlists.
# The check runs again when the digest of its inputs changes.
ACTIVITY_KEY     = $(REPORTS_DIR)/activity.key
ACTIVITY_REPORTS = $(foreach load,idle quarter workload,$(POWER_DIR)/$(load).instances.txt)
ACTIVITY_INPUTS  = $(flat_netlists) $(flat_spefs) tb/files.f $(BENCH_SOURCES) \
                   checks/power.tcl checks/power_runs.sh checks/power_top.sv

$(ACTIVITY_KEY): FORCE
	$(call content_key,$(ACTIVITY_INPUTS),$(POWER_LIBS) $(POWER_PERIOD_NS))

# A failed verdict still leaves its reports, which are read as they
# stand; a failed bench run leaves none newer than the key.
$(ACTIVITY_REPORTS) &: $(ACTIVITY_KEY)
	@echo "power-reports: running the power check on the current netlists and bench"
	@$(MAKE) --no-print-directory check-power || echo "power-reports: the power check failed"
	@for report in $(ACTIVITY_REPORTS); do \
	  [ $$report -nt $(ACTIVITY_KEY) ] || { echo "FAIL power-reports: the power check did not write $$report"; exit 1; }; \
	done

# The reports are written whatever the verdict, which power-reports
# then gives, so that the maps can go on from a failed load ratio.
REPORT_FILES = $(foreach level,$(REPORT_LEVELS),$(foreach load,$(REPORT_LOADS),$(REPORTS_DIR)/$(level)/power_$(load).rpt) \
                   $(REPORTS_DIR)/$(level)/power_ratios.rpt $(REPORTS_DIR)/$(level)/ir_power.tsv)

$(REPORT_FILES) &: $(ACTIVITY_REPORTS) flow/reports/power_report.py
	$(call require,$(flat_netlists) $(flat_spefs) $(ACTIVITY_REPORTS),power-reports)
	@mkdir -p $(REPORTS_DIR)
	@python3 flow/reports/power_report.py \
	    --report idle=$(POWER_DIR)/idle.instances.txt \
	    --report quarter=$(POWER_DIR)/quarter.instances.txt \
	    --report full=$(POWER_DIR)/workload.instances.txt \
	    --top-netlist $(call level_netlist,chobe_ring) --tile-netlist $(call level_netlist,ring_stop) \
	    --source "Netlists $(flat_netlists), parasitics $(flat_spefs)" \
	    --bench-log $(POWER_DIR)/power.log --idle-max-pct $(IDLE_MAX_PCT) --quarter-max-pct $(QUARTER_MAX_PCT) \
	    --out $(REPORTS_DIR) > $(REPORTS_DIR)/power.log 2>&1 || true
	$(call require,$(REPORT_FILES),power-reports)

# The hand-off takes these, and the maps and logs below, and nothing
# else that the folder may hold.
IR_STEMS        := ir_VDD ir_VSS ir_VDD_workload ir_VSS_workload
HANDOFF_REPORTS  = $(REPORT_FILES) $(REPORTS_DIR)/power.log $(REPORTS_DIR)/ir.log $(REPORTS_DIR)/ir_summary.rpt \
                   $(foreach level,$(REPORT_LEVELS),$(foreach stem,$(IR_STEMS),$(foreach kind,log outline png voltage.csv vsrc, \
                     $(REPORTS_DIR)/$(level)/$(stem).$(kind))))

.PHONY: power-reports
power-reports: $(REPORT_FILES)
	@cat $(REPORTS_DIR)/ring_stop/power_ratios.rpt $(REPORTS_DIR)/chobe_ring/power_ratios.rpt
	$(call judge_log,$(REPORTS_DIR)/power.log,power-reports)

# ---------------------------------------------------------------
# Static drop of each rail
# ---------------------------------------------------------------
# The tile is fed along its own M6 supply pins and the top at its bump
# feed points. Each rail runs at the target's scale for its map and at
# the workload's own power for comparison with sign-off.
IR_LIB            = $(firstword $(POWER_LIBS))
IR_SOURCE_SIZE_ring_stop  := 0.288
IR_SOURCE_SIZE_chobe_ring := 1.6
IR_BUMPS_chobe_ring        = $(BUILD)/chobe_ring/bumps.tsv

# The maps are drawn on the shipped layouts.
IR_DATABASE = $(SHIPPED_DIR)/$(1)/8_final.odb
IR_MAP_ring_stop          := --corner 0.5,0.5,1,1
IR_MAP_chobe_ring          = --bumps $(IR_BUMPS_chobe_ring) --bump-pitch 48

# $(1) level, $(2) rail, $(3) scale, $(4) stem of the outputs
define ir_run
	@env LIBS=$(IR_LIB) PLATFORM_DIR=$(PLATFORM_DIR) NET=$(2) POWER_SCALE=$(3) \
	    ODB_FILE=$(call IR_DATABASE,$(1)) POWER_FILE=$(REPORTS_DIR)/$(1)/ir_power.tsv \
	    SOURCE_SIZE=$(IR_SOURCE_SIZE_$(1)) BUMP_FILE=$(IR_BUMPS_$(1)) \
	    SOURCE_FILE=$(4).vsrc OUTLINE_FILE=$(4).outline VOLTAGE_FILE=$(4).voltage.csv \
	    $(with_timeout) $(call lay_out,flow/reports/ir.tcl) > $(4).log 2>&1 \
	  || echo "FAIL ir-maps: the analysis of $(1) $(2) at $(3) ended with an error" >> $(4).log
	@python3 flow/reports/ir_map.py --voltages $(4).voltage.csv --outline $(4).outline \
	    --net $(2) --level $(1) --scale $(3) --image $(4).png $(IR_MAP_$(1)) \
	    --powers $(REPORTS_DIR)/$(1)/ir_power.tsv >> $(4).log 2>&1 \
	  || echo "FAIL ir-maps: no map of $(1) $(2) at $(3)" >> $(4).log
endef

.PHONY: ir-maps
ir-maps: $(REPORT_FILES)
	$(call require,$(foreach level,$(REPORT_LEVELS),$(call IR_DATABASE,$(level)) $(REPORTS_DIR)/$(level)/ir_power.tsv) \
	    $(IR_BUMPS_chobe_ring),ir-maps)
	$(call ir_run,ring_stop,VDD,$(IR_SCALE),$(REPORTS_DIR)/ring_stop/ir_VDD)
	$(call ir_run,ring_stop,VSS,$(IR_SCALE),$(REPORTS_DIR)/ring_stop/ir_VSS)
	$(call ir_run,chobe_ring,VDD,$(IR_SCALE),$(REPORTS_DIR)/chobe_ring/ir_VDD)
	$(call ir_run,chobe_ring,VSS,$(IR_SCALE),$(REPORTS_DIR)/chobe_ring/ir_VSS)
	$(call ir_run,ring_stop,VDD,1.0,$(REPORTS_DIR)/ring_stop/ir_VDD_workload)
	$(call ir_run,ring_stop,VSS,1.0,$(REPORTS_DIR)/ring_stop/ir_VSS_workload)
	$(call ir_run,chobe_ring,VDD,1.0,$(REPORTS_DIR)/chobe_ring/ir_VDD_workload)
	$(call ir_run,chobe_ring,VSS,1.0,$(REPORTS_DIR)/chobe_ring/ir_VSS_workload)
	@mkdir -p $(PICTURES_DIR)
	@for level in $(REPORT_LEVELS); do for rail in $(RAILS); do \
	  cp $(REPORTS_DIR)/$$level/ir_$$rail.png $(PICTURES_DIR)/$${level}_ir_$$rail.png || true; \
	done; done
	@python3 flow/reports/ir_summary.py --scale $(IR_SCALE) --max-pct $(IR_MAX_PCT) \
	    --share ring_stop=$(IR_SHARE_ring_stop) --share chobe_ring=$(IR_SHARE_chobe_ring) \
	    --folder $(REPORTS_DIR) --out $(REPORTS_DIR)/ir_summary.rpt > $(REPORTS_DIR)/ir.log 2>&1 || true
	@cat $(REPORTS_DIR)/ir_summary.rpt 2>/dev/null || true
	$(call judge_log,$(REPORTS_DIR)/ir.log,ir-maps)

# ---------------------------------------------------------------
# Hold cells by cause
# ---------------------------------------------------------------
# Each hold cell of a shipped layout with the stage that added it, the
# modes that need it and the path class of its endpoints, in all three
# modes at SS and FF (run 17). Tables in build/reports/LEVEL/hold_*.
HOLD_REPORT_DIR = $(REPORTS_DIR)
hold_env_chobe_ring = TILE_DIR=$(SHIPPED_DIR)/ring_stop MACRO_LEFS=$(SHIPPED_DIR)/ring_stop/views/ring_stop.lef

.PHONY: hold-cells-report
hold-cells-report:
	$(call require,$(foreach level,$(REPORT_LEVELS),$(SHIPPED_DIR)/$(level)/5_cts.odb $(SHIPPED_DIR)/$(level)/8_final.odb),hold-cells-report)
	@for level in $(REPORT_LEVELS); do \
	  mkdir -p $(HOLD_REPORT_DIR)/$$level; \
	  env DATABASE=$(SHIPPED_DIR)/$$level/5_cts.odb REPORT=$(HOLD_REPORT_DIR)/$$level/hold_tree.names \
	    $(call lay_out,flow/reports/hold_names.tcl) > $(HOLD_REPORT_DIR)/$$level/hold_names.log 2>&1 || exit 1; \
	  env PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=flow/$$level/settings.tcl LEVEL=$$level \
	    $$(test $$level = chobe_ring && echo "$(hold_env_chobe_ring)") \
	    DATABASE=$(SHIPPED_DIR)/$$level/8_final.odb REPORT=$(HOLD_REPORT_DIR)/$$level/hold_endpoints.tsv \
	    SDC_FILE=constraints/$${level}_func.sdc SHIFT_SDC_FILE=constraints/$${level}_shift.sdc \
	    CAPTURE_SDC_FILE=constraints/$${level}_capture.sdc \
	    STAGE_LISTS="tree $(HOLD_REPORT_DIR)/$$level/hold_tree.names" LAST_STAGE=route \
	    $(call lay_out,flow/reports/hold_cells.tcl) > $(HOLD_REPORT_DIR)/$$level/hold_cells.log 2>&1 \
	    || { tail -20 $(HOLD_REPORT_DIR)/$$level/hold_cells.log; exit 1; }; \
	  grep '^hold_cells' $(HOLD_REPORT_DIR)/$$level/hold_cells.log; \
	  python3 flow/reports/hold_table.py --title "$$level" \
	    --endpoints $(HOLD_REPORT_DIR)/$$level/hold_endpoints.tsv \
	    --cells $(HOLD_REPORT_DIR)/$$level/hold_endpoints.cells.tsv | tee $(HOLD_REPORT_DIR)/$$level/hold_table.rst; \
	done
