# Stepping B0: the frozen RTL with eco/b0.patch applied, in a copy under build/b0

B0_DIR := build/b0
B0_RTL := $(B0_DIR)/rtl
A0_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv))

.PHONY: b0_rtl

# The copy is made again only when the patch or the frozen RTL changes. Fuzz is off, so a patch that
# no longer matches the RTL line for line fails here. Each make writes its own scratch hash, because
# the grade's sign-off runs two makes that both check this copy.
$(B0_DIR)/rtl.sha256: eco/b0.patch $(A0_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(B0_RTL)/patched: $(B0_DIR)/rtl.sha256
	@echo "== b0 rtl"
	@rm -rf $(B0_RTL)
	@cp -r rtl $(B0_RTL)
	@patch -p1 -F0 -s --no-backup-if-mismatch -d $(B0_DIR) < eco/b0.patch || { rm -rf $(B0_RTL); exit 1; }
	@touch $@

b0_rtl: $(B0_RTL)/patched

# B0 layouts: the metal-only change on each level's routed A0 database, with its views, GDS,
# equivalence, spare map and hand-off. The slice comes first, since the top's timing and merge
# take the B0 slice.
B0_THREADS ?= 4
B0_SLICE := $(B0_DIR)/rf_slice
B0_TOP := $(B0_DIR)/cavern
B0_VIEWS := $(B0_SLICE)/views
B0_LEVEL := $(B0_DIR)/$(LEVEL)
B0_RTL_FILES := $(patsubst rtl/%,$(B0_RTL)/%,$(RTL_FILES))

.PHONY: b0 b0_level view_pins view_pins_case spare_map handoff_b0

b0:
	$(MAKE) slice
	$(MAKE) LEVEL=rf_slice b0_level
	$(MAKE) top
	$(MAKE) LEVEL=cavern b0_level

B0_SETTINGS := flow/b0_eco.tcl flow/common.tcl flow/levels/$(LEVEL).tcl $(SDC)
ifeq ($(LEVEL),cavern)
B0_BLOCKS := $(B0_VIEWS)/rf_slice.lef $(B0_VIEWS)/rf_slice_ss.lib $(B0_VIEWS)/rf_slice_ff.lib
B0_SETTINGS += $(B0_BLOCKS)
B0_MERGE := --lef $(B0_VIEWS)/rf_slice.lef --gds $(B0_SLICE)/final/final.gds
endif

# Synthesis of the B0 RTL, for the equivalence proofs: the layouts themselves are the A0 ones, changed
$(B0_LEVEL)/synth/inputs.sha256: tools/synth.tcl flow/common.tcl $(SDC) $(B0_BLOCKS) $(B0_DIR)/rtl.sha256 \
                                 $(B0_RTL)/patched FORCE
	$(stamp)

$(B0_LEVEL)/synth/synth.v: $(B0_LEVEL)/synth/inputs.sha256
	@echo "== $(LEVEL) b0 synth"
	@start=$$(date +%s); \
	LEVEL=$(LEVEL) THREADS=$(B0_THREADS) SDC=$(SDC) SLICE_VIEWS=$(B0_VIEWS) OUT_DIR=$(@D) RTL_FILES="$(B0_RTL_FILES)" \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	echo "$(LEVEL) b0 synth: $$(( $$(date +%s) - start )) s" | tee $(@D)/reports/runtime.txt

# ECO stage
$(B0_LEVEL)/final/inputs.sha256: $(B0_SETTINGS) $(BUILD)/final/final.odb FORCE
	$(stamp)

$(B0_LEVEL)/final/final.odb: $(B0_LEVEL)/final/inputs.sha256
	@echo "== $(LEVEL) b0 eco"
	@start=$$(date +%s); \
	LEVEL=$(LEVEL) THREADS=$(B0_THREADS) SDC=$(SDC) SLICE_VIEWS=$(B0_VIEWS) IN_DB=$(BUILD)/final/final.odb \
	OUT_DB=$@ REPORTS=$(@D)/reports $(PNR_RUN) flow/b0_eco.tcl > $(@D)/b0_eco.log 2>&1 \
	  || { tail -20 $(@D)/b0_eco.log; exit 1; }; \
	echo "$(LEVEL) b0 eco: $$(( $$(date +%s) - start )) s" | tee $(@D)/reports/runtime.txt

$(B0_LEVEL)/final/final.def $(B0_LEVEL)/final/final.v $(B0_LEVEL)/final/final.spef: $(B0_LEVEL)/final/final.odb

# Stream out, with the B0 slice in the top
$(B0_LEVEL)/final/final.gds: $(B0_LEVEL)/final/final.odb flow/gds_merge.py $(if $(B0_MERGE),$(B0_SLICE)/final/final.gds)
	@echo "== $(LEVEL) b0 gds"
	@$(GDS_MERGE) --def $(B0_LEVEL)/final/final.def --top $(LEVEL) $(B0_MERGE) --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }

