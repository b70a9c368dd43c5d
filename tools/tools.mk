THREADS := 8

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis: tools/synth.tcl TOP OUT_DIR SDC FILELIST [BLOCK_LIB]
SYNTH_RUN = SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl
SYNTH_REF = $(SYNTH) ref --threads $(THREADS)

# layout: one OpenROAD script a stage
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# equivalence: tools/eqcheck.sh WORK_DIR TOP RTL_FILELIST NETLIST STAGES
EQUIV_RUN = THREADS=$(THREADS) EQUIV=$(EQUIV) SYNTH=$(SYNTH) bash tools/eqcheck.sh

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version

# inputs of the equivalence stage, for its stamp
EQUIV_INPUTS := tools/eqcheck.sh tools/eqcheck.yaml

# options of the layout tool that the clock tree stages take from a hook file
PNR_HOOKS := PNR_HOOKS=tools/pnr_hooks.tcl
