# Top-level rules beyond the shared ones

top_view := $(BUILD)/sdd_lane/abstract
top_view_files := $(top_view)/sdd_lane.lef $(top_view)/sdd_lane_slow.lib $(top_view)/sdd_lane_fast.lib
top_bank_lib := $(LIB_DIR)/fakeregfile_128x64.lib
top_slow_libs := $(SLOW_LIBS) $(top_bank_lib) $(top_view)/sdd_lane_slow.lib
top_fast_libs := $(FAST_LIBS) $(top_bank_lib) $(top_view)/sdd_lane_fast.lib
top_lefs := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(top_view)/sdd_lane.lef
top_results := $(call flow_results,sdd_top)

# Scan enable keeps its case analysis in the shared steps. Under the
# functional budgets its own paths to 5,258 scan flops would fail, though it
# never changes within either mode. The repairs after the tree free it with
# a false path of its own (clock_offsets.tcl).
sdd_top_free_ports :=
sdd_top_targets := hold_area_pct<10 slvt_pct<=25

# The clock plan's targets, checked on the clock figures of the routed top
top_clock_targets := core_clk_insertion_slow_ps<=350 core_clk_skew_slow_ps<=80 core_clk_skew_fast_ps<=80 \
  bank_offset_slow_min_ps>=80 bank_offset_slow_max_ps<=100 bank_offset_fast_min_ps>=30 \
  bank_register_spread_fast_ps<=15 $(foreach lane,0 1 2 3,lane_clk$(lane)_insertion_slow_ps<=595 \
  lane_clk$(lane)_skew_slow_ps<=100) hold_area_pct<10

# The partition's typical view. The partition writes slow and fast views
# only, and sign-off times the top at the typical corner as well, so this one
# is written the same way from its finished DEF and parasitics.
top_typical_libs := $(foreach flavour,$(FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)VT_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)VT_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)VT_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)VT_TT_nldm_211120.lib.gz)
top_partition_view := $(BUILD)/sdd_top/partition_view

$(top_partition_view)/sdd_lane_typical.lib: $(top_view)/sdd_lane.lef flow/sdd_top/partition_typical.tcl
	mkdir -p $(@D)
	VIEW_LEFS="$(CELL_LEFS)" VIEW_LIBS="$(top_typical_libs)" VIEW_DEF=$(BUILD)/sdd_lane/final/sdd_lane.def \
	VIEW_SDC=$(top_view)/sdd_lane.view.sdc VIEW_SPEF=$(top_view)/sdd_lane.spef VIEW_OUT=$@ \
	  $(PNR_RUN) flow/sdd_top/partition_typical.tcl > $(@D)/typical.log 2>&1 || { tail -20 $(@D)/typical.log; exit 1; }

signoff-sdd_top signoff-sdd_top_grade2: $(top_partition_view)/sdd_lane_typical.lib

# The partition's views. The top is placed again when they change.
$(BUILD)/sdd_top/view.sha: $(top_view)/sdd_lane.lef FORCE
	$(call stamp,$(top_view_files),)

$(BUILD)/sdd_top/place/sdd_top.def: $(BUILD)/sdd_top/view.sha

# The shared steps time the top with the macros' and the partition's views
$(BUILD)/sdd_top/place/sdd_top.def: private sdd_top_macro_libs := $(top_bank_lib) $(top_view)/sdd_lane_slow.lib
$(BUILD)/sdd_top/cts/figures.txt $(BUILD)/sdd_top/route/figures.txt $(BUILD)/sdd_top/eco/figures.txt \
$(BUILD)/sdd_top/bank/figures.txt $(BUILD)/sdd_top/final/sdd_top.gds: private SLOW_LIBS := $(top_slow_libs)
$(BUILD)/sdd_top/cts/figures.txt $(BUILD)/sdd_top/route/figures.txt $(BUILD)/sdd_top/eco/figures.txt \
$(BUILD)/sdd_top/bank/figures.txt $(BUILD)/sdd_top/final/sdd_top.gds: private FAST_LIBS := $(top_fast_libs)
doc/images/sdd_top.png: private CELL_LEFS := $(top_lefs)

# Detailed placement, then timing by clock, congestion and a picture
$(BUILD)/sdd_top/placed/figures.txt: $(BUILD)/sdd_top/place/sdd_top.def flow/sdd_top/placed_report.tcl
	mkdir -p $(@D)
	$(call run_stages,sdd_top,3_4_place_resized 3_5_place_dp,$(@D)/flow.log)
	TOP_SLOW_LIBS="$(top_slow_libs)" TOP_REPORT_ODB=$(top_results)/3_5_place_dp.odb TOP_REPORT_OUT=$(@D) \
	TOP_REPORT_SDC=constraints/sdd_top$(FLOW_GRADE).func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/sdd_top/placed_report.tcl > $(@D)/report.log 2>&1 || { tail -20 $(@D)/report.log; exit 1; }
	IMAGE_DEF=$(@D)/sdd_top.def IMAGE_LEFS="$(top_lefs)" IMAGE_OUT=$(@D)/sdd_top.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/sdd_top/image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }
	@cat $(@D)/timing.rpt
	@grep -h "GRT-9038" $(@D)/report.log | tail -1

