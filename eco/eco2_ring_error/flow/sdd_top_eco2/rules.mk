# ECO 2 on release 1.3's top, metal layers only: the ring's address error
# flag and the metal revision field
#
# The released RTL, model, bench and scripts stay as they are. The ECO's
# changes to them are patches, applied to a copy in the build folder, and the
# change reaches the routed top by a stage of its own on spare cells.

eco2 := $(BUILD)/sdd_top_eco2
eco2_src := $(eco2)/src
eco2_patches := $(wildcard $(addprefix eco/eco2_ring_error/,rtl.patch model.patch tb.patch))
eco2_design := $(eco2_src)/designs/sdd_top_eco2.json
eco2_copied := rtl model tb designs

# The patched copy of the sources
$(eco2_src)/inputs.sha: FORCE
	$(call stamp,$(shell find $(eco2_copied) -type f -not -path '*/__pycache__/*' | sort) $(eco2_patches) \
	  flow/sdd_top_eco2/design.py,)

$(eco2_design): $(eco2_src)/inputs.sha
	rm -rf $(addprefix $(eco2_src)/,$(eco2_copied))
	cp -r $(eco2_copied) $(eco2_src)/
	for patch in $(eco2_patches); do patch -p1 -s -d $(eco2_src) < $$patch || exit 1; done
	python3 flow/sdd_top_eco2/design.py $(eco2_src)/designs/sdd_top.json $(eco2_src) $@

eco2-sources: $(eco2_design)

.PHONY: eco2-sources

eco2_rtl = $(filter-out sim/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(eco2_design)))
eco2_results := $(call flow_results,sdd_top_eco2)
sdd_top_eco2_sdc := sdd_top
sdd_top_eco2_cell := sdd_top
sdd_top_eco2_view_libs_ss := $(sdd_top_view_libs_ss)
sdd_top_eco2_view_libs_ff := $(sdd_top_view_libs_ff)
sdd_top_eco2_view_libs_tt := $(sdd_top_view_libs_tt)
sdd_top_eco2_view_blocks := $(sdd_top_view_blocks)
sdd_top_eco2_typical_macros := $(sdd_top_typical_macros)

# The patched RTL, synthesized whole for the equivalence checks
$(eco2)/synth/sdd_top.v: $(eco2_design) tools/synth.tcl tools/tools.mk constraints/sdd_top.func.sdc
	mkdir -p $(@D)
	SYNTH_TOP=sdd_top SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(eco2_rtl)" SYNTH_BLACKBOXES=sdd_lane \
	SYNTH_LIBS="$(SLOW_LIBS) $(sdd_top_macro_libs)" SYNTH_LEFS="$(CELL_LEFS) $(sdd_top_macro_lefs)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SLVT_SHARE=$(SLVT_SHARE) SYNTH_SDC=constraints/sdd_top.func.sdc \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

synth-sdd_top_eco2: $(eco2)/synth/sdd_top.v

# The ECO stage on release 1.3's routed top: the netlist change on spare
# cells, the changed nets routed on M1 to M4 around the released wires, and
# the result read back with its chains traced and its new paths timed
eco2_stage_scripts := $(addprefix flow/sdd_top_eco2/,eco_netlist.tcl held_wires.py eco_route.tcl eco_finish.tcl)
eco2_released_odb := $(call flow_results,sdd_top)/6_final.odb
eco2_released_chains := $(BUILD)/sdd_top/flow/reports/asap7/sdd_top/base/scan_chains.txt
eco2_tech_lef := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(eco2)/eco/inputs.sha: $(BUILD)/sdd_top/final/sdd_top.gds FORCE
	$(call stamp,$(eco2_released_odb) $(BUILD)/sdd_top/final/sdd_top.def $(eco2_released_chains) $(eco2_stage_scripts) \
	  constraints/sdd_top.func.sdc $(top_view_files),$(TOOL_VERSIONS))

