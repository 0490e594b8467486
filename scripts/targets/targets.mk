# Checks of the targets that sign-off does not measure, on the finished levels
TARGET_CHECKS := utilization slvt hold insertion skew offsets ir flat scan reset
lane_final := $(BUILD)/sdd_lane/final/sdd_lane.gds
top_final := $(BUILD)/sdd_top/final/sdd_top.gds
level_views := $(BUILD)/sdd_lane/abstract/sdd_lane.lef $(BUILD)/sdd_top/abstract/sdd_top.lef

# The checks take the router, the simulator and the libraries from the environment
target_runs := $(addprefix target-,$(TARGET_CHECKS)) scripts-faults paths
$(target_runs): export PNR_RUN := $(PNR_RUN)
$(target_runs): export SIMULATE := $(SIMULATE)
$(target_runs): export SLOW_LIBS := $(SLOW_LIBS)
$(target_runs): export FAST_LIBS := $(FAST_LIBS)
$(target_runs): export CELL_LEFS := $(CELL_LEFS)
$(target_runs): export PLATFORM_DIR := $(PLATFORM_DIR)

target-utilization: $(lane_final)
	python3 scripts/targets/utilization.py sdd_lane

target-slvt: $(lane_final) $(top_final)
	python3 scripts/targets/slvt_share.py sdd_lane sdd_top

# RUN names the run that built the layouts in the generated tables
table_run = $(if $(RUN),--run "$(RUN)")

target-hold: $(lane_final) $(top_final)
	python3 scripts/targets/hold_buffers.py sdd_lane sdd_top --table doc/hold_buffers.rst $(table_run)

target-insertion: $(level_views)
	python3 scripts/targets/clock_insertion.py sdd_top

target-skew: $(level_views)
	python3 scripts/targets/clock_skew.py sdd_top

# The bank lead is cross-checked on one macro's worst hold path, timed on
# sign-off's own extraction, so the top's sign-off run comes first
OFFSET_CROSS_PIN ?= u_bank13.u_ram/wclk
OFFSET_CROSS_SPEF ?= $(BUILD)/sdd_top/signoff/parasitics/FF.spef
# The table's slack columns are timed under each speed grade's constraints
OFFSET_GRADES ?= sdd_top sdd_top_grade2

target-offsets: $(level_views)
	python3 scripts/targets/clock_offsets.py sdd_top --table doc/offsets.rst $(table_run) \
	  --cross-check $(OFFSET_CROSS_PIN) --cross-spef $(OFFSET_CROSS_SPEF) --grades $(OFFSET_GRADES)

# Reads both levels' sign-off reports at each speed grade, so the four
# sign-off runs come first
target-ir:
	python3 scripts/targets/ir_drop.py sdd_top sdd_top_grade2

# Flat timing depends on the clocks, so it runs at both speed grades
target-flat: $(level_views)
	python3 scripts/targets/flat_timing.py sdd_top sdd_top_grade2

target-scan: $(lane_final) $(top_final)
	python3 tb/scan/scan_shift.py sdd_lane sdd_top

target-reset: $(top_final)
	python3 tb/reset/reset_x.py sdd_top

# Worst paths of each level by class, at both speed grades on the same
# layouts, with the SLVT share that would close each class; it passes only
# where no class fails
PATH_LEVELS ?= sdd_lane sdd_lane_grade2 sdd_top sdd_top_grade2

paths: $(level_views)
	python3 scripts/targets/path_classes.py $(PATH_LEVELS)

.PHONY: paths

# Every check runs, and the target fails if any of them failed
signoff-scripts:
	status=0; for check in $(TARGET_CHECKS); do $(MAKE) --no-print-directory target-$$check || status=1; done; exit $$status

# Each check on its planted bad case
scripts-faults:
	python3 scripts/targets/faults.py

.PHONY: signoff-scripts $(target_runs)
