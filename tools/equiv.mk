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
SLICE_SYNTH_NETLIST := --netlist build/rf_slice/synth/synth.v
SLICE_PLACE_NETLIST := --netlist build/rf_slice/place/place.odb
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