# Slice views, made as A0's
ifeq ($(LEVEL),rf_slice)
b0_level: $(B0_LEVEL)/synth/synth.v $(B0_LEVEL)/final/final.gds $(B0_VIEWS)/rf_slice.lef $(B0_VIEWS)/rf_slice_ss.lib \
          $(B0_VIEWS)/rf_slice_ff.lib $(B0_VIEWS)/rf_slice_tt.lib

$(B0_VIEWS)/inputs.sha256: flow/views.tcl flow/extract.tcl flow/common.tcl flow/levels/rf_slice.tcl $(SDC) \
                           $(B0_SLICE)/final/final.odb FORCE
	$(stamp)

$(B0_VIEWS)/rf_slice.spef: $(B0_VIEWS)/inputs.sha256
	@echo "== rf_slice b0 views extraction"
	@LEVEL=rf_slice DEF=$(B0_SLICE)/final/final.def SPEF=$@ $(EXTRACT_RUN) flow/extract.tcl > $(B0_VIEWS)/extract.log 2>&1 \
	  || { tail -20 $(B0_VIEWS)/extract.log; rm -f $@; exit 1; }

# $(call b0_view,NAME)
define b0_view
	@echo "== rf_slice b0 views $(1)"
	@LEVEL=rf_slice THREADS=$(B0_THREADS) SDC=$(SDC) IN_DB=$(B0_SLICE)/final/final.odb VIEW=$(1) \
	SPEF=$(B0_VIEWS)/rf_slice.spef OUT_DIR=$(B0_VIEWS) REPORTS=$(B0_VIEWS)/reports $(PNR_RUN) flow/views.tcl \
	  > $(B0_VIEWS)/$(1).log 2>&1 || { tail -20 $(B0_VIEWS)/$(1).log; exit 1; }
endef

$(B0_VIEWS)/rf_slice.lef: $(B0_VIEWS)/inputs.sha256
	$(call b0_view,lef)

$(B0_VIEWS)/rf_slice_%.lib: $(B0_VIEWS)/inputs.sha256 $(B0_VIEWS)/rf_slice.spef
	$(call b0_view,$*)
else
b0_level: $(B0_LEVEL)/synth/synth.v $(B0_LEVEL)/final/final.gds

$(B0_BLOCKS) $(B0_SLICE)/final/final.gds:
	$(MAKE) LEVEL=rf_slice b0_level
endif

# The B0 slice must show the top the same pins as A0's, in its abstract and at every corner.
VIEW_PINS_RUN = python3 scripts/view_pins.py --block rf_slice --lef $(1)/rf_slice.lef $(2)/rf_slice.lef \
  $(foreach corner,ss tt ff,--lib $(1)/rf_slice_$(corner).lib $(2)/rf_slice_$(corner).lib)

view_pins:
	$(call VIEW_PINS_RUN,build/rf_slice/views,$(B0_VIEWS))

