# ECO 1 on the released top: lane erasure
#
# The released RTL, model, bench and scripts stay as they are. The ECO's
# changes to them are patches, applied to a copy in the build folder; its new
# modules are synthesized on their own, and their cells are added to the
# released top's routed database by a stage of its own.

eco1 := $(BUILD)/sdd_top_eco1
eco1_src := $(eco1)/src
eco1_patches := $(addprefix eco/eco1_lane_erase/,rtl.patch model.patch tb.patch)
eco1_modules := sdd_erase_register sdd_lane_erase
eco1_design := $(eco1_src)/designs/sdd_top_eco1.json
eco1_results := $(call flow_results,sdd_top_eco1)
eco1_copied := rtl model tb designs
sdd_top_eco1_sdc := sdd_top
sdd_top_eco1_cell := sdd_top
sdd_top_eco1_view_libs_ss := $(sdd_top_view_libs_ss)
sdd_top_eco1_view_libs_ff := $(sdd_top_view_libs_ff)
sdd_top_eco1_view_libs_tt := $(sdd_top_view_libs_tt)
sdd_top_eco1_view_blocks := $(sdd_top_view_blocks)
sdd_top_eco1_typical_macros := $(sdd_top_typical_macros)

# The patched copy of the sources
$(eco1_src)/inputs.sha: FORCE
	$(call stamp,$(shell find $(eco1_copied) -type f -not -path '*/__pycache__/*' | sort) $(eco1_patches) \
	  flow/sdd_top_eco1/design.py,)

$(eco1_design): $(eco1_src)/inputs.sha
	rm -rf $(addprefix $(eco1_src)/,$(eco1_copied))
	cp -r $(eco1_copied) $(eco1_src)/
	for patch in $(eco1_patches); do patch -p1 -s -d $(eco1_src) < $$patch || exit 1; done
	python3 flow/sdd_top_eco1/design.py $(eco1_src)/designs/sdd_top.json $(eco1_src) $@

eco1-sources: $(eco1_design)

eco1_rtl = $(filter-out sim/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(eco1_design)))

# The patched RTL, synthesized whole for the equivalence checks
$(eco1)/synth/sdd_top.v: $(eco1_design) tools/synth.tcl tools/tools.mk constraints/sdd_top.func.sdc
	mkdir -p $(@D)
	SYNTH_TOP=sdd_top SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(eco1_rtl)" SYNTH_BLACKBOXES=sdd_lane \
	SYNTH_LIBS="$(SLOW_LIBS) $(sdd_top_macro_libs)" SYNTH_LEFS="$(CELL_LEFS) $(sdd_top_macro_lefs)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SLVT_SHARE=$(SLVT_SHARE) SYNTH_SDC=constraints/sdd_top.func.sdc \
	  $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# The new modules, each synthesized on its own, as tables of cells
$(eco1)/cells/%.tsv: $(eco1_design) tools/synth.tcl tools/tools.mk constraints/sdd_top_eco1.modules.sdc \
  flow/sdd_top_eco1/module_cells.py
	mkdir -p $(eco1)/cells/$*
	SYNTH_TOP=$* SYNTH_OUT=$(eco1)/cells/$* SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(eco1_src)/rtl/sdd_pkg.sv $(eco1_src)/rtl/sdd_sync.sv $(eco1_src)/rtl/$*.sv" SYNTH_BLACKBOXES= \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SLVT_SHARE=$(SLVT_SHARE) \
	SYNTH_SDC=constraints/sdd_top_eco1.modules.sdc \
	  $(SYNTHESIZE) > $(eco1)/cells/$*.log 2>&1 || { tail -20 $(eco1)/cells/$*.log; exit 1; }
	python3 flow/sdd_top_eco1/module_cells.py $(eco1)/cells/$*/$*.v $* $@

# The ECO stage on the released top's routed database
$(eco1)/eco/inputs.sha: $(BUILD)/sdd_top/final/sdd_top.gds $(eco1_modules:%=$(eco1)/cells/%.tsv) FORCE
	$(call stamp,$(call flow_results,sdd_top)/6_final.odb $(eco1_modules:%=$(eco1)/cells/%.tsv) flow/sdd_top_eco1/eco.tcl \
	  constraints/sdd_top.func.sdc $(top_view_files) $(BUILD)/sdd_top/flow/reports/asap7/sdd_top/base/scan_chains.txt,$(TOOL_VERSIONS))

$(eco1)/eco/eco1.odb: $(eco1)/eco/inputs.sha
	mkdir -p $(@D)
	SLOW_LIBS="$(top_slow_libs)" FAST_LIBS="$(top_fast_libs)" PLATFORM_DIR=$(PLATFORM_DIR) FILL_CELLS="$(FILL_CELLS)" \
	ECO_START=$(call flow_results,sdd_top)/6_final.odb ECO_SDC=constraints/sdd_top.func.sdc \
	ECO_MODULES="$(foreach module,$(eco1_modules),$(module) $(eco1)/cells/$(module).tsv)" \
	ECO_CHAINS_IN=$(BUILD)/sdd_top/flow/reports/asap7/sdd_top/base/scan_chains.txt ECO_CHAINS_OUT=$(@D)/scan_chains.txt \
	ECO_OUT_DIR=$(@D) ECO_OUT=$@.next \
	  $(PNR_RUN) flow/sdd_top_eco1/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	mv $@.next $@
	@grep -h "FLW-08[01][0-9]" $(@D)/eco.log | grep -v FLW-0809
	@cat $(@D)/eco1_figures.txt

