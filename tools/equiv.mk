# Gate-level checks, by eqcheck against the RTL and by a reset simulation in poppy
# Recipes expand late, so this file can be included before BUILD and RTL_FILES are set.

CHECK_THREADS ?= 4

EQUIV_RUN = SYNTH=$(SYNTH) PNR=$(PNR) EQ=$(EQ) tools/equiv.sh --threads $(CHECK_THREADS)
RESET_SIM_RUN = SIM=$(SIM) PNR=$(PNR) tools/reset_sim.sh --threads $(CHECK_THREADS)

.PHONY: equiv equiv_place reset_sim reset_sim_place reset_sim_selftest

# Equivalence
equiv: synth
	$(EQUIV_RUN) --level $(LEVEL) --netlist $(BUILD)/synth/synth.v --stages $(BUILD)/synth/stages \
	  --out $(BUILD)/equiv/synth $(RTL_FILES)

# The placed netlist is proved through the synthesized one, and its stitched scan outputs are left out.
equiv_place: place
	$(EQUIV_RUN) --level $(LEVEL) --netlist $(BUILD)/place/place.odb --synth-netlist $(BUILD)/synth/synth.v \
	  --stages $(BUILD)/synth/stages --scan-out scan_out --out $(BUILD)/equiv/place $(RTL_FILES)

# Reset simulation
# The top runs with the slice netlist of the same stage in place of the black box.
ifeq ($(LEVEL),cavern)
SLICE_SYNTH_NETLIST = --netlist $(SLICE_BUILD)/synth/synth.v
SLICE_PLACE_NETLIST = --netlist $(SLICE_BUILD)/place/place.odb
endif

reset_sim: synth
	$(RESET_SIM_RUN) --level $(LEVEL) --netlist $(BUILD)/synth/synth.v $(SLICE_SYNTH_NETLIST) \
	  --out $(BUILD)/reset_sim/synth

reset_sim_place: place
	$(RESET_SIM_RUN) --level $(LEVEL) --netlist $(BUILD)/place/place.odb $(SLICE_PLACE_NETLIST) \
	  --out $(BUILD)/reset_sim/place

reset_sim_selftest: synth
	$(RESET_SIM_RUN) --level $(LEVEL) --netlist $(BUILD)/synth/synth.v $(SLICE_SYNTH_NETLIST) \
	  --tie-reset --out $(BUILD)/reset_sim/tied

# Stepping B0: each level's routed B0 netlist, proved through the synthesized B0 RTL as the placed A0
# netlist is through its own. B0_DIR, B0_RTL and the prerequisites come from eco/b0.mk.
# $(call b0_equiv,NETLIST,OUT)
b0_equiv = SLICE_VIEWS=$(B0_DIR)/rf_slice/views $(EQUIV_RUN) --level $(LEVEL) --netlist $(1) \
  --synth-netlist $(B0_DIR)/$(LEVEL)/synth/synth.v --stages $(B0_DIR)/$(LEVEL)/synth/stages --scan-out scan_out \
  --out $(2) $(patsubst rtl/%,$(B0_RTL)/%,$(RTL_FILES))

.PHONY: equiv_b0 equiv_b0_case

equiv_b0:
	$(call b0_equiv,$(B0_DIR)/$(LEVEL)/final/final.v,$(B0_DIR)/$(LEVEL)/equiv)

# The proof must fail for the A0 layout against the B0 RTL
equiv_b0_case:
	@if $(call b0_equiv,$(BUILD)/final/final.v,$(B0_DIR)/$(LEVEL)/equiv_case) > /dev/null 2>&1; \
	then echo "FAIL equiv_b0_case: the A0 $(LEVEL) passed against the B0 RTL"; exit 1; \
	else echo "PASS equiv_b0_case: the A0 $(LEVEL) fails against the B0 RTL"; fi