placed-sdd_top: $(BUILD)/sdd_top/placed/figures.txt

# Clock figures of a stage's database $(1) with wires $(2) into the folder $(3)
define top_clock_report
TOP_SLOW_LIBS="$(top_slow_libs)" TOP_FAST_LIBS="$(top_fast_libs)" TOP_REPORT_ODB=$(1) TOP_REPORT_WIRES=$(2) \
TOP_REPORT_OUT=$(3) TOP_REPORT_SDC=constraints/sdd_top$(FLOW_GRADE).func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
SDD_LANE_LIB_SLOW=$(top_view)/sdd_lane_slow.lib SDD_LANE_LIB_FAST=$(top_view)/sdd_lane_fast.lib \
  $(PNR_RUN) flow/sdd_top/clock_report.tcl > $(3)/clock_report.log 2>&1 || { tail -20 $(3)/clock_report.log; exit 1; }
@cat $(3)/clock_plan.rpt
endef

$(BUILD)/sdd_top/cts/clock_figures.txt: $(BUILD)/sdd_top/cts/figures.txt flow/sdd_top/clock_report.tcl
	$(call top_clock_report,$(top_results)/4_cts.odb,placement,$(@D))

$(BUILD)/sdd_top/final/clock_figures.txt: $(BUILD)/sdd_top/final/sdd_top.gds flow/sdd_top/clock_report.tcl
	$(call top_clock_report,$(top_results)/6_final.odb,extracted,$(@D))

clocks-sdd_top: $(BUILD)/sdd_top/cts/clock_figures.txt $(BUILD)/sdd_top/final/clock_figures.txt

check-clocks-sdd_top: $(BUILD)/sdd_top/final/clock_figures.txt
	tclsh flow/common/check_targets.tcl $< $(patsubst %,'%',$(top_clock_targets))

.PHONY: placed-sdd_top clocks-sdd_top check-clocks-sdd_top

# Die and pins of the released top, the start of sign-off's [frozen] check.
# RELEASED_DEF names the routed DEF of the release's own build.
signoff/released/sdd_top_1.2.def: flow/sdd_top/released_pins.py
	@test -n "$(RELEASED_DEF)" || { echo "RELEASED_DEF names no routed DEF of release 1.2"; exit 1; }
	python3 flow/sdd_top/released_pins.py $(RELEASED_DEF) $@

released-pins: signoff/released/sdd_top_1.2.def

.PHONY: released-pins

# Breakdown of the workload power at TT, from the top's sign-off run, which
# comes first. POWER_BEFORE may name another build's sign-off folder and
# netlist for a column of its own, with POWER_BEFORE_RUN.
power_before = $(if $(POWER_BEFORE),--compare $(POWER_BEFORE)/signoff --compare-netlist $(POWER_BEFORE)/final/sdd_top.v \
  --compare-run "$(POWER_BEFORE_RUN)")

power-breakdown: $(BUILD)/sdd_top/final/sdd_top.gds
	python3 scripts/power_breakdown.py --signoff $(BUILD)/sdd_top/signoff --netlist $(BUILD)/sdd_top/final/sdd_top.v \
	  --run "$(if $(RUN),$(RUN),this build)" --out doc/power.rst $(power_before)

# The same at speed grade 2, from the top's run under grade 2's configuration
power-breakdown-grade2: $(BUILD)/sdd_top/final/sdd_top.gds
	python3 scripts/power_breakdown.py --grade2 --signoff $(BUILD)/sdd_top/signoff_grade2 \
	  --netlist $(BUILD)/sdd_top/final/sdd_top.v --run "$(if $(RUN),$(RUN),this build)" --out doc/power_grade2.rst

# The breakdown on its planted case, a table that misses a row
power-breakdown-case:
	! python3 scripts/power_breakdown.py --signoff tests/cases/power_breakdown_bad/signoff \
	  --netlist tests/cases/power_breakdown_bad/sdd_top.v --run 0 --out $(BUILD)/power_breakdown_bad.rst \
	  2> $(BUILD)/power_breakdown_bad.log
	grep -qF "$$(cat tests/cases/power_breakdown_bad/expected.txt)" $(BUILD)/power_breakdown_bad.log
	test ! -e $(BUILD)/power_breakdown_bad.rst

.PHONY: power-breakdown power-breakdown-grade2 power-breakdown-case