eco-sdd_top_eco1: $(eco1)/eco/eco1.odb

# Final database, DEF, netlist and GDS, their route checks, and the figures
# of each mode
$(BUILD)/sdd_top_eco1/final/sdd_top_eco1.gds: $(eco1)/eco/eco1.odb flow/common/final.tcl constraints/sdd_top.func.sdc \
  constraints/sdd_top.shift.sdc
	mkdir -p $(@D) $(eco1_results) $(subst /results/,/logs/,$(eco1_results)) $(subst /results/,/reports/,$(eco1_results))
	FINAL_IN=$< FINAL_RESULTS=$(eco1_results) FINAL_OUT=$(@D) \
	  $(PNR_RUN) flow/common/final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	$(call run_stages,sdd_top_eco1,gds,$(@D)/gds.log)
	cp $(eco1_results)/6_final.def $(@D)/sdd_top_eco1.def
	cp $(eco1_results)/6_final.v $(@D)/sdd_top_eco1.v
	cp $(eco1)/eco/scan_chains.txt $(@D)/scan_chains.txt
	$(call stage_report,sdd_top,$(eco1_results)/6_final.odb,extracted,$(@D)/func,constraints/sdd_top.func.sdc,)
	$(call stage_report,sdd_top,$(eco1_results)/6_final.odb,extracted,$(@D)/shift,constraints/sdd_top.shift.sdc,)
	@cat $(@D)/route_checks.txt
	cp $(eco1_results)/6_final.gds $@

final-sdd_top_eco1: $(BUILD)/sdd_top_eco1/final/sdd_top_eco1.gds
$(BUILD)/sdd_top_eco1/final/sdd_top_eco1.gds: private SLOW_LIBS := $(top_slow_libs)
$(BUILD)/sdd_top_eco1/final/sdd_top_eco1.gds: private FAST_LIBS := $(top_fast_libs)

# Abstract and parasitics of the finished ECO, for the own checks
$(BUILD)/sdd_top_eco1/abstract/sdd_top_eco1.spef: $(BUILD)/sdd_top_eco1/final/sdd_top_eco1.gds
	mkdir -p $(@D)
	cp $(eco1)/eco/eco1_extracted.spef $@

$(eval $(call view_rules,sdd_top_eco1))

signoff-sdd_top_eco1: $(BUILD)/sdd_top_eco1/final/sdd_top_eco1.gds $(eco1)/synth/sdd_top.v \
  $(top_partition_view)/sdd_lane_typical.lib
	signoff run signoff/sdd_top_eco1.toml --out $(eco1)/signoff -j $(THREADS)

.PHONY: eco1-sources eco-sdd_top_eco1 final-sdd_top_eco1 signoff-sdd_top_eco1

views-sdd_top_eco1: $(BUILD)/sdd_top_eco1/views/manifest.txt
views: views-sdd_top_eco1

.PHONY: views-sdd_top_eco1

# A picture of the ECO's cells and the wires of the nets they touch
doc/images/sdd_top_eco1.png: $(BUILD)/sdd_top_eco1/final/sdd_top_eco1.gds flow/sdd_top_eco1/image.tcl flow/common/small_png.py
	mkdir -p doc/images
	IMAGE_DEF=$(BUILD)/sdd_top_eco1/final/sdd_top_eco1.def IMAGE_LEFS="$(top_lefs)" \
	IMAGE_OUT=$(BUILD)/sdd_top_eco1/final/sdd_top_eco1.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/sdd_top_eco1/image.tcl > $(BUILD)/sdd_top_eco1/final/image.log 2>&1 || \
	  { tail -20 $(BUILD)/sdd_top_eco1/final/image.log; exit 1; }
	python3 flow/common/small_png.py $(BUILD)/sdd_top_eco1/final/sdd_top_eco1.png $@

image-sdd_top_eco1: doc/images/sdd_top_eco1.png

.PHONY: image-sdd_top_eco1


# The released bench on the released top and on the top after the ECO in
# lockstep, every output compared at every clock edge: with ERASE never
# written, the ECO must change nothing at the ports. Four runs go at a time,
# each with two of the simulator's threads.
ECO1_LOCKSTEP_JOBS ?= 4
eco1-lockstep: THREADS := 2
eco1-lockstep: export PNR_RUN := $(PNR_RUN)
eco1-lockstep: export SIMULATE := $(SIMULATE)
eco1-lockstep: export PLATFORM_DIR := $(PLATFORM_DIR)

eco1-lockstep: $(BUILD)/sdd_top_eco1/final/sdd_top_eco1.gds $(BUILD)/sdd_top/final/sdd_top.gds
	python3 eco/eco1_lane_erase/lockstep/lockstep.py --jobs $(ECO1_LOCKSTEP_JOBS) --work $(eco1)/lockstep

.PHONY: eco1-lockstep