# The pin check must fail on an abstract that lost a pin
view_pins_case:
	@rm -rf build/view_pins_case && mkdir -p build/view_pins_case
	@cp $(B0_VIEWS)/rf_slice_*.lib build/view_pins_case/
	@awk '/^  PIN scan_en$$/ {skip = 1} !skip {print} /^  END scan_en$$/ {skip = 0}' $(B0_VIEWS)/rf_slice.lef \
	  > build/view_pins_case/rf_slice.lef
	@if $(call VIEW_PINS_RUN,build/rf_slice/views,build/view_pins_case) > build/view_pins_case/log 2>&1; \
	then echo "FAIL view_pins_case: passed without scan_en in the abstract"; exit 1; \
	else echo "PASS view_pins_case: fails without scan_en in the abstract"; fi

# Spare-cell map of both levels, from the B0 databases
SPARE_CELL_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
SPARE_MACRO_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# $(call spare_map,LEVEL,TITLE,BLOCK_LEF)
define spare_map
	python3 scripts/spare_map.py --level $(1) --title "$(2)" --def $(B0_DIR)/$(1)/final/final.def \
	  --lef $(SPARE_CELL_LEF) $(3) --used $(B0_DIR)/$(1)/final/reports/b0_spares.tsv \
	  --image images/spare_map_$(1).png --rst doc/spare_map_$(1).rst --svg $(B0_DIR)/$(1)/spare_map.svg
	convert $(B0_DIR)/$(1)/spare_map.svg -strip doc/images/spare_map_$(1).png
endef

spare_map:
	$(call spare_map,rf_slice,Lane slice,$(SPARE_MACRO_LEF))
	$(call spare_map,cavern,Top level,$(B0_VIEWS)/rf_slice.lef)

# Equivalence of the B0 layouts, by the rules in tools/equiv.mk
equiv_b0 equiv_b0_case: $(B0_LEVEL)/synth/synth.v $(B0_LEVEL)/final/final.odb

# Every layer below M1 of each B0 level against its A0 GDS, by XOR
XOR_RUN = python3 scripts/xor_base.py --threads $(B0_THREADS)

.PHONY: xor_base xor_base_case b0_reach_case

xor_base:
	$(XOR_RUN) --top rf_slice build/rf_slice/final/final.gds $(B0_SLICE)/final/final.gds
	$(XOR_RUN) --top cavern build/cavern/final/final.gds $(B0_TOP)/final/final.gds

# The XOR must fail on a slice with one inverter moved by a site
xor_base_case:
	@rm -rf build/xor_base_case && mkdir -p build/xor_base_case
	@python3 tests/cases/b0/move_cell.py $(B0_SLICE)/final/final.gds rf_slice build/xor_base_case/moved.gds
	@if $(XOR_RUN) --top rf_slice $(B0_SLICE)/final/final.gds build/xor_base_case/moved.gds > build/xor_base_case/log 2>&1; \
	then echo "FAIL xor_base_case: passed with a cell moved"; exit 1; \
	else echo "PASS xor_base_case: fails with a cell moved"; fi

# The ECO stage must refuse a change that has no spare within its reach, and add no cell for it
b0_reach_case:
	@rm -rf build/b0_reach_case && mkdir -p build/b0_reach_case/reports
	@if B0_MAX_REACH=5 LEVEL=rf_slice THREADS=$(B0_THREADS) SDC=constraints/rf_slice.sdc \
	  IN_DB=build/rf_slice/final/final.odb OUT_DB=build/b0_reach_case/final.odb REPORTS=build/b0_reach_case/reports \
	  $(PNR_RUN) flow/b0_eco.tcl > build/b0_reach_case/b0_eco.log 2>&1; \
	then echo "FAIL b0_reach_case: the change was made with a reach of 5 um"; exit 1; \
	elif ! grep -q "have no free spare within 5" build/b0_reach_case/b0_eco.log; \
	then echo "FAIL b0_reach_case: the stage failed for another reason"; exit 1; \
	else echo "PASS b0_reach_case: $$(grep -o '[0-9]* of [0-9]* gates have no free spare within 5 um' build/b0_reach_case/b0_eco.log)"; fi

