# Balakar-SDD: synthesis, placement and checks of each level

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
SLVT_SHARE ?= 0.25
BUILD := build
LEVELS := sdd_lane sdd_top
# One layout of each level serves both speed grades, so the flow builds it
# with the constraints of the faster one, grade 2 (constraints/speed_grades.json)
FLOW_GRADE := _grade2

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE all views ci check-floorplan check-floorplan-faults check-floorplan-top \
  check-floorplan-top-case clean

include tools/tools.mk

all: place-sdd_lane synth-sdd_top

# RTL files and clock ports of a level, from its design description
design_key = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(design["files"] if sys.argv[2] == "files" else [clock["port"] for clock in design["clocks"]]))' \
  designs/$(1).json $(2))
rtl_files = $(filter-out sim/%,$(call design_key,$(1),files))
clock_ports = $(call design_key,$(1),clocks)

# Libraries: RVT and LVT at the slow corner
FLAVOURS := R L
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach flavour,$(FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz)
FAST_LIBS := $(foreach flavour,$(FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)VT_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)VT_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)VT_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)VT_FF_nldm_211120.lib.gz)
TYPICAL_LIBS := $(foreach flavour,$(FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)VT_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)VT_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)VT_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_TT_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)VT_TT_nldm_211120.lib.gz)
FILL_CELLS := $(foreach flavour,$(FLAVOURS),FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour) \
  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(flavour)))
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# Cells that synthesis must not use: the platform's thin cells, scan flops
# (swapped in after the floorplan), flops without a scan twin, latches and
# clock gates (the RTL instantiates its own)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

# Level settings
sdd_lane_blackboxes :=
sdd_lane_macro_libs :=
sdd_lane_macro_lefs :=
sdd_lane_scan_hold := scan_en=0
sdd_lane_scan_outputs := scan_out
sdd_lane_early := $(BUILD)/sdd_lane/place/sdd_lane.def
sdd_lane_free_ports := scan_en
sdd_lane_offset_group := *.dec_winner* *.dec_competitor* *.dec_difference*
# The partition's tree gets 300 ps and its latest register 420 ps of the
# 595 ps from the top's lane clock port, which leaves 175 ps to the top.
sdd_lane_targets := tree_insertion_slow_ps<=300 insertion_slow_ps<=420 skew_slow_ps<=100 skew_fast_ps<=100 \
  offset_slow_ps>=60 offset_slow_ps<=100 offset_fast_ps<=70 offset_share_slow_ps<=15 offset_share_fast_ps<=15 \
  hold_area_pct<8 slvt_pct<=25

sdd_top_blackboxes := sdd_lane
sdd_top_macro_libs := $(LIB_DIR)/fakeregfile_128x64.lib
sdd_top_macro_lefs := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
sdd_top_scan_hold := scan_en=0
sdd_top_scan_outputs := scan_out
sdd_top_early := $(BUILD)/sdd_top/synth/sdd_top.v

# The last stage that routes each level, and its database. The top's bank
# clocks are trimmed again after its repairs (flow/sdd_top/rules.mk).
sdd_lane_routed_stage := eco
sdd_lane_routed_odb := 5_4_eco.odb
sdd_top_routed_stage := bank
sdd_top_routed_odb := 5_5_bank.odb

# Hand-off views, by the constraints and the module name of each level
sdd_lane_sdc := sdd_lane
sdd_lane_cell := sdd_lane
sdd_top_sdc := sdd_top
sdd_top_cell := sdd_top

# One layout serves both speed grades. Its GDS, abstract, netlist and
# parasitics are written once, and its constraints and timing views once for
# each grade, under that grade's constraints (named as in
# constraints/speed_grades.json).
VIEW_GRADES := grade1 grade2
VIEW_SUFFIX_grade1 :=
VIEW_SUFFIX_grade2 := _grade2
view_sdc = constraints/$($(1)_sdc)$(VIEW_SUFFIX_$(2)).$(3).sdc

# Views of the modes whose clocks differ between the grades. Every other
# view must come out the same for both.
VIEW_PER_GRADE := func