$(eco2)/eco/eco2.odb: $(eco2)/eco/inputs.sha
	rm -rf $(@D)/eco2*
	mkdir -p $(@D)
	ECO_START=$(eco2_released_odb) ECO_OUT_DIR=$(@D) \
	  $(PNR_RUN) flow/sdd_top_eco2/eco_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	@grep -h "FLW-082[67]" $(@D)/netlist.log
	python3 flow/sdd_top_eco2/held_wires.py hold $(@D)/eco2_netlist.def $(@D)/changed_nets.txt $(eco2_tech_lef) $(@D)/eco2_held.def
	ECO_LEFS="$(top_lefs)" ECO_HELD_DEF=$(@D)/eco2_held.def ECO_OUT_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/sdd_top_eco2/eco_route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@grep -h "Number of violations" $(@D)/route.log | tail -1
	python3 flow/sdd_top_eco2/held_wires.py splice $(@D)/eco2_netlist.def $(@D)/eco2_routed_held.def $(@D)/changed_nets.txt \
	  $(@D)/eco2_routed.def
	SLOW_LIBS="$(top_slow_libs)" FAST_LIBS="$(top_fast_libs)" ECO_LEFS="$(top_lefs)" PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_ROUTED_DEF=$(@D)/eco2_routed.def ECO_RELEASED_DEF=$(BUILD)/sdd_top/final/sdd_top.def \
	ECO_CHAINS_IN=$(eco2_released_chains) ECO_RENAMED=$(@D)/renamed.txt ECO_SDC=constraints/sdd_top.func.sdc ECO_OUT_DIR=$(@D) ECO_OUT=$@.next \
	  $(PNR_RUN) flow/sdd_top_eco2/eco_finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	@grep -h "FLW-083[48]" $(@D)/finish.log
	mv $@.next $@

eco-sdd_top_eco2: $(eco2)/eco/eco2.odb

# Final database, DEF, netlist and GDS, their route checks, and the figures
# of each mode
$(BUILD)/sdd_top_eco2/final/sdd_top_eco2.gds: $(eco2)/eco/eco2.odb flow/common/final.tcl constraints/sdd_top.func.sdc \
  constraints/sdd_top.shift.sdc
	mkdir -p $(@D) $(eco2_results) $(subst /results/,/logs/,$(eco2_results)) $(subst /results/,/reports/,$(eco2_results))
	FINAL_IN=$< FINAL_RESULTS=$(eco2_results) FINAL_OUT=$(@D) \
	  $(PNR_RUN) flow/common/final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	$(call run_stages,sdd_top_eco2,gds,$(@D)/gds.log)
	cp $(eco2_results)/6_final.def $(@D)/sdd_top_eco2.def
	cp $(eco2_results)/6_final.v $(@D)/sdd_top_eco2.v
	cp $(eco2)/eco/scan_chains.txt $(@D)/scan_chains.txt
	$(call stage_report,sdd_top,$(eco2_results)/6_final.odb,extracted,$(@D)/func,constraints/sdd_top.func.sdc,)
	$(call stage_report,sdd_top,$(eco2_results)/6_final.odb,extracted,$(@D)/shift,constraints/sdd_top.shift.sdc,)
	@cat $(@D)/route_checks.txt
	cp $(eco2_results)/6_final.gds $@

final-sdd_top_eco2: $(BUILD)/sdd_top_eco2/final/sdd_top_eco2.gds
$(BUILD)/sdd_top_eco2/final/sdd_top_eco2.gds: private SLOW_LIBS := $(top_slow_libs)
$(BUILD)/sdd_top_eco2/final/sdd_top_eco2.gds: private FAST_LIBS := $(top_fast_libs)

# Parasitics of the finished ECO, for the own checks
$(BUILD)/sdd_top_eco2/abstract/sdd_top_eco2.spef: $(BUILD)/sdd_top_eco2/final/sdd_top_eco2.gds
	mkdir -p $(@D)
	cp $(eco2)/eco/eco2_extracted.spef $@

$(eval $(call view_rules,sdd_top_eco2))

signoff-sdd_top_eco2: $(BUILD)/sdd_top_eco2/final/sdd_top_eco2.gds $(eco2)/synth/sdd_top.v \
  $(top_partition_view)/sdd_lane_typical.lib
	signoff run signoff/sdd_top_eco2.toml --out $(eco2)/signoff -j $(THREADS)

views-sdd_top_eco2: $(BUILD)/sdd_top_eco2/views/manifest.txt
views: views-sdd_top_eco2

.PHONY: synth-sdd_top_eco2 eco-sdd_top_eco2 final-sdd_top_eco2 signoff-sdd_top_eco2 views-sdd_top_eco2