# Clock paths of every bank clock pin and of its worst input register,
# stage by stage: BANK_PATHS_ODB names a database of the top, BANK_PATHS_WIRES
# its wires (placement, extracted or a SPEF file), BANK_PATHS_SCENE the corner
# (fast unless given), BANK_PATHS_OUT the table
BANK_PATHS_SCENE ?= fast
bank-paths:
	@test -n "$(BANK_PATHS_ODB)" -a -n "$(BANK_PATHS_WIRES)" -a -n "$(BANK_PATHS_OUT)" || \
	  { echo "bank-paths needs BANK_PATHS_ODB, BANK_PATHS_WIRES and BANK_PATHS_OUT"; exit 1; }
	mkdir -p $(dir $(BANK_PATHS_OUT))
	TOP_SLOW_LIBS="$(top_slow_libs)" TOP_FAST_LIBS="$(top_fast_libs)" TOP_REPORT_SDC=constraints/sdd_top$(FLOW_GRADE).func.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) BANK_PATHS_ODB=$(BANK_PATHS_ODB) BANK_PATHS_WIRES=$(BANK_PATHS_WIRES) \
	BANK_PATHS_SCENE=$(BANK_PATHS_SCENE) BANK_PATHS_OUT=$(BANK_PATHS_OUT) \
	  $(PNR_RUN) flow/sdd_top/bank_paths.tcl > $(basename $(BANK_PATHS_OUT)).log 2>&1 || \
	  { tail -20 $(basename $(BANK_PATHS_OUT)).log; exit 1; }

.PHONY: bank-paths

# Bank clock lead on the routed top
# The near lanes' trims are set on the placement estimate, which puts the
# registers' tree later at FF than its routed wires do. This stage measures
# every bank clock pin on the routed, extracted top and trims the short
# lanes again below their first trim stage, routing each edit before it is
# judged. It writes its database only when the exit check passes under
# grade 2's functional constraints, then hold into the banks and the worst
# slacks are checked in shift mode and at grade 1, and only then is the
# database handed on. The bounds are the specification's.
top_bank_bounds := BANK_LEAD_LEAST=30 BANK_MACRO_SKEW=15 BANK_GROUP_SLOW="80 100" BANK_PIN_SLOW_MOST=120 \
  CLOCK_INSERTION_MOST=350 CLOCK_SKEW_MOST=80
top_bank_settings := BANK_LEAD_AIM=36 BANK_ECO_PASSES=4 \
  BANK_ECO_MASTERS="BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L"
top_bank_checks := constraints/sdd_top$(FLOW_GRADE).shift.sdc constraints/sdd_top.func.sdc

$(BUILD)/sdd_top/bank/inputs.sha: $(BUILD)/sdd_top/eco/figures.txt FORCE
	$(call stamp,$(top_results)/5_4_eco.odb constraints/sdd_top$(FLOW_GRADE).func.sdc $(top_bank_checks) \
	  flow/sdd_top/bank_clock_eco.tcl flow/sdd_top/bank_clock_check.tcl,$(TOOL_VERSIONS) $(top_bank_bounds) $(top_bank_settings))

$(BUILD)/sdd_top/bank/figures.txt: $(BUILD)/sdd_top/bank/inputs.sha
	rm -rf $(top_results)/5_5_bank.odb $(@D)/candidate.odb $(@D)/*.rpt
	mkdir -p $(@D)
	SLOW_LIBS="$(top_slow_libs)" FAST_LIBS="$(top_fast_libs)" PLATFORM_DIR=$(PLATFORM_DIR) FILL_CELLS="$(FILL_CELLS)" \
	BANK_ECO_IN=$(top_results)/5_4_eco.odb BANK_ECO_OUT=$(@D)/candidate.odb BANK_ECO_DIR=$(@D) \
	BANK_ECO_SPEF=$(@D)/extracted.spef BANK_ECO_SDC=constraints/sdd_top$(FLOW_GRADE).func.sdc \
	$(top_bank_bounds) $(top_bank_settings) \
	  $(PNR_RUN) flow/sdd_top/bank_clock_eco.tcl > $(@D)/bank.log 2>&1 || \
	  { grep -h "FLW-08[45]" $(@D)/bank.log; cat $(@D)/exit_check.rpt 2>/dev/null; tail -5 $(@D)/bank.log; exit 1; }
	@grep -h "FLW-085[36]" $(@D)/bank.log
	@cat $(@D)/exit_check.rpt
	for sdc in $(top_bank_checks); do \
	  SLOW_LIBS="$(top_slow_libs)" FAST_LIBS="$(top_fast_libs)" BANK_ECO_OUT=$(@D)/candidate.odb \
	  BANK_ECO_SPEF=$(@D)/extracted.spef BANK_CHECK_SDC=$$sdc BANK_CHECK_OUT=$(@D)/check_$$(basename $$sdc .sdc).rpt \
	    $(PNR_RUN) flow/sdd_top/bank_clock_check.tcl > $(@D)/check_$$(basename $$sdc .sdc).log 2>&1 || \
	    { cat $(@D)/check_$$(basename $$sdc .sdc).rpt 2>/dev/null; tail -5 $(@D)/check_$$(basename $$sdc .sdc).log; exit 1; }; \
	  cat $(@D)/check_$$(basename $$sdc .sdc).rpt; \
	done
	mv $(@D)/candidate.odb $(top_results)/5_5_bank.odb
	$(call stage_report,sdd_top,$(top_results)/5_5_bank.odb,extracted,$(@D),constraints/sdd_top$(FLOW_GRADE).func.sdc,)

bank-sdd_top: $(BUILD)/sdd_top/bank/figures.txt

.PHONY: bank-sdd_top