# Hand-off views. The top is timed with the partition's own views at each
# corner, its typical one being written by the top's rules, and with the
# register files' typical model at every corner. The partition's views are
# the flow's, written under grade 2's constraints, for both grades.
VIEW_CORNERS := ss ff tt
VIEW_MODES := func shift
sdd_lane_view_libs_ss :=
sdd_lane_view_libs_ff :=
sdd_lane_view_libs_tt :=
sdd_lane_view_blocks :=
sdd_lane_typical_macros :=
sdd_top_view_libs_ss := $(LIB_DIR)/fakeregfile_128x64.lib $(BUILD)/sdd_lane/abstract/sdd_lane_slow.lib
sdd_top_view_libs_ff := $(LIB_DIR)/fakeregfile_128x64.lib $(BUILD)/sdd_lane/abstract/sdd_lane_fast.lib
sdd_top_view_libs_tt := $(LIB_DIR)/fakeregfile_128x64.lib $(BUILD)/sdd_top/partition_view/sdd_lane_typical.lib
sdd_top_view_blocks := sdd_lane
sdd_top_typical_macros := fakeregfile_128x64
view_files = $(addprefix $(BUILD)/$(1)/views/$(1),.gds .lef .v _estimates.txt $(VIEW_CORNERS:%=_%.spef) _grades.txt \
  $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),_$(grade)_$(mode).sdc $(VIEW_CORNERS:%=_$(grade)_$(mode)_%.lib))))

# Margins of the repairs on the routed design, in ps: those of the repairs
# before routing, which the routed wires can eat into
ECO_MARGINS := ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10

# A stamp holds the hashes of a step's inputs and is rewritten only when they
# change, so that a step is redone after an edit, not after a checkout or a touch.
define stamp
@mkdir -p $(@D)
@{ echo "$(2)"; sha256sum $(1); } > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# The flow scripts' make, one stage at a time, without this make's flags
flow_stages := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  2_floorplan 2_floorplan.sdc 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
flow_make = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/flow NUM_CORES=$(THREADS) \
  ASAP7_USE_VT="$(FLAVOURS:%=%VT)"
flow_results = $(BUILD)/$(1)/flow/results/asap7/$(1)/base

# Scripts and settings of the layout stages. The scripts of the later stages
# are stamped where they are used, and the report scripts not at all.
stage_scripts := flow/common/eco.tcl flow/common/final.tcl flow/common/views.tcl flow/common/image.tcl \
  flow/common/small_png.py flow/common/stage_report.tcl flow/common/check_targets.tcl \
  flow/common/handoff_views.tcl flow/common/handoff_sdc.tcl flow/common/gds_cells.py \
  flow/sdd_top/bank_clock_eco.tcl flow/sdd_top/bank_clock_check.tcl flow/sdd_top/bank_paths.tcl flow/sdd_top/bank_paths.py