# A picture of the ring node's region with the ECO's cells and wires
ECO2_IMAGE_AREA ?= 84 40 124 132
doc/images/sdd_top_eco2.png: $(BUILD)/sdd_top_eco2/final/sdd_top_eco2.gds flow/sdd_top_eco2/image.tcl flow/common/small_png.py
	mkdir -p doc/images
	IMAGE_DEF=$(BUILD)/sdd_top_eco2/final/sdd_top_eco2.def IMAGE_LEFS="$(top_lefs)" IMAGE_NETS=$(eco2)/eco/changed_nets.txt \
	IMAGE_AREA="$(ECO2_IMAGE_AREA)" IMAGE_OUT=$(BUILD)/sdd_top_eco2/final/sdd_top_eco2.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/sdd_top_eco2/image.tcl > $(BUILD)/sdd_top_eco2/final/image.log 2>&1 || \
	  { tail -20 $(BUILD)/sdd_top_eco2/final/image.log; exit 1; }
	python3 flow/common/small_png.py $(BUILD)/sdd_top_eco2/final/sdd_top_eco2.png $@

image-sdd_top_eco2: doc/images/sdd_top_eco2.png

.PHONY: image-sdd_top_eco2

# Equivalence of the ECO's final netlist with the patched RTL, in the
# functional mode
$(eco2)/equiv/proved: $(BUILD)/sdd_top_eco2/final/sdd_top_eco2.gds $(eco2)/synth/sdd_top.v
	rm -f $@
	mkdir -p $(eco2)/equiv
	PROVE_TOP=sdd_top PROVE_RTL="$(eco2_rtl)" PROVE_NETLIST=$(BUILD)/sdd_top_eco2/final/sdd_top_eco2.v \
	PROVE_LIBS="$(SLOW_LIBS) $(sdd_top_macro_libs)" PROVE_HINTS=$(eco2)/synth/stages \
	PROVE_DIR=$(eco2)/equiv PROVE_CLOCKS="$(call clock_ports,sdd_top)" PROVE_HOLD="$(sdd_top_scan_hold)" \
	PROVE_REMOVE="$(sdd_top_scan_outputs)" PROVE_BLACKBOXES="$(sdd_top_blackboxes)" PROVE_THREADS=$(THREADS) \
	  $(PROVE) > $(eco2)/equiv/prove.log 2>&1 || { tail -20 $(eco2)/equiv/prove.log; exit 1; }
	touch $@

equiv-sdd_top_eco2: $(eco2)/equiv/proved

.PHONY: equiv-sdd_top_eco2

# The released bench on release 1.3's top and on the top after ECO 2 in
# lockstep, every output compared at every clock edge. Only REVISION and
# ADDRESS_ERROR may differ, and only in the ring's STATUS responses. Four runs
# go at a time, each with two of the simulator's threads. ECO2_LOCKSTEP_OPTIONS
# passes more options, such as --plant 'ring_out_data[10]'.
ECO2_LOCKSTEP_JOBS ?= 4
ECO2_LOCKSTEP_OPTIONS ?=
eco2-lockstep: THREADS := 2
eco2-lockstep: export SIMULATE := $(SIMULATE)
eco2-lockstep: export PLATFORM_DIR := $(PLATFORM_DIR)

eco2-lockstep: $(BUILD)/sdd_top_eco2/final/sdd_top_eco2.gds $(BUILD)/sdd_top/final/sdd_top.gds
	python3 eco/eco2_ring_error/lockstep/lockstep.py --jobs $(ECO2_LOCKSTEP_JOBS) --work $(eco2)/lockstep \
	  $(ECO2_LOCKSTEP_OPTIONS)

# The GDS layers whose shapes differ between release 1.3 and the ECO, for
# the integration notes: the masks to be made, not a check
eco2-masks: $(BUILD)/sdd_top_eco2/final/sdd_top_eco2.gds $(BUILD)/sdd_top/final/sdd_top.gds
	python3 eco/eco2_ring_error/mask_diff.py $(BUILD)/sdd_top/final/sdd_top.gds $(BUILD)/sdd_top_eco2/final/sdd_top_eco2.gds \
	  --rst $(eco2)/masks.rst

.PHONY: eco2-lockstep eco2-masks
