# Checks of the targets that sign-off does not measure, on the finished levels
TARGET_CHECKS := utilization slvt hold insertion skew offsets ir flat scan reset
lane_final := $(BUILD)/sdd_lane/final/sdd_lane.gds
top_final := $(BUILD)/sdd_top/final/sdd_top.gds
level_views := $(BUILD)/sdd_lane/abstract/sdd_lane.lef $(BUILD)/sdd_top/abstract/sdd_top.lef

# The checks take the router, the simulator and the libraries from the environment
target_runs := $(addprefix target-,$(TARGET_CHECKS)) scripts-faults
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

target-offsets: $(level_views)
	python3 scripts/targets/clock_offsets.py sdd_top --table doc/offsets.rst $(table_run) \
	  --cross-check $(OFFSET_CROSS_PIN) --cross-spef $(OFFSET_CROSS_SPEF)

# Reads both levels' sign-off reports, so both sign-off runs come first
target-ir:
	python3 scripts/targets/ir_drop.py sdd_top

target-flat: $(level_views)
	python3 scripts/targets/flat_timing.py sdd_top

target-scan: $(lane_final) $(top_final)
	python3 tb/scan/scan_shift.py sdd_lane sdd_top

target-reset: $(top_final)
	python3 tb/reset/reset_x.py sdd_top

# The checks of the top again on the top after ECO 2, whose own sign-off run
# comes first for the drop and the cross-check of the bank lead
ECO2_CHECKS := slvt hold insertion skew offsets ir flat scan reset
eco2_final := $(BUILD)/sdd_top_eco2/final/sdd_top_eco2.gds
eco2_views := $(level_views) $(BUILD)/sdd_top_eco2/abstract/sdd_top_eco2.spef
eco2_runs := $(addprefix eco2-target-,$(ECO2_CHECKS))
$(eco2_runs): export PNR_RUN := $(PNR_RUN)
$(eco2_runs): export SIMULATE := $(SIMULATE)
$(eco2_runs): export SLOW_LIBS := $(SLOW_LIBS)
$(eco2_runs): export FAST_LIBS := $(FAST_LIBS)
$(eco2_runs): export CELL_LEFS := $(CELL_LEFS)
$(eco2_runs): export PLATFORM_DIR := $(PLATFORM_DIR)

eco2-target-slvt: $(eco2_final)
	python3 scripts/targets/slvt_share.py sdd_top_eco2

eco2-target-hold: $(eco2_final)
	python3 scripts/targets/hold_buffers.py sdd_top_eco2

eco2-target-insertion: $(eco2_views)
	python3 scripts/targets/clock_insertion.py sdd_top_eco2

eco2-target-skew: $(eco2_views)
	python3 scripts/targets/clock_skew.py sdd_top_eco2

eco2-target-offsets: $(eco2_views)
	python3 scripts/targets/clock_offsets.py sdd_top_eco2 --cross-check $(OFFSET_CROSS_PIN) \
	  --cross-spef $(BUILD)/sdd_top_eco2/signoff/parasitics/FF.spef

eco2-target-ir:
	python3 scripts/targets/ir_drop.py sdd_top_eco2

eco2-target-flat: $(eco2_views)
	python3 scripts/targets/flat_timing.py sdd_top_eco2

eco2-target-scan: $(lane_final) $(eco2_final)
	python3 tb/scan/scan_shift.py sdd_top_eco2

eco2-target-reset: $(eco2_final)
	python3 tb/reset/reset_x.py sdd_top_eco2

signoff-scripts-eco2:
	status=0; for check in $(ECO2_CHECKS); do $(MAKE) --no-print-directory eco2-target-$$check || status=1; done; exit $$status

.PHONY: signoff-scripts-eco2 $(eco2_runs)

# Every check runs, and the target fails if any of them failed
signoff-scripts:
	status=0; for check in $(TARGET_CHECKS); do $(MAKE) --no-print-directory target-$$check || status=1; done; exit $$status

# Each check on its planted bad case
scripts-faults:
	python3 scripts/targets/faults.py

.PHONY: signoff-scripts $(target_runs)