layout_inputs = constraints/$(1)$(FLOW_GRADE).func.sdc $(filter-out $(stage_scripts),$(wildcard flow/common/* flow/$(1)/*)) tools/tools.mk \
  $(wildcard signoff/released/$(1)_*.def)

# Flow stages $(2) in order, logged to $(3)
define run_stages
: > $(3)
for stage in $(2); do \
  $(call flow_make,$(1)) do-$$stage >> $(3) 2>&1 || \
    { tail -30 $(3); echo "flow stage $$stage failed"; exit 1; }; \
done
endef

# Timing, clock and area figures of the database $(2) with wires $(3) into
# the folder $(4), under the constraints $(5) with the ports $(6) left free
define stage_report
mkdir -p $(4)
SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) REPORT_ODB=$(2) \
REPORT_WIRES=$(3) REPORT_OUT=$(4) REPORT_SDC=$(5) REPORT_FREE_PORTS="$(6)" \
REPORT_GROUP="$($(1)_offset_group)" \
  $(PNR_RUN) flow/common/stage_report.tcl > $(4)/report.log 2>&1 || { tail -20 $(4)/report.log; exit 1; }
@cat $(4)/timing.rpt $(4)/clocks.rpt $(4)/area.rpt
endef

define level_rules

# Synthesis
$(BUILD)/$(1)/synth/inputs.sha: FORCE
	$$(call stamp,$$(call rtl_files,$(1)) constraints/$(1)$(FLOW_GRADE).func.sdc tools/synth.tcl tools/tools.mk $$($(1)_macro_libs),$$(TOOL_VERSIONS) $$(SYNTH_DONT_USE) $$(FLAVOURS) $$(SLVT_SHARE) $$($(1)_blackboxes))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	@test -n "$$(call rtl_files,$(1))" || { echo "designs/$(1).json lists no RTL"; exit 1; }
	SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$$(call rtl_files,$(1))" SYNTH_BLACKBOXES="$$($(1)_blackboxes)" \
	SYNTH_LIBS="$$(SLOW_LIBS) $$($(1)_macro_libs)" SYNTH_LEFS="$$(CELL_LEFS) $$($(1)_macro_lefs)" \
	SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" SYNTH_SLVT_SHARE=$$(SLVT_SHARE) SYNTH_SDC=constraints/$(1)$(FLOW_GRADE).func.sdc \
	$$(SYNTHESIZE) > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$(1)/synth/synth.log || true
	@cat $(BUILD)/$(1)/synth/flavours.txt

synth-$(1): $(BUILD)/$(1)/synth/$(1).v

# Floorplan, scan and global placement
$(BUILD)/$(1)/place/inputs.sha: $(BUILD)/$(1)/synth/$(1).v FORCE
	$$(call stamp,$$< $$(call layout_inputs,$(1)),$$(TOOL_VERSIONS) $$(FLAVOURS))

$(BUILD)/$(1)/place/$(1).def: $(BUILD)/$(1)/place/inputs.sha
	rm -rf $(BUILD)/$(1)/flow $(BUILD)/$(1)/{cts,route,eco,bank,final,abstract}/inputs.sha
	mkdir -p $$(call flow_results,$(1))
	cp $(BUILD)/$(1)/synth/$(1).v $$(call flow_results,$(1))/1_2_yosys.v
	cp constraints/$(1)$(FLOW_GRADE).func.sdc $$(call flow_results,$(1))/1_2_yosys.sdc
	: > $(BUILD)/$(1)/place/flow.log
	for stage in $$(flow_stages); do \
	  $$(call flow_make,$(1)) do-$$$$stage >> $(BUILD)/$(1)/place/flow.log 2>&1 || \
	    { tail -30 $(BUILD)/$(1)/place/flow.log; echo "flow stage $$$$stage failed"; exit 1; }; \
	done
	PLACED_ODB=$$(call flow_results,$(1))/3_3_place_gp.odb PLACED_SDC=constraints/$(1)$(FLOW_GRADE).func.sdc \
	PLACED_LIBS="$$(SLOW_LIBS) $$($(1)_macro_libs)" PLACED_OUT=$(BUILD)/$(1)/place PLACED_NAME=$(1) \
	PLATFORM_DIR=$$(PLATFORM_DIR) $$(PNR_RUN) flow/common/placed.tcl > $(BUILD)/$(1)/place/placed.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/place/placed.log; exit 1; }
	@cat $(BUILD)/$(1)/place/timing.rpt

place-$(1): $(BUILD)/$(1)/place/$(1).def

# Equivalence of the placed netlist with the RTL, in the functional mode
$(BUILD)/$(1)/equiv/proved: $(BUILD)/$(1)/place/$(1).def
	rm -f $$@
	mkdir -p $(BUILD)/$(1)/equiv
	PROVE_TOP=$(1) PROVE_RTL="$$(call rtl_files,$(1))" PROVE_NETLIST=$(BUILD)/$(1)/place/$(1).v \
	PROVE_LIBS="$$(SLOW_LIBS) $$($(1)_macro_libs)" PROVE_HINTS=$(BUILD)/$(1)/synth/stages \
	PROVE_DIR=$(BUILD)/$(1)/equiv PROVE_CLOCKS="$$(call clock_ports,$(1))" PROVE_HOLD="$$($(1)_scan_hold)" \
	PROVE_REMOVE="$$($(1)_scan_outputs)" PROVE_BLACKBOXES="$$($(1)_blackboxes)" PROVE_THREADS=$(THREADS) \
	$$(PROVE) > $(BUILD)/$(1)/equiv/prove.log 2>&1 || { tail -20 $(BUILD)/$(1)/equiv/prove.log; exit 1; }
	touch $$@

equiv-$(1): $(BUILD)/$(1)/equiv/proved

# Constraints and taps before routing, under the constraints that the flow builds with
early-$(1): $$($(1)_early)
	signoff run signoff/$(1)$(FLOW_GRADE).toml --early $$<

# Resizing, detailed placement and the clock tree with its offsets and repairs.
# The later stages keep their databases in the flow scripts' folder, which
# placement empties, so placement also drops their stamps.
$(BUILD)/$(1)/cts/inputs.sha: $(BUILD)/$(1)/place/$(1).def FORCE
	$$(call stamp,$$< $$(call layout_inputs,$(1)),$$(TOOL_VERSIONS) $$(FLAVOURS))

$(BUILD)/$(1)/cts/figures.txt: $(BUILD)/$(1)/cts/inputs.sha
	$$(call run_stages,$(1),3_4_place_resized 3_5_place_dp 3_place 3_place.sdc 4_1_cts 4_cts,$(BUILD)/$(1)/cts/flow.log)
	$$(call stage_report,$(1),$$(call flow_results,$(1))/4_cts.odb,placement,$(BUILD)/$(1)/cts,constraints/$(1)$(FLOW_GRADE).func.sdc,$$($(1)_free_ports))

cts-$(1): $(BUILD)/$(1)/cts/figures.txt

# Global route with its repairs, detailed route, antennas and filler cells
$(BUILD)/$(1)/route/inputs.sha: $(BUILD)/$(1)/cts/figures.txt FORCE
	$$(call stamp,$$(call flow_results,$(1))/4_cts.odb $$(call layout_inputs,$(1)),$$(TOOL_VERSIONS))

$(BUILD)/$(1)/route/figures.txt: $(BUILD)/$(1)/route/inputs.sha
	$$(call run_stages,$(1),5_1_grt 5_2_route 5_3_fillcell 5_route 5_route.sdc,$(BUILD)/$(1)/route/flow.log)
	$$(call stage_report,$(1),$$(call flow_results,$(1))/5_route.odb,extracted,$(BUILD)/$(1)/route,constraints/$(1)$(FLOW_GRADE).func.sdc,$$($(1)_free_ports))

route-$(1): $(BUILD)/$(1)/route/figures.txt

# Repairs of what the routed design misses, timed on extracted wires
$(BUILD)/$(1)/eco/inputs.sha: $(BUILD)/$(1)/route/figures.txt FORCE
	$$(call stamp,$$(call flow_results,$(1))/5_route.odb constraints/$(1)$(FLOW_GRADE).func.sdc flow/common/eco.tcl,$$(TOOL_VERSIONS) $$(ECO_MARGINS))

$(BUILD)/$(1)/eco/figures.txt: $(BUILD)/$(1)/eco/inputs.sha
	mkdir -p $(BUILD)/$(1)/eco
	SLOW_LIBS="$$(SLOW_LIBS)" FAST_LIBS="$$(FAST_LIBS)" PLATFORM_DIR=$$(PLATFORM_DIR) FILL_CELLS="$$(FILL_CELLS)" \
	ECO_IN=$$(call flow_results,$(1))/5_route.odb ECO_OUT=$$(call flow_results,$(1))/5_4_eco.odb ECO_OUT_DIR=$(BUILD)/$(1)/eco \
	REPAIR_SDC_FILE=constraints/$(1)$(FLOW_GRADE).func.sdc REPAIR_FREE_PORTS="$$($(1)_free_ports)" $$(ECO_MARGINS) \
	  $$(PNR_RUN) flow/common/eco.tcl > $(BUILD)/$(1)/eco/eco.log 2>&1 || { tail -20 $(BUILD)/$(1)/eco/eco.log; exit 1; }
	@grep -h "FLW-097" $(BUILD)/$(1)/eco/eco.log
	$$(call stage_report,$(1),$$(call flow_results,$(1))/5_4_eco.odb,extracted,$(BUILD)/$(1)/eco,constraints/$(1)$(FLOW_GRADE).func.sdc,$$($(1)_free_ports))

eco-$(1): $(BUILD)/$(1)/eco/figures.txt

# Final database, DEF, netlist and GDS, their route checks, and the figures
# of each mode
$(BUILD)/$(1)/final/inputs.sha: $(BUILD)/$(1)/$$($(1)_routed_stage)/figures.txt FORCE
	$$(call stamp,$$(call flow_results,$(1))/$$($(1)_routed_odb) constraints/$(1)$(FLOW_GRADE).*.sdc flow/common/final.tcl,$$(TOOL_VERSIONS))

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/inputs.sha
	FINAL_IN=$$(call flow_results,$(1))/$$($(1)_routed_odb) FINAL_RESULTS=$$(call flow_results,$(1)) FINAL_OUT=$(BUILD)/$(1)/final \
	  $$(PNR_RUN) flow/common/final.tcl > $(BUILD)/$(1)/final/final.log 2>&1 || { tail -20 $(BUILD)/$(1)/final/final.log; exit 1; }
	$$(call run_stages,$(1),gds,$(BUILD)/$(1)/final/gds.log)
	cp $$(call flow_results,$(1))/6_final.def $(BUILD)/$(1)/final/$(1).def
	cp $$(call flow_results,$(1))/6_final.v $(BUILD)/$(1)/final/$(1).v
	$$(call stage_report,$(1),$$(call flow_results,$(1))/6_final.odb,extracted,$(BUILD)/$(1)/final/func,constraints/$(1)$(FLOW_GRADE).func.sdc,)
	$$(call stage_report,$(1),$$(call flow_results,$(1))/6_final.odb,extracted,$(BUILD)/$(1)/final/shift,constraints/$(1)$(FLOW_GRADE).shift.sdc,)
	@cat $(BUILD)/$(1)/final/route_checks.txt
	cp $$(call flow_results,$(1))/6_final.gds $$@

final-$(1): $(BUILD)/$(1)/final/$(1).gds

# The level's own targets on the finished layout
check-$(1): $(BUILD)/$(1)/final/$(1).gds
	tclsh flow/common/check_targets.tcl $(BUILD)/$(1)/final/func/figures.txt $$(patsubst %,'%',$$($(1)_targets))

# Views for the level above: abstract, a timing view for each corner, each
# written in a session of its own, parasitics and netlist
$(BUILD)/$(1)/abstract/inputs.sha: $(BUILD)/$(1)/final/$(1).gds FORCE
	$$(call stamp,$$< constraints/$(1)$(FLOW_GRADE).func.sdc flow/common/views.tcl,$$(TOOL_VERSIONS))

$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/abstract/inputs.sha
	mkdir -p $(BUILD)/$(1)/abstract
	grep -v "^set_driving_cell" constraints/$(1)$(FLOW_GRADE).func.sdc > $(BUILD)/$(1)/abstract/$(1).view.sdc
	for corner in slow fast; do \
	  if [ $$$$corner = slow ]; then libs="$$(SLOW_LIBS)"; abstract=1; else libs="$$(FAST_LIBS)"; abstract=; fi; \
	  VIEW_LIBS="$$$$libs" VIEW_CORNER=$$$$corner VIEW_ABSTRACT=$$$$abstract VIEW_NAME=$(1) VIEW_OUT=$(BUILD)/$(1)/abstract \
	  VIEW_ODB=$$(call flow_results,$(1))/6_final.odb VIEW_SDC=$(BUILD)/$(1)/abstract/$(1).view.sdc \
	  VIEW_FREE_PORTS="$$($(1)_free_ports)" VIEW_NETLIST=$(BUILD)/$(1)/final/$(1).v PLATFORM_DIR=$$(PLATFORM_DIR) \
	    $$(PNR_RUN) flow/common/views.tcl > $(BUILD)/$(1)/abstract/$$$$corner.log 2>&1 || \
	    { tail -20 $(BUILD)/$(1)/abstract/$$$$corner.log; exit 1; }; \
	done

$(BUILD)/$(1)/abstract/$(1)_slow.lib $(BUILD)/$(1)/abstract/$(1)_fast.lib: $(BUILD)/$(1)/abstract/$(1).lef

views-$(1): $(BUILD)/$(1)/abstract/$(1).lef $(BUILD)/$(1)/views/manifest.txt

# A picture of the layout for the documents
doc/images/$(1).png: $(BUILD)/$(1)/final/$(1).gds flow/common/image.tcl flow/common/small_png.py
	mkdir -p doc/images
	IMAGE_DEF=$(BUILD)/$(1)/final/$(1).def IMAGE_LEFS="$$(CELL_LEFS)" IMAGE_OUT=$(BUILD)/$(1)/final/$(1).png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/image.tcl > $(BUILD)/$(1)/final/image.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/final/image.log; exit 1; }
	python3 flow/common/small_png.py $(BUILD)/$(1)/final/$(1).png $$@

image-$(1): doc/images/$(1).png

# The whole sign-off run on the finished level
signoff-$(1): $(BUILD)/$(1)/final/$(1).gds
	signoff run signoff/$(1).toml --out $(BUILD)/$(1)/signoff -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

.PHONY: synth-$(1) place-$(1) equiv-$(1) early-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) check-$(1) views-$(1) \
  image-$(1) signoff-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Hand-off views of a finished level (its constraints named by LEVEL_sdc)
define view_rules

# Hand-off views: the GDS, the abstract, the netlist and parasitics for each
# corner, and for each speed grade a timing view of each mode at each corner,
# each in a session of its own, and the constraints of each mode for the
# level above. Every view must be written, and the two grades' views are
# compared pair by pair.
$(BUILD)/$(1)/views/inputs.sha: $(BUILD)/$(1)/final/$(1).gds $$(foreach corner,$$(VIEW_CORNERS),$$($(1)_view_libs_$$(corner))) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$(foreach grade,$$(VIEW_GRADES),$$(foreach mode,$$(VIEW_MODES),$$(call view_sdc,$(1),$$(grade),$$(mode)))) \
	  flow/common/handoff_views.tcl flow/common/handoff_sdc.tcl flow/common/gds_cells.py scripts/compare_views.py,$$(TOOL_VERSIONS) \
	  $$($(1)_typical_macros) $$($(1)_view_blocks) $$(VIEW_GRADES) $$(VIEW_PER_GRADE))

$(BUILD)/$(1)/views/manifest.txt: $(BUILD)/$(1)/views/inputs.sha
	rm -rf $$@ $(BUILD)/$(1)/views/$(1)* $(BUILD)/$(1)/views/work
	mkdir -p $(BUILD)/$(1)/views/work
	cp $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/views/$(1).gds
	klayout -b -r flow/common/gds_cells.py -rd gds=$(BUILD)/$(1)/views/$(1).gds -rd top=$($(1)_cell) \
	  -rd blocks="$$($(1)_view_blocks)" > $(BUILD)/$(1)/views/work/gds.log 2>&1 || { cat $(BUILD)/$(1)/views/work/gds.log; exit 1; }
	$$(foreach grade,$$(VIEW_GRADES),$$(foreach mode,$$(VIEW_MODES),cp $$(call view_sdc,$(1),$$(grade),$$(mode)) \
	  $(BUILD)/$(1)/views/work/$(1)_$$(grade)_$$(mode).sdc &&)) true
	for grade in $$(VIEW_GRADES); do \
	  for corner in $$(VIEW_CORNERS); do \
	    case $$$$corner in \
	      ss) libs="$$(SLOW_LIBS) $$($(1)_view_libs_ss)";; \
	      ff) libs="$$(FAST_LIBS) $$($(1)_view_libs_ff)";; \
	      tt) libs="$$(TYPICAL_LIBS) $$($(1)_view_libs_tt)";; \
	    esac; \
	    for mode in $$(VIEW_MODES); do \
	      view=$(1)_$$$${grade}_$$$$mode; \
	      grep -v "^set_driving_cell" $(BUILD)/$(1)/views/work/$$$$view.sdc > $(BUILD)/$(1)/views/work/$$$$view.view.sdc || exit 1; \
	      sessions=0; \
	      if [ $$$$grade$$$$corner$$$$mode = $$(firstword $$(VIEW_GRADES))ssfunc ]; then sessions="1 0"; fi; \
	      for abstract in $$$$sessions; do \
	        log=$(BUILD)/$(1)/views/work/$$$${view}_$$$$corner.log; \
	        test $$$$abstract = 0 || log=$(BUILD)/$(1)/views/work/$(1)_abstract.log; \
	        VIEW_LIBS="$$$$libs" VIEW_CORNER=$$$$corner VIEW_CORNER_NAME=$$$${corner^^} VIEW_MODE=$$$$mode VIEW_GRADE=$$$$grade \
	        VIEW_ABSTRACT=$$$$abstract VIEW_NAME=$(1) VIEW_CELL=$($(1)_cell) VIEW_OUT=$(BUILD)/$(1)/views VIEW_WORK=$(BUILD)/$(1)/views/work \
	        VIEW_ODB=$$(call flow_results,$(1))/6_final.odb VIEW_SPEF=$(BUILD)/$(1)/views/$(1)_ss.spef \
	        VIEW_SDC=$(BUILD)/$(1)/views/work/$$$$view.view.sdc VIEW_NETLIST=$(BUILD)/$(1)/final/$(1).v \
	        VIEW_TYPICAL_MACROS="$$($(1)_typical_macros)" PLATFORM_DIR=$$(PLATFORM_DIR) \
	          $$(PNR_RUN) flow/common/handoff_views.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	      done; \
	    done; \
	  done; \
	  for mode in $$(VIEW_MODES); do \
	    view=$(1)_$$$${grade}_$$$$mode; \
	    tclsh flow/common/handoff_sdc.tcl $(BUILD)/$(1)/views/work/$$$$view.sdc $(BUILD)/$(1)/views/work/$$$${view}_ss.arrivals \
	      $(BUILD)/$(1)/views/work/$$$${view}_ff.arrivals $(BUILD)/$(1)/views/$$$$view.sdc $($(1)_cell) $$$$mode $$$$grade || exit 1; \
	  done; \
	done
	for corner in $$(filter-out ss,$$(VIEW_CORNERS)); do \
	  cp $(BUILD)/$(1)/views/$(1)_ss.spef $(BUILD)/$(1)/views/$(1)_$$$$corner.spef || exit 1; \
	done
	python3 scripts/compare_views.py --level $(1) --grades $$(VIEW_GRADES) $$(VIEW_PER_GRADE:%=--per-grade '$(1)_%*') \
	  $(BUILD)/$(1)/views > $(BUILD)/$(1)/views/$(1)_grades.txt || { cat $(BUILD)/$(1)/views/$(1)_grades.txt; exit 1; }
	status=0; for view in $$(call view_files,$(1)); do \
	  test -s $$$$view || { echo "$$$$view was not written"; status=1; }; \
	done; \
	for view in $$(filter %.lib,$$(call view_files,$(1))); do \
	  grep -q '^  cell ("$($(1)_cell)")' $$$$view || { echo "$$$$view holds no cell $($(1)_cell)"; status=1; }; \
	done; exit $$$$status
	cd $(BUILD)/$(1)/views && ls -l $(1)* | awk '{ print $$$$5, $$$$9 }' > manifest.txt
	@tail -n 2 $(BUILD)/$(1)/views/$(1)_grades.txt
	@cat $$@

endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

views: $(LEVELS:%=views-%)

# The comparison on its planted case, a pair of shift-mode views one value apart
compare-views-case:
	mkdir -p $(BUILD)
	python3 scripts/compare_views.py --level sdd_lane --grades $(VIEW_GRADES) $(VIEW_PER_GRADE:%=--per-grade 'sdd_lane_%*') \
	  tests/cases/compare_views_bad > $(BUILD)/compare_views_bad.txt; test $$? = 1 || { cat $(BUILD)/compare_views_bad.txt; exit 1; }
	grep -qF "$$(cat tests/cases/compare_views_bad/expected.txt)" $(BUILD)/compare_views_bad.txt
	@cat $(BUILD)/compare_views_bad.txt

.PHONY: compare-views-case

# Floorplan and scan targets of the placed partition, and faults planted in it that must be caught
check-floorplan: $(BUILD)/sdd_lane/place/sdd_lane.def
	python3 scripts/check_floorplan.py sdd_lane $(BUILD)/sdd_lane/place/sdd_lane.def

check-floorplan-faults: $(BUILD)/sdd_lane/place/sdd_lane.def
	python3 scripts/check_floorplan.py --faults sdd_lane $(BUILD)/sdd_lane/place/sdd_lane.def

# The top, on its placed DEF with the partition's LEF, and on a planted bad case
PARTITION_LEF ?= $(BUILD)/sdd_lane/abstract/sdd_lane.lef

check-floorplan-top: $(BUILD)/sdd_top/place/sdd_top.def
	python3 scripts/check_floorplan.py --lef $(PARTITION_LEF) sdd_top $<

check-floorplan-top-case:
	python3 scripts/check_floorplan.py --expect-fail tests/cases/floorplan_top_bad/expected.txt \
	  --lef tests/cases/floorplan_top_bad/sdd_lane.lef sdd_top tests/cases/floorplan_top_bad/sdd_top.def

# Engine against the model's vectors, with random gaps in valid
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

test-engine:
	$(SIMULATE) rtl/sdd_pkg.sv rtl/sdd_clock_gate.sv rtl/sdd_engine.sv tb/unit/sdd_engine_tb.sv \
	  $(addprefix -v ,$(CELL_MODELS)) --top sdd_engine_tb --seed 3 +seed=3 +gap_percent=30

# The top's bench on its RTL with the internal invariants bound in, every
# run, with the first clock's period last as sign-off gives it
bench_runs = $(shell python3 -c 'import json; design = json.load(open("designs/sdd_top.json")); \
  print(" ".join("\"%s +period_ns=%s\"" % (run, design["clocks"][0]["period_ns"]) for run in design["bench"]["plusargs"]))')

check-invariants:
	mkdir -p $(BUILD)/invariants
	$(COMPILE_BENCH) --timescale 1ns/1fs -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(BUILD)/invariants/obj --top-module sdd_tb \
	  -o bench -Itb -Irtl sim/clock_gate_cell.sv $(call rtl_files,sdd_top) \
	  sim/fakeregfile_128x64.sv tb/sdd_tb.sv tb/checks/sdd_invariants.sv > $(BUILD)/invariants/build.log 2>&1 || \
	  { tail -20 $(BUILD)/invariants/build.log; exit 1; }
	status=0; for run in $(bench_runs); do \
	  $(BUILD)/invariants/obj/bench $$run $(RUN_BENCH_ARGS) > $(BUILD)/invariants/run.log 2>&1; result=$$?; \
	  grep -h "Assertion failed\|BENCH" $(BUILD)/invariants/run.log | sed "s|^|$$run: |"; \
	  if [ $$result -ne 0 ] || ! grep -q "^BENCH PASS" $(BUILD)/invariants/run.log || \
	    grep -q "BENCH FAIL\|%Error" $(BUILD)/invariants/run.log; then status=1; fi; \
	done; exit $$status

.PHONY: test-engine check-invariants

# Sign-off of a level's layout at speed grade 2, under the grade's own
# configuration and into a folder of its own
define grade2_rules
signoff-$(1)_grade2: $(BUILD)/$(1)/final/$(1).gds
	signoff run signoff/$(1)_grade2.toml --out $(BUILD)/$(1)/signoff_grade2 -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

.PHONY: signoff-$(1)_grade2
endef
$(foreach level,$(LEVELS),$(eval $(call grade2_rules,$(level))))

# Every level from a clean checkout to GDS and views, sign-off of each layout
# at both speed grades, the top's power breakdown at both, and the own checks
# of the targets; every step runs, and the target fails if any failed.
# The two grades' sign-off runs of a level go side by side, with
# SIGNOFF_RUN_CORES each, the partition's first, since the top's power, drop
# and level checks read the partition's reports. SIGNOFF_FLAGS=--release
# applies the release bars.
SIGNOFF_CORES ?= $(THREADS)
SIGNOFF_RUN_CORES ?= 7
signoff:
	status=0; \
	$(MAKE) --no-print-directory final-sdd_lane views-sdd_lane final-sdd_top views-sdd_top image-sdd_lane image-sdd_top || status=1; \
	$(MAKE) --no-print-directory --output-sync=target -k -j 2 SIGNOFF_CORES=$(SIGNOFF_RUN_CORES) \
	  signoff-sdd_lane signoff-sdd_lane_grade2 || status=1; \
	$(MAKE) --no-print-directory --output-sync=target -k -j 2 SIGNOFF_CORES=$(SIGNOFF_RUN_CORES) \
	  signoff-sdd_top signoff-sdd_top_grade2 || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	$(MAKE) --no-print-directory power-breakdown-grade2 || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

.PHONY: signoff

# Continuous integration: model, bench and mutants, the partition through placement and the checks
ci:
	scripts/ci.sh

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# Rules of a level beyond the shared ones, and the target checks
include $(wildcard flow/*/rules.mk)
include scripts/targets/targets.mk