# Hand-off of both B0 levels beside A0's: routed database, GDS, abstract, Liberty at three corners,
# netlist, parasitics and the constraints of each mode
B0_TOP_VIEWS := $(B0_TOP)/views

handoff_b0:
	$(MAKE) b0
	$(MAKE) LEVEL=cavern b0_top_views
	@for level in rf_slice cavern; do \
	  dir=$(HANDOFF)/$${level}_b0; build=$(B0_DIR)/$$level; views=$$build/views; mkdir -p $$dir; \
	  cp $$build/final/final.odb $$dir/$$level.odb; \
	  cp $$build/final/final.def $$dir/$$level.def; \
	  cp $$build/final/final.gds $$dir/$$level.gds; \
	  cp $$build/final/final.v $$dir/$$level.v; \
	  cp $$views/$$level.spef $$dir/$$level.spef; \
	  cp $$views/$$level.lef $$views/$${level}_ss.lib $$views/$${level}_tt.lib $$views/$${level}_ff.lib $$dir/; \
	  cp $$views/$${level}_ss.latency $$views/$${level}_tt.latency $$views/$${level}_ff.latency $$dir/; \
	  for mode in func shift; do \
	    LEVEL=$$level THREADS=$(B0_THREADS) MODE=$$mode SDC=constraints/$$level.sdc SLICE_VIEWS=$(B0_VIEWS) \
	    IN_DB=$$build/final/final.odb OUT=$$dir/$${level}_$$mode.sdc $(PNR_RUN) scripts/mode_sdc.tcl \
	      > $$build/mode_sdc_$$mode.log 2>&1 || { tail -20 $$build/mode_sdc_$$mode.log; exit 1; }; \
	  done; \
	done
	@ls -l $(HANDOFF)/*_b0

# Views of the B0 top, one session a corner
ifeq ($(LEVEL),cavern)
.PHONY: b0_top_views
b0_top_views: $(B0_TOP)/final/final.odb
	@mkdir -p $(B0_TOP_VIEWS)/reports
	@LEVEL=cavern SLICE_VIEWS=$(B0_VIEWS) DEF=$(B0_TOP)/final/final.def SPEF=$(B0_TOP_VIEWS)/cavern.spef \
	  $(EXTRACT_RUN) flow/extract.tcl > $(B0_TOP_VIEWS)/extract.log 2>&1 || { tail -20 $(B0_TOP_VIEWS)/extract.log; exit 1; }
	@for view in lef ss tt ff; do \
	  echo "== cavern b0 views $$view"; \
	  LEVEL=cavern THREADS=$(B0_THREADS) SDC=$(SDC) SLICE_VIEWS=$(B0_VIEWS) IN_DB=$(B0_TOP)/final/final.odb \
	  SPEF=$(B0_TOP_VIEWS)/cavern.spef VIEW=$$view OUT_DIR=$(B0_TOP_VIEWS) REPORTS=$(B0_TOP_VIEWS)/reports \
	  $(PNR_RUN) flow/views.tcl > $(B0_TOP_VIEWS)/$$view.log 2>&1 || { tail -20 $(B0_TOP_VIEWS)/$$view.log; exit 1; }; \
	done
endif

# Testbench runs of B0 and A0, with the probe of the reuse-latch clock gates built in. The RTL's
# clock gate is a kit cell, which the kit's own model simulates.
.PHONY: b0_bench b0_bench_verilator b0_sim_netlist

B0_BENCH := $(B0_DIR)/bench
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_SOURCES := tb/cavern_ref.sv tb/cavern_latch_probe.sv tb/cavern_tb.sv

# $(call rtl_bench_files,RTL_DIR)
define rtl_bench_files
	@mkdir -p $(@D)
	@{ echo +define+LATCH_GATE_PROBE; \
	   echo $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
	   echo $(1)/cavern_pkg.sv; \
	   ls $(1)/common/*.sv $(1)/models/*.sv $(1)/slice/*.sv $(1)/top/*.sv; \
	   echo $(BENCH_SOURCES) | tr ' ' '\n'; } > $@
endef

$(B0_BENCH)/a0.f: $(A0_SOURCES) $(BENCH_SOURCES) eco/b0.mk
	$(call rtl_bench_files,rtl)

$(B0_BENCH)/b0.f: $(B0_RTL)/patched $(BENCH_SOURCES) eco/b0.mk
	$(call rtl_bench_files,$(B0_RTL))

b0_bench: $(B0_BENCH)/a0.f $(B0_BENCH)/b0.f
	eco/b0_bench.sh --out $(B0_BENCH)/simulator \
	  --a0 "$(call BENCH_SIM,$(B0_BENCH)/a0.f,cavern_tb)" --b0 "$(call BENCH_SIM,$(B0_BENCH)/b0.f,cavern_tb)"

# The same runs in Verilator, which the sign-off command runs the testbench in. The C++ is compiled
# without optimization, which takes about a minute and a half for each design against ten minutes
# with Verilator's default, and the runs still take about a second each.
VERILATOR ?= verilator
VERILATOR_BUILD = $(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module cavern_tb \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(B0_BENCH)/verilator/%/Vcavern_tb: $(B0_BENCH)/%.f
	@echo "== b0 verilator build $*"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(VERILATOR_BUILD) -Mdir $(@D) -f $< > $(B0_BENCH)/verilator_$*.log 2>&1 \
	  || { tail -20 $(B0_BENCH)/verilator_$*.log; exit 1; }

b0_bench_verilator: $(B0_BENCH)/verilator/a0/Vcavern_tb $(B0_BENCH)/verilator/b0/Vcavern_tb
	eco/b0_bench.sh --out $(B0_BENCH)/verilator \
	  --a0 $(B0_BENCH)/verilator/a0/Vcavern_tb --b0 $(B0_BENCH)/verilator/b0/Vcavern_tb

# B0 runs on netlists: make b0_sim_netlist B0_NETLISTS="TOP.v SLICE.v", or the slice netlist alone,
# which then runs under the B0 RTL of the top. The kit models RVT cells only, and the other flavours
# have the same logic, so the netlists are copied with RVT cell names.
B0_NETLISTS ?=
B0_NETLIST_SIM := $(B0_DIR)/netlist_sim

b0_sim_netlist: $(B0_RTL)/patched
	@test -n "$(B0_NETLISTS)" || { echo "b0_sim_netlist: name the netlists in B0_NETLISTS"; exit 2; }
	@rm -rf $(B0_NETLIST_SIM) && mkdir -p $(B0_NETLIST_SIM)
	@top_rtl="$(B0_RTL)/common/*.sv $(B0_RTL)/top/*.sv"; copies=""; index=0; \
	for netlist in $(B0_NETLISTS); do \
	  copy=$(B0_NETLIST_SIM)/netlist$$index.v; index=$$((index + 1)); \
	  sed -E 's/\b(\w+)_ASAP7_75t_(SL|L)\b/\1_ASAP7_75t_R/g' $$netlist > $$copy || exit 1; \
	  if grep -q '^module cavern\b' $$copy; then top_rtl=""; fi; \
	  copies="$$copies $$copy"; \
	done; \
	tclsh eco/latch_gate_probe.tcl $(B0_NETLIST_SIM)/cavern_latch_probe.sv $$copies || exit 1; \
	{ echo +define+LATCH_GATE_PROBE; \
	  ls $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v $(KIT_MODELS)/empty.v; \
	  echo rtl/models/fakeregfile_128x64.sv $(B0_RTL)/cavern_pkg.sv; \
	  if [ -n "$$top_rtl" ]; then ls $$top_rtl; fi; \
	  echo $$copies tb/cavern_ref.sv $(B0_NETLIST_SIM)/cavern_latch_probe.sv tb/cavern_tb.sv; \
	} | tr ' ' '\n' | grep -v '^$$' > $(B0_NETLIST_SIM)/files.f
	eco/b0_bench.sh --out $(B0_NETLIST_SIM) --b0 "$(call BENCH_SIM,$(B0_NETLIST_SIM)/files.f,cavern_tb)"
